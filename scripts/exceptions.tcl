# ==============================================================================
# exceptions.tcl : endpoints that each timing exception covers
# ==============================================================================

source $::env(KIT_VIEW)
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)
set out    $::env(OUT)
file mkdir $out

foreach input [list $::env(NETLIST) $::env(SPEF) $sdc {*}$::env(BLOCK_LEFS) {*}$::env(BLOCK_LIBS)] {
  if {![file readable $input]} {
    error "exceptions: missing input $input"
  }
}

# ------------------------------------------------------------------------------
# Netlist, libraries and parasitics
# ------------------------------------------------------------------------------
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_sram_lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_liberty $kit_liberty($corner)
read_liberty $kit_sram_liberty($corner)
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints, with each exception recorded as it is set
# ------------------------------------------------------------------------------
set watched {set_false_path set_multicycle_path set_max_delay set_min_delay
             set_case_analysis set_disable_timing set_clock_groups}
set recorded {}

foreach command $watched {
  rename ::$command ::sta_$command
  proc ::$command {args} [format {
    lappend ::recorded [list %1$s [dict get [info frame -1] cmd] $args]
    ::sta_%1$s {*}$args
  } $command]
}

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $sdc

foreach command $watched {
  rename ::$command {}
  rename ::sta_$command ::$command
}

# The constraints set output loads, which are timed only once the SPEF is
# read again.
read_spef $::env(SPEF)

# Each exception's line in the file, found in the order the file runs
set lines [split [read [open $sdc]] \n]
set next_line 0
set exceptions {}
foreach entry $recorded {
  lassign $entry command text arguments
  set first [string trim [lindex [split $text \n] 0]]
  set found -1
  for {set index $next_line} {$index < [llength $lines]} {incr index} {
    if {[string first $first [lindex $lines $index]] >= 0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    error "exceptions: no line of $sdc holds '$first'"
  }
  set next_line [expr {$found + 1}]
  lappend exceptions [list $command [expr {$found + 1}] $first $arguments]
}

# ------------------------------------------------------------------------------
# Endpoints and their groups
# ------------------------------------------------------------------------------
proc endpoints {side args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    dict set found [get_full_name [$path pin]] 1
  }
  return [dict keys $found]
}

proc timed_endpoints {} {
  lsort -unique [concat [endpoints max] [endpoints min]]
}

# Each pin is grouped three ways: by the kind of cell and pin, by its unit
# and by its register, with bit indices and the register's cell suffix
# dropped.
proc kind_of {instance pin} {
  set master [get_property [get_cells $instance] ref_name]
  switch -glob -- $master {
    sg13g2_sdf* - sg13g2_df* { return "register $pin" }
    sg13g2_slgcp* { return "clock gate $pin" }
    RM_IHPSG13_* { return "SRAM [regsub {\[[0-9]+\]} $pin {[*]}]" }
    cse_channel { return "partition $pin" }
    default { return "$master $pin" }
  }
}

proc groups_of {pins} {
  set kinds {}
  set units {}
  set registers {}
  foreach name $pins {
    set slash [string last / $name]
    if {$slash < 0} {
      set bus [regsub -all {\[[0-9]+\]} $name {[*]}]
      dict incr kinds "port $bus"
      dict incr units "port $bus"
      dict incr registers "port $bus"
      continue
    }
    set instance [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    dict incr kinds [kind_of $instance $pin]
    regsub {\$_.*$} $instance {} instance
    regsub -all {\[[0-9]+\]} $instance {[*]} register
    if {[regexp {^_[0-9]+_$} $instance]} {
      set register "[get_property [get_cells $instance] ref_name] (unnamed)"
    }
    set parts [split $register .]
    set unit [lindex $parts 0]
    if {[string match g_* $unit] && [llength $parts] > 2} {
      set unit [join [lrange $parts 0 1] .]
    }
    dict incr units "$unit/$pin"
    dict incr registers "$register/$pin"
  }
  return [list $kinds $units $registers]
}

# ------------------------------------------------------------------------------
# Coverage of each exception
# ------------------------------------------------------------------------------
# A path exception covers the endpoints of the paths that its points select.
# A hold-only false path is counted on the setup paths between the same
# points, which the timer keeps and which end at the same pins, since an
# unclocked reset port has no hold paths to count.
proc path_points {arguments} {
  set points {}
  set side both
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        lappend points $word [lindex $arguments [incr index]]
      }
      -setup {
        set side max
      }
      -hold {
        set side min
      }
      -rise - -fall - -ignore_clock_latency - -start - -end {
      }
      -comment {
        incr index
      }
      default {
        if {![string is double -strict $word]} {
          error "exceptions: option $word is not understood"
        }
      }
    }
  }
  return [list $side $points]
}

# A case analysis is counted by lifting it: every endpoint that then gains a
# path from the held ports, or a path through a cell arc that the constants
# disabled, loses at least one path to it. Those that lose every check are
# counted apart. Check arcs that a constant disables leave their pin untimed,
# which the second count sees.
proc constant_arc_inputs {} {
  with_output_to_variable text {report_disabled_edges}
  set pins {}
  foreach line [split $text \n] {
    if {[llength $line] < 4 || [lindex $line 3] ne "constant" || [string first / [lindex $line 1]] >= 0} {
      continue
    }
    set pin [get_pins -quiet "[lindex $line 0]/[lindex $line 1]"]
    if {$pin eq ""} {
      error "exceptions: no pin [lindex $line 0]/[lindex $line 1] of a disabled arc"
    }
    set to [get_pins "[lindex $line 0]/[lindex $line 2]"]
    if {[get_property $to direction] eq "output" && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

set timed [timed_endpoints]
set is_timed [dict create]
foreach pin $timed {
  dict set is_timed $pin 1
}
set rows {}

foreach exception $exceptions {
  lassign $exception command line text arguments
  switch -- $command {
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      lassign [path_points $arguments] side points
      if {$command eq "set_max_delay"} {
        set side max
      } elseif {$command eq "set_min_delay"} {
        set side min
      }
      if {$command eq "set_false_path" && $side ne "min"} {
        error "exceptions: line $line removes setup paths, which this count cannot see"
      }
      set count_side $side
      if {$side eq "both" || $command eq "set_false_path"} {
        set count_side max
      }
      set covered [endpoints $count_side {*}$points]
      lappend rows [list $line $command $side $covered {} $text]
    }
    set_case_analysis {
      set value [lindex $arguments 0]
      set held [lindex $arguments 1]
      set through [constant_arc_inputs]
      unset_case_analysis $held
      set lifted [timed_endpoints]
      set affected [endpoints max -from $held]
      if {[llength $through] > 0} {
        lappend affected {*}[endpoints max -through [get_pins $through]]
      }
      set untimed {}
      foreach pin $lifted {
        if {![dict exists $is_timed $pin]} {
          lappend untimed $pin
          lappend affected $pin
        }
      }
      set_case_analysis $value $held
      lappend rows [list $line $command both [lsort -unique $affected] $untimed $text]
    }
    default {
      error "exceptions: $command on line $line is not counted"
    }
  }
}

if {[llength [timed_endpoints]] != [llength $timed]} {
  error "exceptions: the constraints differ after counting"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set file [open $out/exceptions.tsv w]
puts $file [join [list level $level] \t]
puts $file [join [list mode $mode] \t]
puts $file [join [list timed [llength $timed]] \t]
foreach row $rows {
  lassign $row line command side covered untimed text
  puts $file [join [list exception $line $command $side [llength $covered] [llength $untimed] $text] \t]
  lassign [groups_of $covered] kinds units registers
  foreach group {kind unit register} table [list $kinds $units $registers] {
    foreach {name count} $table {
      puts $file [join [list $group $line $name $count] \t]
    }
  }
  lassign [groups_of $untimed] kinds
  foreach {name count} $kinds {
    puts $file [join [list untimed $line $name $count] \t]
  }
}
close $file
puts "exceptions: $level $mode, [llength $rows] exceptions, [llength $timed] timed endpoints"
