.. ===========================================================================
.. layout_first_placement.rst : both levels placed at full size
.. ===========================================================================

=========================================
First placement of both levels
=========================================

The synthesized partition (40,257 cells, 4,966 registers, two SRAMs) and top
(21,749 cells with the partitions as blocks, 3,972 registers, four SRAMs) were
taken through floorplan, macros, pins, scan replacement, grid, placement, scan
stitching, timing-driven placement and repair, with 8 threads, in 47 s for
both levels from a clean build folder. Timing is at slow_1p08V_125C with the
functional constraints, 5% derates, 0.2 ns of setup uncertainty, ideal clocks
and wires estimated from placement. The partition's views were written from
this placement, and they time it at the top.

The partition's width follows from its area at 62%, flops counted at their
scan size, in the fixed height of 529.2 um. The top's width follows from the
partitions' column and its own logic at 60%, but not under 580 um (see
runs record *Width of the top's logic strip*), since its height is fixed by the stack of four
partitions.

The figures are given below.

=======================  ======================  ======================
Figure                   cse_channel             ocalyn_cse
=======================  ======================  ======================
Die                      2,513.76 x 529.20 um    3,180.00 x 2,271.78 um
Area                     1.330 mm2               7.224 mm2, aspect 1.40
Utilization, floorplan   62.0%                   51.5% of its own logic
Utilization, placed      64.4%                   55.4% of its own logic
Cells placed             43,835                  27,771
WNS / TNS                +0.321 / 0 ns           -0.163 / -0.208 ns
Worst clk endpoint       +0.32 ns                +0.04 ns
Routing demand           18.8%, no overflow      12.7%, no overflow
Scan chains              7 x 691 on clk,         7 x 555 on clk,
                         129 on ring_clk         85 on ring_clk
=======================  ======================  ======================

The top's worst paths end at the partitions' reset pins::

    u_chan3/rst_n (cse_channel)    0.81    0.98   -0.16 (VIOLATED)
    u_chan2/rst_n (cse_channel)    0.86    0.91   -0.05 (VIOLATED)

The partition's view carries the test-mode path from rst_n through the reset
bypass to every flop's reset (5.0 ns of the 6.0 ns bound inside the
partition), and a view cannot see that test_mode is held low. That leaves
0.8 ns for the top's wire from its south pins to the partitions. The
partition's bound on rst_n and ring_rst_n needs a share for the top, or its
reset tree a shorter build (it is 24 buffers deep).

The top's main clock has its least slack in u_sss_max.magnitude_imag[19] and
the tone memories' read registers (+0.04 to +0.07 ns). In an earlier placement
of the same netlist its worst path ran from the equalizer's register
u_equalizer.lane_x0_before[1], which feeds every lane, through 30 levels of
selection and the adder into g_lane[11].u_lane.real_sum[20] (-0.06 ns). In the
partition the worst paths are the history SRAM's reads into u_history.data_q
(+0.32 ns) and the lanes' products (+0.39 ns).

The die misses two targets. Its 7.22 mm2 exceed the 7 mm2 limit and its aspect
is 1.40 against about 1.2, because the partition needs 2.51 mm rather than the
planned 2.15 mm, and the top's logic 0.58 mm rather than 0.52 mm. Under 7 mm2
the die can be at most 3.08 mm wide, 100 um less than now.

Not checked here: hold, the clock trees, routing and extraction, and sign-off's
early run, which does not read these databases while the kit view's LEFs
differ from the kit's own (via rule viaTop1Array).
