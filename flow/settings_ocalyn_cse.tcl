# ==============================================================================
# settings_ocalyn_cse.tcl : layout settings of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is as high as four partitions, three channels and the south and
# north margins. Its width was frozen with the RTL as the partitions' column
# and a strip of 510.32 um for the top's own logic, and a netlist that needs
# more than the utilization below of that strip fails at the floorplan. The
# channel estimate of the equalizer took the top from 56% to 67.5% of the
# strip, which routed without a short gcell edge at 77.8% after repair. The
# partitions' height of 150 rows gives the die an aspect near 1.2, and every
# margin is 30.24 um. The core reaches to 16 sites (7.68 um)
# of the west edge, so that the DFE port buffers have rows between the pins
# and the partitions.
#
# The top's logic is at least 510 um wide, which leaves a column of 83 um
# between the partitions and the tone memories. Every wire between the
# memories' bands or u_chan3 and the logic to the south passes the stack
# there, in the margin east of it or on Metal4 over the memories, about 460
# at the stack's south edge. At its width by area, 477 um, global routing
# after repair failed in one run of three, with 468 wires there against 316
# tracks that the layer adjustments leave.
set partition_height    567.00
set channel_rows        2
set margin_rows         8
set margin_sites        63
set die_height          [expr {4 * $partition_height + (3 * $channel_rows + 2 * $margin_rows) * $row_height}]
set die_width           2936.64
set utilization         0.70
set core_margin         [list 16 $margin_rows $margin_sites $margin_rows]
set partition_master    cse_channel
set partition_x         [expr {$margin_sites * $site_width}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The partitions stack on the west edge, south to north. Every partition
# pin faces the strip or the west edge, so no wire crosses a channel, and
# two rows (7.56 um) keep the partitions apart.
set partition_pitch     [expr {$partition_height + $channel_rows * $row_height}]
set macro_places {}
foreach channel {0 1 2 3} {
  lappend macro_places u_chan$channel R0 $partition_x [expr {$margin_rows * $row_height + $channel * $partition_pitch}]
}

# The tone memories stack against the east edge at the north end, south to
# north B0 B1 A0 A1 (g_macro 2 3 0 1), each given with its orientation and
# the space above it. The two banks of a pair face one band of logic, where
# their addresses and read registers sit, and the pairs meet back to back.
# A memory closes Metal1 to Metal3 to the top's wires and leaves a third of
# Metal4, so the stack stands at the end of the strip, where no logic lies
# beyond it.
set sram_height         118.78
set tone_memories {
  *u_tone_mem*g_macro*2*u_sram*   MX  60.48
  *u_tone_mem*g_macro*3*u_sram*   R0   3.78
  *u_tone_mem*g_macro*0*u_sram*   MX  60.48
  *u_tone_mem*g_macro*1*u_sram*   R0   0.00
}
set y [expr {$die_height - $margin_rows * $row_height}]
foreach {pattern orientation space} $tone_memories {
  set y [expr {$y - $sram_height - $space}]
}
foreach {pattern orientation space} $tone_memories {
  lappend macro_places $pattern $orientation east [format %.2f $y]
  set y [expr {$y + $sram_height + $space}]
}
set macro_halo          10.0

# Channels between partitions hold no cells, and the rows west of the
# partitions only the buffers of these ports.
set routing_channels    {u_chan0 u_chan1 u_chan2 u_chan3}
set port_buffer_ports   dfe*

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The DFE ports sit at the height of their partition's own pins, so that each
# stream runs straight across the margin. Spans on the south edge count back
# from its east end, so that they stay under the top's logic.
set pin_groups {
  east   Metal3  1460  1720  {rpt_tvalid rpt_tready rpt_tdata}
  south  Metal2  -490  -320  {scan_in scan_out scan_en test_mode}
  south  Metal2  -300  -260  {rst_n clk}
  south  Metal2  -240   -40  {ring_rst_n ring_clk ring_in_frame ring_in_data ring_out_frame ring_out_data}
}
set pin_length          1.00
set feedthrough_pins {
  dfe0_  u_chan0  dfe_  west  Metal3
  dfe1_  u_chan1  dfe_  west  Metal3
  dfe2_  u_chan2  dfe_  west  Metal3
  dfe3_  u_chan3  dfe_  west  Metal3
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# TopMetal2 lines stay 5 um or narrower, and 5 um apart, so that TM2.bR holds
# for every pair however long they run side by side.
set grid_pins           TopMetal2
set rail_width          0.44
set tm1_width           2.20
set tm1_pitch           75.60
set tm1_offset          13.60
set tm2_width           4.00
set tm2_pitch           50.40
set tm2_offset          10.00
set sram_strap_width    2.00
set sram_strap_pitch    20.00
set sram_strap_offset   5.00

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The top's segment of chain K runs from scan_in[K] on the south edge to
# u_chan0's scan_in[K]. Each chain of the main clock takes a column of the
# strip, runs north along its west half and returns south along its east half.
set scan_clocks         {clk {0 1 2 3 4 5 6} ring_clk 7}
set scan_exit_edge      south
set scan_sink           {pin u_chan0 scan_in}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The report stream's registers stay at the east pins and the ring node's
# input registers at the south pins. The ring leaves from u_chan3.
set port_registers      {rpt_* ring_in_*}
set port_depth          40.0

# rpt_tready reaches the report registers through the output stage's logic
# in 3.35 ns. That logic is kept as the placement stage built it.
set planned_fanouts       {rpt_tready}

# Placement times ideal clocks. The top's tree spans the die's height, so a
# path from a partition's interface registers to the scheduler loses up to
# 0.63 ns to skew and wire once the tree stands (runs record
# layout_global_route_estimate), so placement repairs to more than the
# kit's target.
set place_setup_target    0.65

# Timing-driven placement drew some tone memories' read registers across
# their memory, towards their loads, which left 0.08 pF on the read pin.
# They keep the places beside the pins that the first placement gave them.
set keep_memory_registers 1

# The registers of each partition's outputs (cse_chan_if) stay within this
# distance east of, and above or below, that partition's pins.
set partition_outputs       {pss_* cand_* fetch_valid fetch_data*}
set partition_output_depth  80.0
set place_density       0.70
set worst_paths         20

# Setup repair holds the scan controls low. Free, they would have the main
# clock time test_mode into the partitions' views, which carry its path to
# every reset pin, although test_mode stays constant in every mode.
set setup_scan_controls held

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
# layout_stage_margins and release_1_3_1). The top's placement and
# clock-tree stages time its long wires on the placement estimate, and the
# global-route stage's repairs can lengthen a select's fan-out into a chain
# of buffers, hence their large margins. Repair aims for the targets above
# and the kit's.
set place_setup_margin  1.61
set cts_setup_margin    1.32
set route_setup_margin  0.18
set final_setup_margin  0.07
