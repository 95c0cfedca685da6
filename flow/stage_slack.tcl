# ==============================================================================
# stage_slack.tcl : setup slack of every endpoint at one stage
# ==============================================================================

source $::env(FLOW)/load.tcl
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
open_stage $stage

# Each stage is timed as the flow times it there: placement and the clock
# tree on placement estimates, global route on its routes, detailed route on
# its own extraction.
switch $stage {
  place        -
  cts          { estimate_parasitics -placement }
  global_route {
    source $::env(FLOW)/rc_coupling.tcl
    estimate_parasitics -global_routing
    price_clock_routes
  }
  route        { read_extracted $results/route.spef }
  default      { error "stage_slack: no timing for stage $stage" }
}

set margins {place place_setup_margin cts cts_setup_margin global_route route_setup_margin route final_setup_margin}
set margin [set ::[dict get $margins $stage]]

# Functional operation, with the scan controls held as sign-off holds them
hold_scan_controls
set rc_dir $results/rc
file mkdir $rc_dir
set file [open $rc_dir/slack_$stage.txt w]
puts $file "# stage $stage margin $margin"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $file "[get_full_name [$path pin]] [format %.4f [expr {[$path slack] * 1e9}]]"
  incr count
}
close $file
puts "stage_slack: $count endpoints at $stage, margin $margin ns"
