# ==============================================================================
# global_hold.tcl : hold repair on the global routes
# ==============================================================================

source $::env(FLOW)/load.tcl
set ::clock_tree_built 1
open_stage global_setup $timing_corners

# Hold repair needs both corners in one session, so that it keeps the slow
# corner's setup while it pads paths at the fast one. With two corners the
# router's estimate prices the routes from gcell centres, higher than the
# taut estimate of the other sessions, which keeps setup on the safe side.
# Setup is checked again on the taut estimate in the next session.
estimate_parasitics -global_routing
price_clock_routes
global_route -start_incremental
repair_hold -hold_margin $hold_margin -setup_margin $route_setup_target
detailed_placement
global_route -end_incremental

save_stage global_hold
stage_figures global_hold
