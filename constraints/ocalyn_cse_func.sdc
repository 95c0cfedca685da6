# ============================================================================
# ocalyn_cse_func.sdc : top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 6.45 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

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

# Scan enable and reset bypass are held low in functional operation. The
# layout flow sets ::scan_controls_free to time the shift paths at the main
# clock in the same session, so that hold repair sees them.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set clk_edge  [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# DFE interface, west edge, clk
# ----------------------------------------------------------------------------

set dfe_inputs  [get_ports {dfe0_i[*] dfe0_q[*] dfe0_valid dfe1_i[*] dfe1_q[*] dfe1_valid
                            dfe2_i[*] dfe2_q[*] dfe2_valid dfe3_i[*] dfe3_q[*] dfe3_valid}]
set dfe_outputs [get_ports {dfe0_gain[*] dfe1_gain[*] dfe2_gain[*] dfe3_gain[*]}]

set_input_delay  {*}$clk_edge -max 4.2 $dfe_inputs
set_input_delay  {*}$clk_edge -min 0.0 $dfe_inputs
set_output_delay {*}$clk_edge -max 4.2 $dfe_outputs
set_output_delay {*}$clk_edge -min 0.0 $dfe_outputs

# ----------------------------------------------------------------------------
# Report stream, east edge, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_edge -max 2.9 [get_ports rpt_tready]
set_input_delay  {*}$clk_edge -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$clk_edge -max 2.9 [get_ports {rpt_tdata[*] rpt_tvalid}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {rpt_tdata[*] rpt_tvalid}]

# ----------------------------------------------------------------------------
# Ring, south edge, ring_clk
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_input_delay  {*}$ring_edge -max 10.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 10.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_clk_delay   [expr {0.30 * 6.45}]
set scan_ring_delay  [expr {0.30 * 25.0}]

set_input_delay  {*}$clk_edge  -max $scan_clk_delay  $scan_clk_inputs
set_input_delay  {*}$clk_edge  -min 0.0              $scan_clk_inputs
set_output_delay {*}$clk_edge  -max $scan_clk_delay  $scan_clk_outputs
set_output_delay {*}$clk_edge  -min 0.0              $scan_clk_outputs
set_input_delay  {*}$ring_edge -max $scan_ring_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $scan_ring_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0              [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and reach only reset synchronizers, here and
# in the partitions, so only their wire delay is bounded, to one main-clock
# period.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] ;# no hold check on an asynchronous input

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing enters a synchronizer or
# is held data that a synchronized strobe loads, so only its wire delay is
# bounded, to one main-clock period.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]      ;# asynchronous clocks, no hold relation
