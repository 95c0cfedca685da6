# ==============================================================================
# handoff_model.tcl : top timing model at one corner, and its abstract
# ==============================================================================

source $::env(FLOW)/load.tcl
read_libraries
read_db $results/final.odb

set handoff $::env(HANDOFF)
set work    $::env(HANDOFF_WORK)
set spef    $handoff/spef/${design}_$corner.spef
file mkdir $handoff/lib $handoff/lef $work

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Functional mode with the scan controls held, as sign-off times it. The
# model is written without drivers on the ports, as the partition's are,
# because a driver's delay would be counted into every arc.
set source [open $::env(SDC)]
set text   [read $source]
close $source
set sdc  $work/${design}_model_$corner.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $copy

# The port budgets are placed at the mean clock arrival once the wires are
# known, and the outputs' loads count only once the wires are read again.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/lib/${design}_$corner.lib

if {$corner eq [lindex $kit_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $handoff/lef/$design.lef
}

