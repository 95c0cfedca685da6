# ==============================================================================
# global_place.tcl : first placement, which orders the scan chains
# ==============================================================================

source $::env(FLOW)/load.tcl
open_stage pdn

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Buffers chosen before the cells had places are dropped, and every tie load
# gets a tie cell of its own.
remove_buffers
foreach tie $tie_outputs {
  repair_tie_fanout -separation 5 $tie
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
proc guide {name box members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-16s %6d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] \
    {*}[lmap value $box {microns $value}]]
}

# The registers at these ports stay within port_depth of their pins. A port's
# register takes it at D, behind the enable's multiplexer at most, or drives it
# from Q.
proc port_flops {net {depth 1}} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[$inst findITerm $::scan_data_pin] ne "NULL"} {
      if {$pin in {D Q Q_N}} {
        lappend flops $inst
      }
    } elseif {$depth > 0 && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[port_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

foreach pattern $port_registers {
  set registers {}
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend registers {*}[port_flops [$bterm getNet]]
      lappend pins [$bterm getBBox]
    }
  }
  set registers [lsort -unique $registers]
  if {$registers eq ""} {
    error "no registers at the ports $pattern"
  }
  # The pins' box, brought onto the core's edge and grown by the depth
  set depth [dbu $port_depth]
  set x0 [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
  set box [list \
    [expr {max([$core xMin], min($x0, [$core xMax]) - $depth)}] \
    [expr {max([$core yMin], min($y0, [$core yMax]) - $depth)}] \
    [expr {min([$core xMax], max($x1, [$core xMin]) + $depth)}] \
    [expr {min([$core yMax], max($y1, [$core yMin]) + $depth)}]]
  guide [string trim $pattern *_] $box $registers
}

# The registers at each partition's outputs stay beside that partition's
# own pins, as the top's port registers do at the die's edge.
if {[info exists partition_outputs]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set registers {}
    set pins {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach pattern $partition_outputs {
        if {[string match $pattern $name]} {
          lappend registers {*}[port_flops [$iterm getNet]]
          lappend pins [$iterm getBBox]
          break
        }
      }
    }
    set registers [lsort -unique $registers]
    if {$registers eq ""} {
      error "no registers at the outputs of [$inst getName]"
    }
    set depth [dbu $partition_output_depth]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
    set box [list $x1 [expr {max([$core yMin], $y0 - $depth)}] \
      [expr {min([$core xMax], $x1 + $depth)}] [expr {min([$core yMax], $y1 + $depth)}]]
    guide [$inst getName]_outputs $box $registers
  }
}

global_placement -density $place_density

save_stage global_place
