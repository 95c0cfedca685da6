# ==============================================================================
# route.tcl : detailed routing
# ==============================================================================

source $::env(FLOW)/load.tcl
set ::clock_tree_built 1
open_stage global_route $timing_corners

set reports $results/reports
file mkdir $reports

detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -verbose              1

set violations [regexp -all {violation type} [read [open $reports/route_drc.rpt]]]
set antennas   [check_antennas -report_file $reports/route_antennas.rpt]

save_stage route

# Timing on extracted wires. Extraction drops the router's patches, so it
# follows the save.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/route.spef
read_extracted $results/route.spef
stage_figures route [list router_violations $violations antenna_nets $antennas]
