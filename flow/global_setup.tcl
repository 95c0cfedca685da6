# ==============================================================================
# global_setup.tcl : global routes, design rules and setup on them
# ==============================================================================

source $::env(FLOW)/load.tcl
set ::clock_tree_built 1
open_stage cts

set block   [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Diodes at the partitions
# ------------------------------------------------------------------------------
# The antenna checks of this level see a partition only through its
# abstract, so a net that crosses a partition's edge gets a diode on this
# side of it: one outside every partition input, and one beside every gate
# that a partition output drives. A diode in the rows of a fence joins the
# fence.
if {[info exists partition_master]} {
  set diode  [[ord::get_db] findMaster $antenna_cell]
  set width  [$diode getWidth]
  set halo   [dbu $macro_halo]
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set edges [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$edges xMin]} {
          lappend places [list [expr {[$pin xMin] - $halo - $width}] [$pin yMin]]
        } else {
          lappend places [list [expr {[$pin xMax] + $halo}] [$pin yMin]]
        }
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            set gate [[$load getInst] getBBox]
            lappend places [list [$gate xMax] [$gate yMin]]
          }
        }
      }
      foreach place $places {
        lassign $place x y
        set cell [odb::dbInst_create $block $diode antenna_[incr placed]]
        [$cell findITerm $antenna_pin] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach region [$block getRegions] {
          foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
              [lindex [$region getGroups] 0] addInst $cell
            }
          }
        }
      }
    }
  }
  puts "global_route: $placed diodes at the partitions"
  global_connect
  detailed_placement
}

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/global_route_congestion.rpt
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Setup on the routes
# ------------------------------------------------------------------------------
# The session holds the slow corner alone, where the estimate follows the
# routes as taut wires, as the wire report measures it. A session with both
# corners would price the routes from gcell centres instead, about a fifth
# higher. Hold follows in a session of its own. As after the clock tree,
# repair adds buffers and removes none.
estimate_parasitics -global_routing
price_clock_routes
global_route -start_incremental
repair_design
with_setup_controls {repair_timing -setup -setup_margin $route_setup_target -skip_buffer_removal}
detailed_placement
global_route -end_incremental

save_stage global_setup
stage_figures global_setup
