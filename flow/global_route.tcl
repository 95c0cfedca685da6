# ==============================================================================
# global_route.tcl : setup check behind hold repair, antenna diodes
# ==============================================================================

source $::env(FLOW)/load.tcl
set ::clock_tree_built 1
open_stage global_hold

set reports $results/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Setup behind the hold buffers
# ------------------------------------------------------------------------------
# Back at the slow corner alone, on the estimate of the setup session. Setup
# is repaired again only where the hold buffers took an endpoint below the
# stage's target, and no buffer is removed, so that hold stays as repaired.
estimate_parasitics -global_routing
price_clock_routes
global_route -start_incremental
repair_design
if {[with_setup_controls {worst_slack -max}] < $route_setup_target} {
  with_setup_controls {repair_timing -setup -setup_margin $route_setup_target -skip_buffer_removal}
}
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin 10
detailed_placement
check_placement
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]

# The router writes its congestion report only where gcells are short of the
# tracks that the adjustments leave.
set congested 0
if {[file exists $reports/global_route_congestion.rpt]} {
  set congested [regexp -all {violation type} [read [open $reports/global_route_congestion.rpt]]]
}

# The stage's figures and its margin are timed on the coupled estimate that
# the wire report measures, written here for that comparison.
source $::env(FLOW)/rc_coupling.tcl
estimate_parasitics -global_routing -spef_file $results/global_route_estimate.spef
save_stage global_route
stage_figures global_route [list congested_gcells $congested antenna_nets $antennas]
