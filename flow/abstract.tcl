# ==============================================================================
# abstract.tcl : partition LEF and timing view at one corner
# ==============================================================================

source $::env(FLOW)/load.tcl
read_libraries
read_db $results/$::env(ABSTRACT_STAGE).odb

set views $::env(PARTITION_VIEWS)
file mkdir $views

# The view is timed without drivers on the ports. A driver's delay would be
# counted into every arc of the view, and the top gives its own.
set source [open $::env(SDC)]
set text   [read $source]
close $source
set sdc    $views/${design}_$corner.sdc
set copy   [open $sdc w]
foreach line [split $text \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $copy

# Behind the clock tree the views carry its insertion delay, and a routed
# stage gives its extracted wires.
set stage $::env(ABSTRACT_STAGE)
set ::timing_views     1
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints $sdc
if {[file exists $results/$stage.spef]} {
  read_extracted $results/$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq [lindex $kit_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
