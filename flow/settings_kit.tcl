# ==============================================================================
# settings_kit.tcl : IHP SG13G2 facts for both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Rows and tracks
# ------------------------------------------------------------------------------
set site                CoreSite
set site_width          0.48
set row_height          3.78
set min_signal_layer    Metal2

# The kit's own track file puts Metal1 to Metal5 off the cells' pin grid, so
# every signal layer gets the site's pitch across and a ninth of a row along.
set tracks {
  Metal1     0.00  0.48  0.00  0.42
  Metal2     0.00  0.48  0.00  0.42
  Metal3     0.00  0.48  0.00  0.42
  Metal4     0.00  0.48  0.00  0.42
  Metal5     0.00  0.48  0.00  0.42
  TopMetal1  1.64  3.28  1.64  3.28
  TopMetal2  2.00  4.00  2.00  4.00
}

set tie_outputs         {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set buffer_masters      sg13g2_buf_*
set inverter_masters    sg13g2_inv_*
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell        sg13g2_antennanp
set antenna_pin         A

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# The kit's slew limit of 2.5 ns lets its weakest gates drive long wires at
# a cost of a nanosecond or more. Every repair holds each net to 0.75 ns
# instead, from placement on, because a weak gate with a slow edge also turns
# the estimate's wire error into some 10 ps a femtofarad and hands it on to
# the next gate's delay (runs record layout_global_route_estimate).
set timing_corners      {slow_1p08V_125C fast_1p32V_m40C}
set max_slew            0.75

# Variation derates of the constraints, early and late
set ocv_derate          {0.95 1.05}

# Setup slack that each stage's repair aims for. The stage margins, which
# judge a stage against sign-off, stand in each level's settings. Repairing
# to them instead cost the top 0.19 ns of sign-off slack (runs record
# layout_stage_margins). Detailed routing is timed on extracted wires with
# the sign-off scale of capacitance.
set place_setup_target  0.37
set cts_setup_target    0.17
set route_setup_target  0.17
set final_setup_target  0.01

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to the detailed
# router. A crowded Metal2 slows detailed routing most.
set layer_adjustments {
  Metal2  0.65
  Metal3  0.50
  Metal4  0.15
  Metal5  0.15
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
set sram_power_pins     {VDD! VDDARRAY!}
set sram_ground_pins    {VSS!}
set sram_clock_pin      A_CLK
set sram_read_pins      A_DOUT*

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Each flop and its scan twin share the pins that the twin keeps, and the twin
# adds SCD and SCE.
set scan_twins {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_data_pin       SCD
set scan_enable_pin     SCE
set scan_output_pin     Q
set scan_clock_pin      CLK
set scan_control_ports  {scan_en test_mode}
