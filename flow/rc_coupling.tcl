# ==============================================================================
# rc_coupling.tcl : global-route estimates weighted by track usage
# ==============================================================================

source [file join [file dirname [info script]] rc_coupling_table.tcl]

set coupling_dir $results/rc_coupling
file mkdir $coupling_dir

proc scene_names {} {
  return [lmap scene [sta::corners] {$scene name}]
}

# The estimate writes one file for each scene where there are several.
proc scene_spef {spef scene} {
  if {[llength [scene_names]] > 1} {
    return [file rootname $spef]_$scene.spef
  }
  return $spef
}

# The unit values are set for every scene at once, because a zero set for
# one scene alone leaves that layer at its earlier value.
proc price_unit_layer {unit_layer} {
  foreach {layer ground coupling} $::coupling_rc_values {
    set value [expr {$layer eq $unit_layer ? 1e-3 : 0.0}]
    set_layer_rc -layer $layer -capacitance $value -resistance $value
  }
}

proc restore_layer_rc {} {
  source $::env(LAYER_RC)
}

# ------------------------------------------------------------------------------
# Tracks of every gcell
# ------------------------------------------------------------------------------
proc write_gcell_tracks {file_name} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [$grid getGridX]
  set rows    [$grid getGridY]
  set file [open $file_name w]
  puts $file "x $columns"
  puts $file "y $rows"
  foreach {name ground coupling} $::coupling_rc_values {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set i 0} {$i < [llength $columns]} {incr i} {
      set tracks {}
      for {set j 0} {$j < [llength $rows]} {incr j} {
        lappend tracks [$grid getCapacity $layer $i $j]
      }
      puts $file "$name $i $tracks"
    }
  }
  close $file
}

# ------------------------------------------------------------------------------
# Estimates from global routes
# ------------------------------------------------------------------------------
# Every later estimate from global routes in the session takes the coupled
# values, so the command is wrapped. Clock nets keep the table's values,
# since the fit saw none. The lengths are the session's own: a session with
# two scenes estimates from gcell centres, one with a single scene, as the
# fit's, from taut routes. Source this only after the repair at global route:
# with parasitics read from a file, repair takes the wires for extracted ones
# and then fixes far less (225 buffers and -0.13 ns in place of 1,480 and
# +0.19 ns at the partition).
if {[info commands estimate_parasitics_by_table] eq ""} {
  rename estimate_parasitics estimate_parasitics_by_table
}

proc estimate_parasitics {args} {
  if {"-global_routing" ni $args} {
    return [uplevel 1 [list estimate_parasitics_by_table {*}$args]]
  }
  set dir $::coupling_dir
  set spef_file ""
  set index [lsearch -exact $args -spef_file]
  if {$index >= 0} {
    set spef_file [lindex $args [expr {$index + 1}]]
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  set start [clock milliseconds]

  # Length of each net on each layer
  set lengths {}
  foreach {layer ground coupling} $::coupling_rc_values {
    price_unit_layer $layer
    estimate_parasitics_by_table -global_routing -spef_file $dir/unit_$layer.spef
    lappend lengths $layer=[scene_spef $dir/unit_$layer.spef [lindex [scene_names] 0]]
  }
  restore_layer_rc

  # Routes, tracks and clock nets
  write_global_route_segments $dir/segments.txt
  set file [open $dir/clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $file [$net getName]
    }
  }
  close $file
  if {![info exists ::coupling_tracks_written]} {
    write_gcell_tracks $dir/tracks.txt
    set ::coupling_tracks_written 1
  }

  # Table estimate, then its coupled copy for each scene
  estimate_parasitics_by_table {*}$args -spef_file $dir/table.spef
  set scenes {}
  foreach scene [scene_names] {
    set kit_corner [expr {$scene eq "default" ? $::corner : $scene}]
    lappend scenes --spef [scene_spef $dir/table.spef $scene] $dir/coupled_$scene.spef [rc_scale $kit_corner]
  }
  exec python3 $::env(FLOW)/rc_coupling.py --values {*}$::coupling_rc_values \
    --tracks $dir/tracks.txt --segments $dir/segments.txt --lengths {*}$lengths \
    --clock-nets $dir/clock_nets.txt \
    {*}$scenes >@ stdout 2>@ stderr

  foreach scene [scene_names] {
    if {[llength [scene_names]] > 1} {
      read_spef -corner $scene $dir/coupled_$scene.spef
    } else {
      read_spef $dir/coupled_$scene.spef
    }
    if {$spef_file ne ""} {
      file copy -force $dir/coupled_$scene.spef [scene_spef $spef_file $scene]
    }
  }
  puts [format "rc_coupling: coupled estimate in %.1f s" [expr {([clock milliseconds] - $start) / 1e3}]]
}
