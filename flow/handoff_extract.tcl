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
# Sign-off extracts the nominal corner of the kit's rules with the technology
# LEF's cut resistances and scales the capacitance of each corner. The same
# is done here, so that each file equals sign-off's for that corner. The
# scales come from the wire table's file, which is read with no timer
# corner, since its wire values are of no use here.
proc sta::corners {} {
  return {}
}
source $::env(LAYER_RC)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "handoff: cut [$layer getName] [$layer getResistance] ohm"
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/${design}_nominal.spef

set file [open $work/${design}_nominal.spef]
set text [read $file]
close $file
foreach kit_corner $kit_corners {
  set scale [format %g [rc_scale $kit_corner]]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "handoff: the extraction of $design has no unit line of 1 PF"
  }
  set file [open $handoff/spef/${design}_$kit_corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $work/${design}_nominal.spef
