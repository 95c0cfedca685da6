# ==============================================================================
# layer_rc.tcl : fitted wire values for each corner of the session
# ==============================================================================

source [file join [file dirname [info script]] layer_rc_table.tcl]

# The slow corner is timed with 12% more wire capacitance than nominal
# extraction and the fast corner with 12% less, as sign-off times them.
set ::rc_corner_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

proc rc_scale {kit_corner} {
  return [dict get $::rc_corner_scale [lindex [split $kit_corner _] 0]]
}

set scenes [lmap scene [sta::corners] {$scene name}]
foreach scene $scenes {
  set kit_corner [expr {$scene eq "default" ? $::corner : $scene}]
  set scale      [rc_scale $kit_corner]
  set option     [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]

  foreach {layer resistance capacitance} $layer_rc_values {
    set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_rc_values {
    set_layer_rc {*}$option -via $via -resistance $resistance
  }
  lassign $wire_rc_signal resistance capacitance
  set_wire_rc {*}$option -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $wire_rc_clock resistance capacitance
  set_wire_rc {*}$option -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
