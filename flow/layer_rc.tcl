# ==============================================================================
# layer_rc.tcl : fitted wire values for each corner of the session
# ==============================================================================

source [file join [file dirname [info script]] layer_rc_table.tcl]
source [file join [file dirname [info script]] clock_rc_table.tcl]
set ::clock_route_scale [dict get $clock_route_scales $::design]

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
  set_wire_rc {*}$option -clock -resistance $resistance \
    -capacitance [expr {$capacitance * $clock_wire_scale * $scale}]
}

# ------------------------------------------------------------------------------
# Clock nets on global routes
# ------------------------------------------------------------------------------
# The router keeps other wires further from clock wires than from signal
# wires, so clock nets extract at less capacitance per micron on every layer
# than the layers' values, which are fitted to signal nets. The global-route
# estimate takes one value per layer for every net, so a tree on global
# routes is priced by derating its cells and wires by the fitted ratio of
# extracted to estimated clock arrival, on top of the variation derates of
# the constraints.
proc price_clock_routes {} {
  lassign $::ocv_derate early late
  set nets  {}
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  foreach {side derate} [list -early $early -late $late] {
    set value [expr {$derate * $::clock_route_scale}]
    set_timing_derate $side -clock -net_delay  $value [get_nets $nets]
    set_timing_derate $side -clock -cell_delay $value [get_cells $cells]
  }
  puts [format "price_clock_routes: %d clock nets and %d cells at %.3f of their estimate" \
    [llength $nets] [llength $cells] $::clock_route_scale]
}
