# ==============================================================================
# load.tcl : kit, settings, libraries and stage databases
# ==============================================================================

set design   $::env(DESIGN)
set results  $::env(RESULTS)

source $::env(KIT_VIEW)
source $::env(FLOW)/settings_kit.tcl
source $::env(FLOW)/settings_$design.tcl

# Stages up to placement run at the slow corner, views at each corner in
# turn. From the clock tree on, stages time the slow and fast corners
# together, so that hold is repaired at both.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : [lindex $kit_corners 0]}]
set stage_start [clock seconds]

set sram_master      $kit_sram
set max_signal_layer [lindex $kit_signal_layers end]

proc read_views {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  read_lef $::kit_sram_lef
  if {[info exists ::partition_master]} {
    read_lef $::env(PARTITION_VIEWS)/$::partition_master.lef
  }
}

proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners [list $::corner]
  } else {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : ""}]
    read_liberty {*}$scope $::kit_liberty($corner)
    read_liberty {*}$scope $::kit_sram_liberty($corner)
    if {[info exists ::partition_master]} {
      read_liberty {*}$scope $::env(PARTITION_VIEWS)/${::partition_master}_$corner.lib
    }
  }
}

# The scan enable and reset bypass stay free here, so that hold repair pads
# the shift paths, and setup repair, where the level's settings want it,
# builds the reset bypass of shift operation to its bound.
proc read_constraints {{sdc ""}} {
  set ::scan_controls_free 1
  read_sdc [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
  source $::env(LAYER_RC)
  set_dont_use $::kit_dont_use
}

# The delay cells pad hold and nothing else. They stay barred from synthesis
# and every other repair, and are freed for each hold repair alone.
proc repair_hold {args} {
  unset_dont_use $::kit_delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::kit_delay_cells
}

# Setup is reported in functional operation too, with the scan controls
# held low as the constraints hold them there. The constraints are not read
# again for this, since loads set after parasitics have been read are timed
# wrongly until the parasitics are read once more.
proc hold_scan_controls {} {
  set_case_analysis 0 [get_ports $::scan_control_ports]
}

proc free_scan_controls {} {
  unset_case_analysis [get_ports $::scan_control_ports]
}

# Runs a script with the scan controls as the level's setup repair wants
# them, free or held.
proc with_setup_controls {script} {
  if {$::setup_scan_controls eq "held"} {
    hold_scan_controls
  }
  set result [uplevel 1 $script]
  if {$::setup_scan_controls eq "held"} {
    free_scan_controls
  }
  return $result
}

# Extracted wires are nominal. Each corner reads them with its own scale of
# capacitance, as the kit's corners of the extraction rules differ from
# nominal, from a copy whose unit line carries the scale.
proc read_extracted {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  set corners [lmap corner [sta::corners] {$corner name}]
  foreach name $corners {
    set kit_corner [expr {$name eq "default" ? $::corner : $name}]
    set scale [rc_scale $kit_corner]
    set copy [file rootname $spef]_$kit_corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "read_extracted: $spef has no unit line of 1 PF"
    }
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    if {[llength $corners] > 1} {
      read_spef -corner $name $copy
    } else {
      read_spef $copy
    }
  }
}

proc open_stage {stage {corners ""}} {
  read_libraries $corners
  read_db $::results/$stage.odb
  read_constraints
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  # The flow's own slew limit, tighter than the constraints', for repair
  set_max_transition $::max_slew [current_design]
}

proc save_stage {stage} {
  write_db  $::results/$stage.odb
  write_def $::results/$stage.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Figures of a stage: setup at the slow corner with the scan controls held
# and with them free, hold at each corner with them free, area, cells and
# the run time. Extra figures come as name and value pairs.
proc stage_figures {stage {extra {}}} {
  set block [ord::get_db_block]
  set reports $::results/reports
  file mkdir $reports

  lassign $::core_margin west south east north
  set die       [$block getDieArea]
  set logic_x0  [expr {$west * $::site_width}]
  set cells     0
  set cell_area 0.0
  set macros    0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[info exists ::partition_master] && [$master getName] eq $::partition_master} {
      set logic_x0 [expr {$::partition_x + [microns [$master getWidth]] + $::macro_halo}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set logic_area [expr {([microns [$die xMax]] - $east * $::site_width - $logic_x0) *
                        ([microns [$die yMax]] - ($south + $north) * $::row_height)}]

  set corners [lmap corner [sta::corners] {$corner name}]
  set slow    [lindex $corners 0]
  set free_wns [worst_slack -max -corner $slow]
  hold_scan_controls
  set setup_wns [worst_slack -max -corner $slow]
  set setup_tns [total_negative_slack -max -corner $slow]
  free_scan_controls
  set figures [list \
    design           $::design \
    stage            $stage \
    setup_wns_ns     [format %.3f $setup_wns] \
    setup_tns_ns     [format %.3f $setup_tns] \
    scan_free_wns_ns [format %.3f $free_wns]]
  foreach corner $corners {
    set name [expr {$corner eq "default" ? $::corner : $corner}]
    lappend figures hold_wns_${name}_ns [format %.3f [worst_slack -min -corner $corner]]
  }
  lappend figures \
    die_area_mm2     [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}]] \
    cells            $cells \
    cell_area_um2    [format %.0f $cell_area] \
    utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macros) / $logic_area}]] \
    {*}$extra \
    run_time_s       [expr {[clock seconds] - $::stage_start}]

  set file [open $reports/${stage}_summary.txt w]
  foreach {name value} $figures {
    puts $file [format "%-30s %s" $name $value]
  }
  close $file
  puts [read [open $reports/${stage}_summary.txt]]
}

# The logic between a port and the registers that it reaches: the cells and
# nets that the port drives through combinational cells, and the registers
# and blocks where that ends.
proc fanout_cone {net} {
  set nets      [list $net]
  set cells     {}
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set registers [$inst getName] $inst
        continue
      }
      if {[dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list [dict values $cells] $nets [dict values $registers]]
}
