.. ===========================================================================
.. layout_first_route.rst : both levels through routing to GDS
.. ===========================================================================

=========================================
First routed layouts of both levels
=========================================

Both levels were taken from placement through the clock trees, global
routing with repair and antenna diodes, detailed routing, repair on
extracted wires where needed, fill and the GDS, and the partition's views
were written from its final database, one corner a session. From the
clock tree on, each stage times slow_1p08V_125C and fast_1p32V_m40C
together, repairs setup at the slow corner with the scan controls held low
and hold at both corners with them free. The whole flow of both levels takes
about three minutes on 8 threads.

Four faults of the first runs set the flow as it stands.

The stages after the clock tree read the constraints without the flag that
propagates the clocks, so that global routing, routing and the final report
timed ideal clocks. Each of them now sets it before the constraints are read.

The top's diodes at the partitions' west pins were created in the rows of
the DFE port buffers' fence, to which they did not belong, and legalizing
moved them up to 2.4 mm away. The DFE gain outputs then missed by up to
1.84 ns::

    Fanout      Cap     Slew    Delay     Time   Description
         2    0.706    2.243    3.606    2.167 ^ u_chan2/dfe_gain[2] (cse_channel)
         2    0.360    0.284    1.226    3.393 ^ rebuffer11438/X (sg13g2_buf_8)

A diode now joins the fence in whose rows it is created.

The buffer and net that join each memory's clock pin to the tree took the
memory's own name. Sign-off then found no parasitics on those two nets in
the partition::

    fail slow_1p08V_125C: 2 of 45455 loaded nets have no or partial parasitics (unrouted or open?): u_history.u_sram.u_macro_clock, u_queue.u_sram.u_macro_clock

They are now memory_clock_buffer_N and memory_clock_N, and the check passes.

The top's worst path runs from rpt_tready to the report registers. Sign-off
found it 7 ps short on the first routed top, where the flow's own figures
showed +0.082 ns, for two reasons. The figures had read the constraints
again after the extracted parasitics, and a load set after parasitics is
timed wrongly until they are read once more. The scan controls are now held
by case analysis alone, and the same path then read -0.028 ns. And global
routing foretells long Metal5 wires with far too little capacitance: on
this path a wire of 372 um had 0.035 pF at global route and 0.085 pF
extracted::

    global route    1    0.035    0.126    0.255    7.320 ^ rebuffer5609/X (sg13g2_buf_2)
    extracted       1    0.085    0.276    0.369    7.026 ^ rebuffer5609/X (sg13g2_buf_2)

The final stage therefore repairs on the extracted wires whenever the worst
slack there is under 0.10 ns, and routes again only the nets that the
repair touched (13 cells resized and 224 hold buffers, rerouted clean in
6 s, when forced with a margin of 0.30 ns).

The figures of both levels are given below (slack in ns, setup at the slow
corner, hold at each corner; congested gcells are those over the adjusted
capacity, all of which kept free tracks).

==============  ======  ======  ======  ======  =========  =====  ======  =======  ====
Level, stage    Setup   Setup   Hold    Hold    Congested  DRC    Cells   Cell     Time
                WNS     TNS     fast    slow    gcells                    area     (s)
                                                                          (um2)
==============  ======  ======  ======  ======  =========  =====  ======  =======  ====
cse_channel
 place          +0.352  0       --      --      0          --     43,764  742,171  10
 cts            +0.261  0       +0.100  +0.261  --         --     45,563  760,970  10
 global_route   +0.326  0       +0.100  +0.245  19         --     45,670  762,204  6
 route          +0.291  0       +0.085  +0.214  --         0      45,670  762,204  7
 final          +0.291  0       +0.085  +0.214  --         0      45,670  762,204  5
ocalyn_cse
 place          +0.358  0       --      --      0          --     27,063  498,173  7
 cts            +0.279  0       +0.100  +0.175  --         --     28,131  511,757  6
 global_route   +0.250  0       +0.100  +0.321  488        --     29,404  520,305  29
 route          +0.177  0       +0.115  +0.340  --         0      29,404  520,305  5
 final          +0.177  0       +0.115  +0.340  --         0      29,404  520,305  3
==============  ======  ======  ======  ======  =========  =====  ======  =======  ====

No antenna violation was left at either level. On the top's GDS, a stricter
copy of the kit's antenna deck, in which only a diode on the net itself
protects a gate, found nothing either (18 minutes). The partition is 2,345.28 x
567 um (1.330 mm2, 65.9% placed), the top 2,926.08 x 2,351.16 um (6.880 mm2,
61.4% of its own logic). No TopMetal2 shape is wider than 5 um, so TM2.bR
has no pair to judge.

The partition's clock pins at the top are reached at 0.70 ns, and its view
gives 1.34 to 1.44 ns of insertion behind them, so its registers see about
the top's mean arrival of 2.04 ns.

Sign-off was run on both final layouts without the function, logic, power
and project checks. The results are given below.

============  ==================================================  ===========  ==========
Level         Checks passed                                       Setup (ns)   Hold (ns)
============  ==================================================  ===========  ==========
cse_channel   placement, grid, macros, antenna, routing, every    +0.337       +0.088
              timing check, DRC (24 minutes), LVS
ocalyn_cse    placement, grid, macros, antenna, routing, every    +0.156       +0.097
              timing check
============  ==================================================  ===========  ==========

DRC and LVS of the top ran on its merged GDS too. LVS passed 11 of its 12
items. The twelfth asks for a passing run of the partition under
build/signoff, and the partition's run above had been written elsewhere.
DRC passed every rule but one, in 102 minutes::

    fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2357.89, 2231.96) in ocalyn_cse ...

Every one of these markers lies inside one of the eight memories within the
partitions, on pin shapes of the kit's own memory layout (cell
RM_IHPSG13_1P_BLDRV), 1 or 4 nm off the grid. Sign-off treats the kit's
memory as a black box where the checked layout places it, and a partition
as one only where it finds the partition's own passing run, which was not
the case here. With that run found, the top's DRC and LVS passed
(runs record *Slew margin and scan controls in repair*).

Not run here: power and IR drop, which need the bench's workload, the check
of levels, and flat timing across the levels.

A later netlist, with the ring node's synchronous clears (partition 40,589
cells, top 21,724), was taken through the same flow. The partition grew to
2,355.84 um and the die to 2,936.64 x 2,351.16 um (6.905 mm2). The top's
route then read -0.107 ns on the rpt_tready paths, and the repair on
extracted wires brought it to +0.196 ns with 10 cells resized, 623 buffers
and 422 hold buffers, rerouted clean. The partition ended at +0.242 ns of
setup and +0.078 ns of hold at the fast corner.
