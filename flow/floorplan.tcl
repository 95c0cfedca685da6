# ==============================================================================
# floorplan.tcl : die, core, rows and tracks
# ==============================================================================

source $::env(FLOW)/load.tcl

read_views
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Area to place
# ------------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them before
# placement. Partitions take a column of their own at the west edge, from the
# die's edge to their keep-out, and the top's own logic the rest.
lassign $core_margin west south east north
set block        [ord::get_db_block]
set cell_area    0.0
set macro_area   0.0
set column_width [expr {$west * $site_width}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[info exists partition_master] && [$master getName] eq $partition_master} {
    set column_width [expr {$partition_x + [microns [$master getWidth]] + $macro_halo}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------
set core_height [expr {$die_height - ($south + $north) * $row_height}]
set core_width [expr {$die_width - ($west + $east) * $site_width}]
set logic_area [expr {($die_width - $east * $site_width - $column_width) * $core_height}]

set fill [expr {($cell_area + $macro_area) / $logic_area}]
if {$fill > $utilization + 1e-4} {
  error [format "floorplan: the netlist needs %.1f%% of the frozen outline's logic area, over %.1f%%" \
    [expr {100.0 * $fill}] [expr {100.0 * $utilization}]]
}

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list [expr {$west * $site_width}] [expr {$south * $row_height}] \
                   [expr {$die_width - $east * $site_width}] [expr {$die_height - $north * $row_height}]]

foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set figures [open $results/floorplan.txt w]
puts $figures [format "die_um            %.2f x %.2f" $die_width $die_height]
puts $figures [format "die_area_mm2      %.3f" [expr {$die_width * $die_height / 1e6}]]
puts $figures [format "aspect            %.2f" [expr {$die_width / $die_height}]]
puts $figures [format "core_um           %.2f x %.2f" $core_width $core_height]
puts $figures [format "logic_um          %.2f x %.2f" [expr {$logic_area / $core_height}] $core_height]
puts $figures [format "cell_area_um2     %.0f" $cell_area]
puts $figures [format "macro_area_um2    %.0f" $macro_area]
puts $figures [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $logic_area}]]
close $figures
puts [read [open $results/floorplan.txt]]

save_stage floorplan
