# ==============================================================================
# handoff_sdc.tcl : plain constraints of one level and mode
# ==============================================================================

source $::env(FLOW)/load.tcl
read_libraries $kit_corners
read_db $results/final.odb

set handoff $::env(HANDOFF)
set mode    $::env(MODE)
set sdc     $handoff/sdc/${design}_$mode.sdc
file mkdir $handoff/sdc

# The helper places every port budget at the register nearest the mean clock
# arrival at all three corners, on the hand-off parasitics.
set ::clock_tree_built 1
foreach kit_corner $kit_corners {
  read_spef -corner $kit_corner $handoff/spef/${design}_$kit_corner.spef
}
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $sdc.raw

# The drivers are written with the slow corner's library, which a session at
# another corner would not find, so the library is left to the session.
set file [open $sdc.raw]
set lines [split [read $file] \n]
close $file
set file [open $sdc w]
puts $file "# $design, $mode mode, from $::env(SDC) at commit $::env(COMMIT)"
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  puts $file $line
}
close $file
file delete $sdc.raw
