# ==============================================================================
# place.tcl : timing-driven placement and repair
# ==============================================================================

source $::env(FLOW)/load.tcl
open_stage scan_stitch

# A buffer at every port that switches, ahead of the register behind it
buffer_ports

# DFE port buffers into their fence
set west_column [[ord::get_db_block] findGroup port_buffers]
if {$west_column ne "NULL"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $port_buffer_ports [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        $west_column addInst [$iterm getInst]
      }
    }
  }
}

# A memory's read data leaves about 1 ns for the wire to its register. Where
# the level's settings ask for it, each register at a read pin goes into the
# band of rows that its pin faces, under the pin and two rows deep beside the
# memory's halo, and holds that place while timing-driven placement moves the
# rest. Left to the first placement, some were drawn into the band of the
# other bank pair, over 300 um from their pins.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set row     [dbu $row_height]
set site    [dbu $site_width]
set memory_registers {}
foreach inst [$block getInsts] {
  if {!$keep_memory_registers || [[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box      [$inst getBBox]
  set pins_up  [expr {[$inst getOrient] eq "MX"}]
  set reads    {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match $sram_read_pins [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend reads [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
      }
    }
  }

  # Neighbouring pins lie 11.24 um apart and a register is 17.28 um wide, so
  # the registers alternate between the two rows.
  if {$pins_up} {
    set first [expr {[$core yMin] + (([$box yMax] + [dbu $macro_halo] - [$core yMin] + $row - 1) / $row) * $row}]
    set step  $row
  } else {
    set first [expr {[$core yMin] + (([$box yMin] - [dbu $macro_halo] - [$core yMin]) / $row - 1) * $row}]
    set step  [expr {-$row}]
  }
  set index 0
  foreach read [lsort -integer -index 0 $reads] {
    lassign $read x register
    set width [[$register getMaster] getWidth]
    set left  [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
    $register setLocation $left [expr {$first + ($index % 2) * $step}]
    lappend memory_registers $register
    incr index
  }
}
foreach register $memory_registers {
  $register setPlacementStatus FIRM
}
global_placement -timing_driven -skip_initial_place -density $place_density
foreach register $memory_registers {
  $register setPlacementStatus PLACED
}
puts "place: [llength $memory_registers] memory read registers placed at their pins"

# Design rules, then setup
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
with_setup_controls {repair_timing -setup -setup_margin $place_setup_target}
detailed_placement

# A memory's data inputs hold for up to 0.91 ns at the slow corner. Their
# hold buffers, some 1.5 ns on a path, go in here on ideal clocks, so that
# this stage times them rather than leaving them to the tree's stage.
estimate_parasitics -placement
repair_hold -hold_margin $hold_margin -setup_margin $place_setup_target
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Planned fan-outs
# ------------------------------------------------------------------------------
# The logic behind each such port, with the buffers that this stage gave it,
# is kept as it stands through the clock tree and global route, so that
# their repairs do not rebuild it on estimates that later stages no longer
# hold.
foreach port $planned_fanouts {
  lassign [fanout_cone [[[ord::get_db_block] findBTerm $port] getNet]] cells nets registers
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "planned fan-out $port: [llength $cells] cells and [llength $nets] nets kept"
}

save_stage place
write_verilog $results/place.v
