# ==============================================================================
# settings_cse_channel.tcl : layout settings of the channel partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The height of 150 rows is chosen at the top, where it gives the die its
# aspect. The outline was frozen with the RTL at the width that gave 62%
# utilization, and a netlist that needs more than that fails at the floorplan.
# The core keeps sites to the west and east edges and rows to the south and
# north edges, in that order.
set die_height          567.00
set die_width           2355.84
set utilization         0.62
set core_margin         {9 1 9 1}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Instance pattern, orientation, then x and y of the lower left corner: a
# number, or a core edge that the macro lies against. Both memories lie against
# the north edge in R0, so their pins face south into the logic.
set macro_places {
  *u_history*    R0    west    north
  *u_queue*      R0    east    north
}
set macro_halo          10.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Edge, layer, span along the edge in microns, then the ports, spread evenly
# over the span in the order given (south to north, west to east). A negative
# span counts back from the far end of the edge.
set pin_groups {
  west  Metal3  170  250  {dfe_gain dfe_valid dfe_i dfe_q}
  east  Metal3   15   60  {scan_in scan_out scan_en test_mode}
  east  Metal3   70  112  {ring_rst_n ring_in_frame ring_in_data ring_out_frame ring_out_data ring_clk}
  east  Metal3  120  132  {rst_n clk}
  east  Metal3  142  262  {pss_valid pss_data}
  east  Metal3  272  330  {cand_valid cand_data cand_release fetch_req}
  east  Metal3  336  390  {fetch_valid fetch_data}
}
set pin_length          1.00

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set grid_pins           TopMetal1
set rail_width          0.44
set tm1_width           2.20
set tm1_pitch           75.60
set tm1_offset          13.60
set sram_strap_width    2.00
set sram_strap_pitch    20.00
set sram_strap_offset   5.00

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains start and end on the east edge, where the scan pins are. Each chain
# of the main clock takes a band of rows, runs west along its lower half and
# returns east along its upper half.
set scan_clocks         {clk {0 1 2 3 4 5 6} ring_clk 7}
set scan_exit_edge      east
set scan_sink           {port scan_out}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The DFE has about 2 ns from its pins to the capture registers, which stay at
# the west edge.
set port_registers      {dfe_*}
set port_depth          40.0
set planned_fanouts     {}
set keep_memory_registers 0
set place_density       0.70
set worst_paths         20

# Setup repair runs with the scan controls free, so that the reset bypass of
# shift operation, which reaches every register, is built to its bound too.
set setup_scan_controls free

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. Hold into the kit's
# memories needs a margin of 0.1 ns.
set clock_cluster_size  8
set clock_max_skew      0.15
set hold_margin         0.10

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------
# An endpoint that passes a stage with the stage's margin must not fail at
# sign-off. Each margin is the largest excess of stage slack over sign-off
# slack measured at this level, plus 0.05 ns (runs records
# layout_stage_margins and release_1_3_1). Hold repair after placement turns
# the DFE pins' input buffers into delay cells, which the placement and
# clock-tree margins carry. Repair aims for the kit's targets instead.
set place_setup_margin  0.77
set cts_setup_margin    0.32
set route_setup_margin  0.15
set final_setup_margin  0.07
