# ============================================================================
# cse_channel_shift.sdc : channel partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Shift holds the scan enable high, and the reset bypass high so that the
# tester drives every register reset straight from the reset pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The timing views are written without a driver on the clock ports, because
# the view would add its delay to every arc of the partition.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ring_clk}]
}

set clk_edge  [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

set clk_inputs  [get_ports {dfe_i[*] dfe_q[*] dfe_valid fetch_req cand_release scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {dfe_gain[*] pss_valid pss_data[*] cand_valid cand_data[*] fetch_valid fetch_data[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay  {*}$clk_edge -min 0.0  $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0  $clk_outputs

# ----------------------------------------------------------------------------
# Ports on ring_clk
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]

set_input_delay  {*}$ring_edge -max 10.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 10.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous. With the bypass set they reach every
# register's reset pin, and the data pins of the three synchronizers that
# carry one domain's reset into the other. The whole path from the top's pin
# is bounded to 6 ns, and the top's route to the farthest partition takes up
# to 1.8 ns, so the partition keeps 4 ns of it.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] ;# no hold check on an asynchronous input

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# No chain crosses between the clocks, which stay asynchronous in shift.
# A functional crossing keeps its bound of one main-clock period.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]      ;# asynchronous clocks, no hold relation
