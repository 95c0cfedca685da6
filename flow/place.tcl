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
# the level's settings ask for it, the registers at the read pins keep the
# places beside the pins that the first placement gave them, while
# timing-driven placement moves the rest.
set memory_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {!$keep_memory_registers || [[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match $sram_read_pins [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend memory_registers [$load getInst]
      }
    }
  }
}
foreach register $memory_registers {
  $register setPlacementStatus FIRM
}
global_placement -timing_driven -skip_initial_place -density $place_density
foreach register $memory_registers {
  $register setPlacementStatus PLACED
}
puts "place: [llength $memory_registers] memory read registers kept at their pins"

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
repair_timing -hold -hold_margin $hold_margin -setup_margin $place_setup_target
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
