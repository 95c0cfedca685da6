# ==============================================================================
# stage_netlist.tcl : netlist and wire estimate of a stage DEF
# ==============================================================================

source $::env(KIT_VIEW)
set design $::env(DESIGN)
set corner [lindex $kit_corners 0]
set out $::env(OUT)
file mkdir $out

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_sram_lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_liberty $kit_liberty([lindex $kit_corners 0])
read_liberty $kit_sram_liberty([lindex $kit_corners 0])
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty $lib
}

read_def $::env(STAGE_DEF)
write_verilog $out/netlist.v

# A stage before extraction gets the placement estimate of its wires, which
# the flat timing reads in place of an extracted SPEF.
if {$::env(ESTIMATE) eq "1"} {
  source $::env(LAYER_RC)
  estimate_parasitics -placement -spef_file $out/estimate.spef
}
