# ==============================================================================
# handoff_extract.tcl : hand-off netlists and parasitics of one level
# ==============================================================================

source $::env(FLOW)/load.tcl
read_views
read_def $results/final.def

set handoff $::env(HANDOFF)
set work    $::env(HANDOFF_WORK)
file mkdir $handoff/netlist $handoff/spef $work

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Fill cells have no signal pin and no device, so both netlists leave them
# out. They are written before extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/netlist/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/netlist/${design}_pg.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set spef_prefix $handoff/spef/$design
source $::env(FLOW)/signoff_rc.tcl
