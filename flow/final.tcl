# ==============================================================================
# final.tcl : repair on extracted wires, fill cells, final database
# ==============================================================================

source $::env(FLOW)/load.tcl
set ::clock_tree_built 1
open_stage route $timing_corners

set reports $results/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
# Paths that met the target at global route can still miss on the extracted
# wires. Those that miss this stage's target are repaired, and only the nets
# that the repair touched are routed again.
read_extracted $results/route.spef
set slow [lindex $timing_corners 0]
if {[with_setup_controls {worst_slack -max -corner $slow}] < $final_setup_target} {
  global_route -start_incremental
  repair_design
  with_setup_controls {repair_timing -setup -setup_margin $final_setup_target -skip_buffer_removal}
  repair_hold -hold_margin $hold_margin -setup_margin $final_setup_target
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $reports/final_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -verbose              1
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fill only, since the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [regexp -all {violation type} [read [open $reports/final_drc.rpt]]]
if {$violations > 0} {
  error "$violations router violations after fill: $reports/final_drc.rpt"
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------
# Clock nets may only be driven by the kit view's clock buffers and the
# clock gate.
set block  [ord::get_db_block]
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && $master ni [concat $kit_clock_buffers $kit_clock_inverters $kit_clock_gate]} {
      lappend strays [[$iterm getInst] getName]
    }
  }
}
if {$strays ne ""} {
  error "[llength $strays] clock drivers outside the clock cells, such as [lindex $strays 0]"
}

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------
# The kit's TM2.bR wants 5 um between TopMetal2 shapes where one is wider
# than 5 um and the two run side by side for over 50 um. The grid keeps its
# lines narrower, and this holds it to that.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide_limit [dbu 5.0]
set run_limit  [dbu 50.0]
set wide  0
set close {}
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) <= $wide_limit} {
    continue
  }
  incr wide
  foreach other $shapes {
    lassign $other u0 v0 u1 v1
    if {$other eq $shape} {
      continue
    }
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    set run_x [expr {min($x1, $u1) - max($x0, $u0)}]
    set run_y [expr {min($y1, $v1) - max($y0, $v0)}]
    if {($gap_y > 0 && $gap_y < $wide_limit && $run_x > $run_limit) ||
        ($gap_x > 0 && $gap_x < $wide_limit && $run_y > $run_limit)} {
      lappend close $shape
    }
  }
}
puts "final: [llength $shapes] TopMetal2 shapes, $wide wider than 5 um, [llength $close] of them too close"
if {$close ne ""} {
  error "TopMetal2 shapes break TM2.bR, such as [lmap value [lindex $close 0] {microns $value}]"
}

save_stage final
write_verilog $results/final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_extracted $results/final.spef

hold_scan_controls
foreach corner [lmap corner [sta::corners] {$corner name}] {
  report_checks -path_delay max -corner $corner -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.rpt
}
free_scan_controls
foreach corner [lmap corner [sta::corners] {$corner name}] {
  report_checks -path_delay min -corner $corner -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_skew > $reports/final_skew.rpt

stage_figures final [list router_violations $violations antenna_nets $antennas \
  tm2_wide_shapes $wide tm2_spacing_faults [llength $close]]
