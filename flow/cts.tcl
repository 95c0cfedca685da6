# ==============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ==============================================================================

source $::env(FLOW)/load.tcl
open_stage place $timing_corners

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would balance the memories on a tree of their own, apart
# from their read registers. Their clock pins join the register tree once it
# stands, at a leaf near each memory.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend memory_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
clock_tree_synthesis \
  -buf_list             $kit_clock_buffers \
  -root_buf             [lindex $kit_clock_buffers end] \
  -no_inverters \
  -sink_clustering_size $clock_cluster_size \
  -max_skew             $clock_max_skew

# ------------------------------------------------------------------------------
# Roots at the clock pins
# ------------------------------------------------------------------------------
# The buffer that a clock port drives stands beside the pin, so that the port
# drives a short wire. A timing model of the level takes the pin as one
# lumped load, and with the root 571 um away the top's model saw its clock
# 15 ps late, which made the model optimistic by that much.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [lsearch -exact $kit_clock_buffers [[$root getMaster] getName]] < 0} {
    continue
  }
  set pin    [$bterm getBBox]
  set master [$root getMaster]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "clock root: %s beside the pin %s" [$root getName] [$bterm getName]]
}

# Each memory gets a buffer of its own beside its clock pin, a sibling of
# the nearest leaf buffer of its clock whose input net has room under the
# fanout limit. The memory then sees about the latency of the registers
# around it.
proc clock_root {net} {
  while {true} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc loads {net} {
  return [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $kit_clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getInst] findITerm $scan_clock_pin] ne "NULL"} {
      lappend leaves $inst
      break
    }
  }
}

set memories 0
foreach {pin root} $memory_clocks {
  set box  [$pin getBBox]
  set best ""
  foreach leaf $leaves {
    set parent [[$leaf findITerm A] getNet]
    if {[loads $parent] >= $clock_cluster_size || [clock_root $parent] ne $root} {
      continue
    }
    set driver   [$leaf getBBox]
    set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "no leaf of $root has room for [[$pin getInst] getName]"
  }
  set leaf   [lindex $best 0]
  set buffer [odb::dbInst_create $block [$leaf getMaster] memory_clock_buffer_[incr memories]]
  set net    [odb::dbNet_create $block memory_clock_$memories]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $pin connect $net
  set memory [[$pin getInst] getBBox]
  if {[$box yCenter] < [$memory yCenter]} {
    $buffer setLocation [$box xCenter] [expr {[$memory yMin] - [dbu $macro_halo]}]
  } else {
    $buffer setLocation [$box xCenter] [expr {[$memory yMax] + [dbu $macro_halo]}]
  }
  $buffer setPlacementStatus PLACED
  puts [format "memory clock: %s beside %s, %.0f um away" [[$pin getInst] getName] [$leaf getName] \
    [microns [lindex $best 1]]]
}
global_connect

# ------------------------------------------------------------------------------
# Timing repair behind the trees
# ------------------------------------------------------------------------------
# The constraints count port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design

# Repair adds to the buffering that placement timed and removes none of it.
# Rebuilt here, a decoder's fan-out became a chain of nine buffers that cost
# a path 2 ns after placement had timed it, beyond any stage margin.
estimate_parasitics -placement
with_setup_controls {repair_timing -setup -setup_margin $cts_setup_target -skip_buffer_removal}
repair_hold -hold_margin $hold_margin -setup_margin $cts_setup_target
detailed_placement
check_placement

save_stage cts
stage_figures cts
