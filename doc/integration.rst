.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==================================
Ocalyn-CSE Integration Notes
==================================

1 Block
=======

Ocalyn-CSE is delivered as one hard block, ``ocalyn_cse``, that contains four
hardened ``cse_channel`` partitions, twelve SRAMs and the top's own logic.
Its west edge is turned toward the digital front end (DFE), and it reports to
the scanner's processor over AXI4-Stream from its east edge. The outline was
fixed at RTL freeze and is given below as the sign-off of the release run
of release 1.2 at commit 80cadfc (run release_1_2) measured it. Release
1.3.2 (commit 8d9129d, run release_1_3_2) keeps the outlines, and the cell
counts, timing, clock, power and drop figures in these notes come from its
release run.

===================  ================================  ==================
Item                 Value                             Run
===================  ================================  ==================
Block outline        2,936.64 x 2,351.16 µm,           release_1_2
                     6.905 mm², aspect ratio 1.25
Partition outline    2,355.84 x 567.00 µm, four        release_1_2
                     stacked on the west edge
Placed cells         39,683 in the top, 46,565 in      release_1_3_2
                     each partition
===================  ================================  ==================

The block uses every routing layer up to TopMetal2 inside its outline, so no
chip wiring may cross it.

The hand-off views are listed below, with the level and the corners of each.
``make handoff`` writes them from the final layouts of both levels into
``build/handoff`` (the make variable ``HANDOFF`` names another folder),
checks each kind of view, and only then lists them in ``manifest.txt`` with
their level, corner, mode and the commit they were built from. The SPEF
comes from the same extraction as sign-off, and the SDC is plain: every
value is resolved, and each port budget names the register nearest the mean
clock arrival as its reference. The views and every timing figure in these
notes use the kit's own standard-cell Liberty (revision 0.1.4), whose input
pin capacitances are ranges. An older copy with one capacitance a pin
(revision 0.1.3) gives the top about 0.06 ns more setup slack, so a chip
flow should read the same revision.

===========  ============================  ==================================
View         Level                         Contents
===========  ============================  ==================================
GDS          block, partition              merged layout with every SRAM
LEF          block, partition              pins, supply pins, obstructions
Liberty      block, partition              slow, typical and fast corners,
                                           functional mode
Netlist      block, partition              final Verilog, and a copy with
                                           supply pins for LVS
SPEF         block, partition              each corner
SDC          block, partition              functional and scan shift mode
===========  ============================  ==================================

The timing models' arcs count from the clock pins and already hold the
block's 5% derates, so the block instance must not be derated again. A
model's port slack lies within 0.36 ns below and 0.02 ns above that of flat
timing of both netlists at every corner, for the reasons given in the
Ocalyn-CSE Design Specification, Section 11. The models cannot hold the
bound on ``rst_n`` and ``ring_rst_n``, which ignores clock latency, so a
chip flow keeps that bound from the SDC.

2 Pins
======

The pins lie on three edges, as listed below. The DFE pins of channel C lie
beside partition ``u_chanC``, from channel 0 at the south to channel 3 at
the north, so each DFE stream should be wired straight across to its own
group. Positions are given in µm along the edge, from the south end of the
west and east edges and from the west end of the south edge, as in the
routed layout.

===========  ===================================================  =====  ==============
Edge         Pins                                                 Count  Position (µm)
===========  ===================================================  =====  ==============
West         ``dfe0_``                                            23     202 to 278
West         ``dfe1_``                                            23     777 to 853
West         ``dfe2_``                                            23     1,351 to 1,428
West         ``dfe3_``                                            23     1,926 to 2,002
East         ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tready``        66     1,462 to 1,718
South        ``scan_``, ``test_mode``                             18     2,451 to 2,612
South        ``clk``, ``rst_n``                                   2      2,647 to 2,667
South        ``ring_clk``, ``ring_rst_n``, ``ring_``              20     2,701 to 2,892
North        none                                                 0
===========  ===================================================  =====  ==============

The south pins are grouped at the east end of the edge, below the top strip.
The west pins are at the heights of the partitions' own DFE pins.

The port budgets, and the drive and load that they assume, are given in the
Ocalyn-CSE Design Specification, Section 12. Every budget is counted from
the mean clock arrival at the block's registers (Section 4), which the
Liberty view includes.

3 Power
=======

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS. Its
grid is described below, from the supply pins down.

=============  ===============================  =========  ========  ===============
Layer          Use                              Width      Pitch     Direction
=============  ===============================  =========  ========  ===============
TopMetal2      supply pins of the block, VDD    4.0 µm     50.4 µm   east to west,
               and VSS alternating every                             whole die
               25.2 µm
TopMetal1      partition supply pins, and the   2.2 µm     75.6 µm   north to south
               top strip's grid
Metal5         straps over each SRAM            2.0 µm     20.0 µm   across the
                                                                     SRAM's pins
Metal1         cell rails                       0.44 µm    one row   east to west
=============  ===============================  =========  ========  ===============

The supply pins are the TopMetal2 straps, which run the whole width of the
die, 135 pin shapes of VDD and 138 of VSS in the block's DEF. The chip grid joins them at the west
and east edges of the block or from above. A chip strap on TopMetal2 that
runs beside them keeps the kit's TM2.bR spacing, given in the Ocalyn-CSE
Design Specification, Section 8. The block's straps are 4.0 µm wide, so the
rule does not apply between them.

The specification's limit of 3% static IR drop per rail is shared as 2.0% in
a partition and 1.0% at the top. The drops measured by sign-off, from the
block's supply pins to every cell with ideal supplies at the pins, are given
below. Together they use 0.27% of the rail, so the chip grid may drop up to
2.73% (32 mV) between its supply and the block's pins while every cell stays
within 3%.

===================  ================  =======  ==========================
Figure               Value             Limit    Run
===================  ================  =======  ==========================
Drop in a partition  0.107% (1.3 mV)   2.0%     release_1_3_2, sign-off
Drop at the top      0.161% (1.9 mV)   1.0%     release_1_3_2, sign-off
Both levels          0.268% (3.2 mV)   3%
Power, typical       296.3 mW          none     release_1_3_2, sign-off,
                                                its own workload
===================  ================  =======  ==========================

4 Clocks
========

``clk`` and ``ring_clk`` are independent and may have any phase relation. In
scan shift mode both clocks run at 25 MHz. ``scan_en`` and ``test_mode`` must
be held low in functional mode.

Each clock has a tree of its own inside the block. The insertion delay from
the clock pin to the registers is given below as the mean arrival at the
registers on the block's ports, from the top's sign-off, with the range of
the means of the port and boundary register groups in flat timing of both
netlists, both in the release run of release 1.3.2 (run release_1_3_2). The
typical corner is timed by sign-off only.

=========  ===============  ============  ==================
Clock      Corner           Mean arrival  Register groups
=========  ===============  ============  ==================
``clk``    slow_1p08V_125C  2.485 ns      2.440 to 2.517 ns
``clk``    typ_1p20V_25C    1.551 ns
``clk``    fast_1p32V_m40C  1.024 ns      1.010 to 1.032 ns
ring_clk   slow_1p08V_125C  1.320 ns      1.305 to 1.334 ns
ring_clk   typ_1p20V_25C    0.828 ns
ring_clk   fast_1p32V_m40C  0.554 ns      0.549 to 0.558 ns
=========  ===============  ============  ==================

At the slow corner the top's sign-off, which times the partitions through
their views, puts the registers on the block's ports within 0.066 ns of the
mean arrival, and the clock report gives a mean ``clk`` arrival of 2.629 ns
over all of the top's registers with a skew of 0.144 ns (0.105 ns between
the 1st and 99th percentiles). The port budgets count from the mean arrival,
not from the clock pin. The chip's clock tree should therefore deliver
``clk`` to the DFE and to the report receiver one mean insertion delay after
it reaches the block's ``clk`` pin. A clock that reaches the DFE or the
receiver later than that takes the difference from the external budget of
4.2 ns or 2.9 ns, and one that reaches it earlier takes it from the hold
margin.

5 Resets
========

Each domain has its own reset, asserted asynchronously and released through
a synchronizer in its own domain. The rules that the chip must keep are
given below. The outcome of each reset and the first cycle in which each
port accepts a transfer are given in the Ocalyn-CSE Interface Specification,
Section 8.

======================  =====================================================
Rule                    Value
======================  =====================================================
Minimum length          4 ``ring_clk`` cycles (100 ns at 40 MHz) for each
                        reset, longer in proportion with a slower ring clock
Order                   free; either reset may be asserted alone at any time
Clocks during a reset   a reset of one domain clears the state that it
                        shares with the other domain on the other domain's
                        clock, which must run for the minimum length; ``clk``
                        may be stopped while ``rst_n`` is held
Release                 ``dfeC_valid`` is accepted from the third rising
                        ``clk`` edge after ``rst_n`` rises, and a ring frame
                        from the third rising ``ring_clk`` edge after
                        ``ring_rst_n`` rises
Test mode               with ``test_mode`` high the synchronizers are
                        bypassed and each domain leaves reset when its pin
                        rises; the tester holds both resets inactive while
                        it shifts
Timing at the pins      asynchronous; inside the block each reset reaches the
                        flip-flops that it drives within 6.0 ns of the pin
======================  =====================================================

6 DFE Interface
===============

The DFE's ports are unregistered and its data is valid for one cycle. The
4.2 ns of external delay in the block's budget, counted from the mean clock
arrival, must therefore cover the DFE's own logic and the whole wire from the
DFE to the west pins, and the same holds for the gain word on its way back.
Inside the block, 2.05 ns remain from a DFE pin to its capture register.

Successive ``dfeC_valid`` strobes of one channel must be at least 32 cycles
apart, which they are at 3.84 Msps (40 or 41 cycles). The correlator needs 32
cycles a sample, and a sample that arrives sooner waits for it. Its PSS
report then leaves later by its wait, and the 52-cycle limit on PSS reports
no longer holds for it.

7 Configuration Ring
====================

The ring master sits outside the block, between ``ring_out_data`` and
``ring_in_data``. Node 0 is the top and nodes 1 to 4 are ``u_chan0`` to
``u_chan3``. Frames and registers are given in the Ocalyn-CSE Interface
Specification, Section 7. Every frame returns on ``ring_out_data`` after it
has passed all five nodes. A returned write with ACK set and REJ clear was
accepted. One with REJ set changed nothing, and the master repeats it until
it is accepted. A node is configured with the sequence below.

1. Write each configuration register of the node.
2. Write COMMIT.
3. Read STATUS until bit 0 (commit pending) is clear. The core then uses the
   new values.

Status counters are read with a snapshot.

1. Write SNAP.
2. Read STATUS until bit 1 (snapshot pending) is clear.
3. Read registers 0x12 to 0x17, which now hold one consistent snapshot.

A node rejects every write while a commit or snapshot is pending and while
its register file is in reset, so the master waits for each commit or
snapshot to finish before it writes again. Reads are always accepted, and a
status register read at any time returns the last completed snapshot. A
frame that returns with ACK clear was not served by any node, which points to
a wrong hop count. A frame that does not return was lost to a ring reset and
must be sent again. While the RST bit of a returned frame is set, the
target's core is in reset and its writes are rejected, from the first frame
after a ring reset on, whichever reset ends first. After any reset the
master writes the configuration again and commits it.

THRESH is kept within the range given in the Ocalyn-CSE Design
Specification, Section 2.3, because lower values can detect a strong cell a
second time on its cyclic prefix. SECTOR_RATIO is kept at its reset value of
5, for the reasons given in the same section.

Release 1.3 changes the partition's registers as listed below. Software
written for release 1.2.2 runs unchanged, and gets the new resets unless it
writes THRESH itself.

==============  ==========================================================
Register        Change in release 1.3
==============  ==========================================================
THRESH          reset 0x0200, the usage floor, in place of 0x0400, at which
                a site of three equal sectors through two paths was never
                detected
SECTOR_RATIO    new at address 0x08, bits [3:0], reset 5, copied by
                COMMIT with registers 0x00 to 0x07; 0 turns the sector test
                off and gives the detection of release 1.2.2
==============  ==========================================================

8 Report Stream
===============

The report stream is an AXI4-Stream master with 2.9 ns of external delay on
each port, counted from the mean clock arrival. ``rpt_tdata`` and
``rpt_tvalid`` leave from registers. ``rpt_tready`` is not registered,
because it drives the load enables of the output stage in the cycle in which
a beat is taken, and it has 3.35 ns inside the block for that.

The receiver should keep ``rpt_tready`` high. Every PSS beat is then taken at
most 52 cycles after its sample, and the processor can timestamp it on
arrival. The SSS beats follow the PSS beats and have no latency limit.

When the receiver holds ``rpt_tready`` low, the block handles the delayed
reports as follows.

* A PSS report that can no longer be taken in time, and has not yet been
  offered, is discarded. The lost bit of that channel's next PSS beat is set
  and the PSS_LOST counter of the channel counts it.
* A PSS beat that is already on offer stays there until it is taken. If it is
  taken late, a late notice beat follows as the next beat. It gives the
  sample index of the late beat and the cycles from its sample to the beat.
  The processor must correct the timestamp of that report by this age, or
  discard the report.
* SSS reports wait in a queue. When the queue is full the newest is
  dropped, the drop bit of the next SSS beat is set and SSS_DROPS counts it.

Beat formats and the counters are given in the Ocalyn-CSE Interface
Specification, Sections 6 and 7.3. From release 1.3 the sample index of an
SSS beat is that of its own N_ID_2 entry, the candidate's peak plus the
entry's offset, so two entries of one candidate 6 and 9 samples late are
logged at their own samples. Entries that the sector test adds to a
candidate appear only in SSS beats, at the peak's sample, and a PSS beat
lists only the N_ID_2 that passed THRESH at its sample. A weak sector's
SSS beat can carry a wrong PCI through two paths, where the sectors of its
site carry different N_ID_1, or where a second site shares its candidate
window (Ocalyn-CSE Design Specification, Sections 2.3 and 3.3).

9 Fill and Density
==================

The block's layouts carry filler cells in every free site of their rows but
no metal or Activ fill, and timing was signed off without fill. The kit's
density rules are judged over the whole die and in every window of 800 x 800
µm, and the kit's deck places 35 such windows over the block's outline
alone. The deck was run alone on the block's unfilled GDS of run margins_2,
an earlier layout of the same outline, and was not run again on the layouts
of releases 1.0 and 1.1 (runs release_1_0 and release_1_1). Its densities are given below with the
rules that apply.

==========  ========  ============================  =============  ================
Layer       Block     Rules                         Limits         Fill needed
==========  ========  ============================  =============  ================
Activ       35.46%    AFil.g, AFil.g1               35% to 55%     none
                      AFil.g2, AFil.g3 (window)     25% to 65%
GatPoly     20.68%    GFil.g                        at least 15%   none
Metal1      29.35%    M1.j, M1.k                    35% to 60%     global
                      M1Fil.h, M1Fil.k (window)     25% to 75%
Metal2      10.52%    M2.j, M2.k                    35% to 60%     global and in
                      M2Fil.h, M2Fil.k (window)     25% to 75%     every window
Metal3      13.96%    M3.j, M3.k                    35% to 60%     global and in
                      M3Fil.h, M3Fil.k (window)     25% to 75%     every window
Metal4      10.12%    M4.j, M4.k                    35% to 60%     global and in
                      M4Fil.h, M4Fil.k (window)     25% to 75%     every window
Metal5       9.32%    M5.j, M5.k                    35% to 60%     global and in
                      M5Fil.h, M5Fil.k (window)     25% to 75%     every window
TopMetal1    5.72%    TM1.c, TM1.d                  25% to 70%     global
TopMetal2   15.48%    TM2.c, TM2.d                  25% to 70%     global
==========  ========  ============================  =============  ================

The chip's fill must therefore bring Metal2 to Metal5 to at least 25% in
every window over the block, and every metal to its global minimum over the
die. Activ and GatPoly need no fill over the block, although Activ is only
0.46 points above its global minimum. The block asks for no keep-out of its own.
The kit's metal filler keeps 1.5 µm from drawn Metal1 and Metal2 and 2.0 µm
from Metal3 to Metal5, and leaves out any area marked on a no-fill layer
(datatype 23). Neither the block nor the kit's SRAM layouts carry such a
marker. Fill on TopMetal2 between the block's straps keeps the TM2.bR
spacing wherever a fill shape is wider than 5 µm.

Fill adds coupling capacitance to every signal wire, which the sign-off
timing did not include. The block's smallest slack is +0.305 ns for setup at
the slow corner and +0.035 ns for hold at the fast corner, both at the top
(release run at commit 8d9129d). In a partition they are +0.357 ns and
+0.074 ns. Flat timing of both netlists gives +0.304 ns and +0.035 ns.
After fill the block must be
extracted again with its fill and timed at both corners.

10 Test
=======

The block has eight scan chains with full scan, clock gates included. Chains
0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Each chain passes through
the top's logic first and then through ``u_chan0`` to ``u_chan3``. In
``test_mode`` the reset synchronizers are bypassed, so the tester controls
``rst_n`` and ``ring_rst_n`` directly. The BIST ports of the SRAMs are tied
inactive inside the block and cannot be reached from the chip.

11 Open Items
=============

The items below are open at the block level. Each is given with its figure
and the run that measured it.

==============================  ==========================================  ======================
Item                            Figure                                      Run
==============================  ==========================================  ======================
Density                         no fill in the layouts; the block alone     kit's density deck
                                fails M1.j to M5.j, TM1.c, TM2.c and        on the layout of
                                M2Fil.h to M5Fil.h (Section 9)              margins_2
Wrong PCI of a weak sector      3 of 200 sectors at -6 dB through two       reference model runs
                                paths at bin centres; 14 to 55 of some 300  sector_table,
                                searches where a second site shares the     two_sites and
                                candidate window (Design Review, T2, T4);   sector_groups
                                sectors at -6 dB on one path where the
                                sectors of a site carry different N_ID_1
                                (Design Specification, Section 3.3)
Neighbour joining a candidate   a PSS of another N_ID_2 ending 44 samples   bench case dense
                                after a peak reaches 0.37 of the lead and
                                joins (Design Review, T12)
Site between two samples        a site of three equal sectors through two   runs of the design
                                paths half a sample off stays under THRESH  review
                                0x0200 (Design Review, T1, T5)
Wire capacitance estimate       56.8% (partition) and 52.1% (top) of nets   make rc-report in
after global route              of 100 µm or more within 10% of             release_1_3
                                extraction, against 90%
==============================  ==========================================  ======================

The last item concerns the flow's estimates and not the signed-off layout,
whose timing is judged on extracted wires. The delay estimate after global
route (every one of the 500 worst setup paths within 5% at both levels) and
the stage setup margins (no endpoint over its stage's margin at either
level, with the margins set again in release 1.2.2 against sign-off on the
kit's Liberty) hold on the released layouts.
