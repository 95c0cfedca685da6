.. ===========================================================================
.. layout_slew_and_scan_repair.rst : slew margin and scan controls in repair
.. ===========================================================================

=========================================
Slew margin and scan controls in repair
=========================================

Two misses remained after the first routed runs (runs record *First routed layouts of both levels*),
both on the netlist with the ring node's synchronous clears.

Once the partition's shift constraints gave its resets 4 ns of the 6 ns
bound, sign-off of the partition missed the recovery of shift operation::

    fail recovery/shift/slow_1p08V_125C: -1.0674 ns (at least 0), rst_n to g_lane[3].u_lane.replica[35]$_DFF_PP0_/RESET_B; 1710 of 4763 endpoints miss, by 514.9 ns in all

With the scan controls held low, as every setup repair had them, the reset
bypass is cut and the tree from rst_n to the 4,963 reset pins was never
timed. The partition now repairs setup with the controls free, so that the
bypass path is built like any other. The top keeps them held: free, the main
clock also times test_mode into the partitions' views, which carry its path
to every reset pin. That miss stayed (-0.58 ns after the tree, -0.12 ns at
the end, into u_chan3/test_mode), and the functional paths ended at only
+0.033 ns.

The top's worst paths, from rpt_tready to the report registers, moved
between -0.49 and +0.20 ns with each new placement, and the repair on
extracted wires could not always mend them. In the worst case a weak gate
drove a long wire with a slew of 1.58 ns::

    Fanout      Cap     Slew    Delay     Time   Description
         1    0.079    1.583    1.317    7.574 ^ remap10376/Y (sg13g2_a221oi_1)
         1    0.005    0.358    0.456    8.030 v _19484_/Y (sg13g2_nand4_1)

The kit allows 2.5 ns of slew, and global routing foretold this wire at
less than half its extracted capacitance, so no repair saw a fault there.
Every design repair now keeps a margin of 60% of the slew limit (1.0 ns), in
placement, behind the tree, on global routes and in the repair on extracted
wires. On the same netlists the top then met the functional paths at
detailed routing, without the final repair.

The results are given below (slack in ns at slow_1p08V_125C; the partition's
recovery is sign-off's, in shift operation).

========================  ==========  ==========  ==========  ==========
Run                       Partition   Partition   Top         Top
                          setup       shift       route       final
                                      recovery
========================  ==========  ==========  ==========  ==========
Before                    +0.242      -1.067      -0.107      +0.196
Scan controls free        +0.318      not run     +0.036      +0.033
at both levels
Free in the partition,    +0.318      not run     -0.306      -0.282
held at the top
Free in the partition,    +0.314      +2.324      +0.228      +0.228
slew margin of 60%
========================  ==========  ==========  ==========  ==========

Sign-off of the last run passed placement, grid, macros, antenna, routing,
every timing check, DRC and LVS at both levels, with +0.369 ns of setup and
+0.097 ns of hold in the partition, and +0.194 ns of setup and +0.087 ns of
hold at the top. The decks ran without the kit's extra rules (5 minutes a
level), and the top's took the partition as a black box, on the strength of
the partition's own passing run. The partition's cells grew by 0.2%. The functional
constraints still bound the resets to 6 ns in the flow's sessions, so the
4 ns of shift operation is met here with room but not aimed at.
