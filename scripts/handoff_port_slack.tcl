# ==============================================================================
# handoff_port_slack.tcl : setup and hold slack at each top port
# ==============================================================================

source $::env(KIT_VIEW)
set corner $::env(CORNER)
set out    $::env(OUT)
set work   $::env(WORK)
set top    ocalyn_cse
file mkdir $work

read_liberty $kit_liberty($corner)
read_liberty $kit_sram_liberty($corner)

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------
# Both netlists with the extraction of each level, the partition's once for
# every copy, as the flat timing check reads them.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

proc load_flat {} {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier $::top
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_parasitics

  # Every net of both netlists but those of tie cells must carry parasitics
  # from the hand-off files.
  report_parasitic_annotation -report_unannotated > $::env(WORK)/unannotated.rpt
  set unannotated {}
  foreach line [split [read [open $::env(WORK)/unannotated.rpt]] \n] {
    set line [string trim $line]
    if {[string match */* $line] && ![regexp {/L_(HI|LO)$} $line]} {
      lappend unannotated $line
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] nets have no parasitics, such as [lindex $unannotated 0]"
  }

  # Each port budget counts from one register's clock pin, as the helper
  # picks it: its late arrival launches inputs and captures outputs for
  # hold, and its early arrival the other way round.
  set file [open $::env(REFERENCE) w]
  foreach clock {clk ring_clk} {
    set pin [lindex [dict get [at_mean_arrival $clock] -reference_pin] 0]
    puts $file [format "%-10s %9.4f %9.4f %s" $clock [get_property $pin arrival_min_rise] \
                  [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  close $file
  return flat
}

# ------------------------------------------------------------------------------
# Timing model in place of the block
# ------------------------------------------------------------------------------
# The model stands alone in a wrapper with the block's ports, under the
# block's own constraints. The model holds no register for a port budget to
# count from, so each budget is given against a clock outside the block,
# whose early and late source latencies are the arrivals at the register
# that the flat timing counts from.
proc write_wrapper {path} {
  set source [open $::env(TOP_NETLIST)]
  set ports {}
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && [regexp {^\s*(wire|sg13g2_|RM_|cse_)} $line]} {
      break
    }
  }
  close $source
  set wrapper [open $path w]
  puts $wrapper "module ${::top}_in_place ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $::top u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

proc load_model {} {
  read_liberty $::env(MODEL)
  write_wrapper $::env(WORK)/wrapper.v
  read_verilog $::env(WORK)/wrapper.v
  link_design ${::top}_in_place

  # The committed constraints without the helper, whose place this proc
  # takes
  proc ::at_mean_arrival {clock} {
    set outside ${clock}_outside
    if {[get_clocks -quiet $outside] eq ""} {
      create_clock -name $outside -period [get_property [get_clocks $clock] period]
    }
    return [list -clock $outside]
  }
  set source [open $::env(SDC)]
  set text   [read $source]
  close $source
  set sdc  $::env(WORK)/constraints.sdc
  set copy [open $sdc w]
  foreach line [split $text \n] {
    if {![regexp {^\s*source\s} $line]} {
      puts $copy $line
    }
  }
  close $copy
  set ::clock_tree_built 1
  read_sdc $sdc

  # The outside clocks are made after the uncertainty lines, which are run
  # again so that they reach them too.
  foreach line [split $text \n] {
    if {[regexp {^\s*set_clock_uncertainty\s} $line]} {
      eval $line
    }
  }
  set file [open $::env(REFERENCE)]
  foreach {clock early late pin} [read $file] {
    set outside [get_clocks -quiet ${clock}_outside]
    if {$outside ne ""} {
      set_clock_latency -source -early $early $outside
      set_clock_latency -source -late  $late  $outside
    }
  }
  close $file
  return model
}

set kind [expr {[info exists ::env(MODEL)] ? [load_model] : [load_flat]}]

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------
# Worst setup and hold slack of the paths through each data port, and the
# clocks of its data. A port without a timed path or a clock gets a dash.
proc slack_text {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || abs($slack) > 1e20} {
    return -
  }
  return [format %.4f $slack]
}

proc clock_text {port} {
  set names [lsort -unique [lmap clock [get_property $port clock_domains] {
    string map {_outside ""} [get_name $clock]
  }]]
  return [expr {[llength $names] ? [join $names ,] : "-"}]
}

set file [open $out w]
puts $file "# $kind timing of $top, $::env(MODE) at $corner"
puts $file [format "%-20s %-14s %10s %10s" port clock setup_ns hold_ns]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  if {$port in {clk ring_clk}} {
    continue
  }
  set object [get_ports $port]
  puts $file [format "%-20s %-14s %10s %10s" $port [clock_text $object] \
                [slack_text $object slack_max] [slack_text $object slack_min]]
}
close $file
