# ==============================================================================
# rc_paths.tcl : worst setup paths on extracted and on estimated wires
# ==============================================================================

source $::env(FLOW)/load.tcl
set rc_dir $results/rc
set wires  $::env(WIRES)
set count  500

# The extracted side reads the routed database with the reference
# extraction, the estimated side the global-route database with the fitted
# values, coupled to track usage as the flow times it there. The estimate
# of the per-layer table alone is kept beside it. Both sides are timed at
# the slow corner in functional operation.
if {$wires eq "extracted"} {
  set ::clock_tree_built 1
  open_stage final
  read_extracted $rc_dir/extracted.spef
} else {
  set ::clock_tree_built 1
  open_stage global_route
  estimate_parasitics -global_routing -spef_file $rc_dir/grt_table.spef
  source $::env(FLOW)/rc_coupling.tcl
  estimate_parasitics -global_routing -spef_file $rc_dir/grt_fitted.spef
  set file [open $rc_dir/grt_fitted_scale.txt w]
  puts $file [rc_scale $corner]
  close $file
}
hold_scan_controls

# Clock arrival at every register's clock pin and the wire capacitance of
# every clock net, which the estimate's net values leave out. On global
# routes both are written before the tree is priced, for the clock fit.
proc write_clock_arrivals {path} {
  set file [open $path w]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      puts $file "[get_full_name $pin] [format %.5f $arrival]"
    }
  }
  close $file
}

proc write_clock_nets {path} {
  set file [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    with_output_to_variable text {report_net -digits 6 [$net getName]}
    if {![regexp {Wire capacitance:\s*([-\d.eE]+)} $text -> wire]} {
      error "rc_paths: no wire capacitance reported for [$net getName]"
    }
    puts $file "[$net getName] $wire"
  }
  close $file
}

write_clock_nets $rc_dir/clock_nets_$wires.txt
if {$wires eq "estimated"} {
  write_clock_arrivals $rc_dir/clocks_unpriced.txt
  price_clock_routes
}

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  return [expr {[llength $pins] ? $pins : [get_ports $name]}]
}

# Each path gets its data arrival time at the endpoint, counted from the
# launching clock edge, and its delay from the startpoint to the endpoint,
# which leaves out the launching clock's tree and the startpoint's own
# clock-to-output delay.
proc path_figures {path} {
  set arrival [[$path path] arrival]
  set start   [[[$path path] start_path] arrival]
  return [format "%.5f %.5f %.5f" [expr {[$path slack] * 1e9}] [expr {$arrival * 1e9}] [expr {($arrival - $start) * 1e9}]]
}
set file [open $rc_dir/paths_$wires.txt w]
if {$wires eq "extracted"} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set paths [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
  foreach path $paths {
    puts $file "[get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [path_figures $path]"
  }
} else {
  set list [open $rc_dir/paths_extracted.txt]
  foreach line [split [string trim [read $list]] \n] {
    lassign $line start end
    set path [lindex [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]] 0]
    if {$path eq ""} {
      puts $file "$start $end none none none"
    } else {
      puts $file "$start $end [path_figures $path]"
    }
  }
  close $list
}
close $file

# Clock arrival at every register's clock pin, on the same wires
write_clock_arrivals $rc_dir/clocks_$wires.txt
