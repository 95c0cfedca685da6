.. ===========================================================================
.. release_1_3_1.rst : release run of both levels at commit 9ed39d3
.. ===========================================================================

===============================
 Release Run, release_1_3_1
===============================

1 Run
=====

Release 1.3.1 of Ocalyn-CSE is commit 9ed39d3. It mends two faults at the
interfaces, in the ring node and in the partition's queue, and one in the
flow, which barred the kit's delay cells from hold repair (Ocalyn-CSE Design
Review, Section 8, F1 to F3). Both levels were laid out again from
synthesis. No ECO, patch or metal change was made. The release was built
and signed off from a clean clone of that commit with an empty ``build/``
and an empty ``HOME``, with the folder of locked limits beside the clone
and no build of another run. The commands below ran from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), ``make checks``, ``make rc-report`` and
   ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and the same for
   ``signoff/ocalyn_cse.toml``, side by side, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

The verdicts and times are given below. The machine was shared throughout
with a dry run of continuous integration.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 59 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                9 min 13 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                26 min 11 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 18 min 36 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 11 min 56 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                11 min 17 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                28 min 51 s
``make handoff``                 exit 0, every check PASS, manifest
                                 written
===============================  =====================================  ===========

Every command exited with 0. The verdict lines of ``make signoff`` were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` was written by ``signoff run --record`` at both levels
on a separate build of commit 995298d, whose RTL and flow equal the
release's. The final DEFs of both builds are equal by SHA-256
(``7b81d8db23c6...`` for the partition and ``e6829c4696c1...`` for the
top), and the record check found every figure within its 2%. The
sign-off's own mutants left partition survivors 5 and 12 and top survivors
9, 91 and 110, as in release 1.3. The benches ran in 4.7 s (partition,
ten runs) and 15.1 s (top, twelve runs) of simulation.

Commit b935a11, which follows 9ed39d3, changes only the floorplan check of
continuous integration, which no step above reads (Section 7).

2 Faults and Tests
==================

**Ring node.** The synchronizer ``u_core_held``, which brings the core's
reset state into the ring domain, was cleared by the ring reset to "core
running". With both resets low and ``ring_rst_n`` released first, the node
judged the first frames as if the core ran, and ``ring_cleared`` then
cleared the register file as the synchronizer caught up, over a write that
had been returned as accepted. ``u_ring_running``, the core's view of the
ring reset, was cleared by the core reset in the same way. Neither reset
clears either synchronizer now, since both clocks run through a reset's
minimum length.

**Queue.** ``fetching`` fell when the last read address was issued, while
words 124 to 127 were still in the read pipeline, so a ``fetch_req`` in
those cycles was accepted and a second fetch of 128 words followed. A
request is now judged by whether a fetch was streaming in the cycle in
which it came, from the cycle after the accepted request to the cycle of
word 127.

The tests were written from the Ocalyn-CSE Interface Specification,
Sections 4.5, 7 and 8, apart from the RTL. ``test=resets`` at both levels
sends the first frame at ring edges 3, 4 and 5 after ``ring_rst_n`` rises,
with ``rst_n`` held from the same reset and with the core running, as a
write and as a STATUS read, and reads every register after the frame and
after ``rst_n`` rises. The partition's new run ``test=fetch`` sends a second
one-cycle request at t + 1 to t + 5 and t + 129 to t + 133 and checks the
count, the cycle and the data of every word. On the RTL of release 1.3 they
failed with the lines below, in both simulators, and with the fixes every
check passes.

::

    ERROR ... THRESH_LO write at ring edge 3 after ring_rst_n with rst_n held: returned 1, command 08, expected 0e
    ERROR ... STATUS read at ring edge 3 after ring_rst_n with rst_n held: returned 1, command 88, data 04, expected command 8a and data 04
    ERROR ... node 0 CTRL write at ring edge 3 after ring_rst_n with rst_n held: returned 1, command 08, expected 0e
    ERROR ... node 0 STATUS read at ring edge 3 after ring_rst_n with rst_n held: returned 1, command 88, data 04, expected command 8a and data 04
    ERROR ... second fetch_req at t0+129: 256 words streamed, expected 128
    ERROR ... second fetch_req at t0+129: fetch_valid out of place in 128 cycles, first at t0+134
    (the same for t0+130, t0+131 and t0+132)

Only ring edge 3 failed. By edge 4 the synchronizer had caught up, and a
STATUS read's data byte, which comes two ring cycles after its command,
already showed bit 2 set while the command byte came back without RST.

The RTL of both levels was then read for other synchronizers or handshakes
that one domain's reset clears, and for other streams whose busy flag falls
before the last word has left, with small benches of the reading's own. It
found none of either kind, and three small faults of other kinds, which
stay open (Design Review, F4 to F6).

3 Delay Cells in Hold Repair
============================

The kit view bars the delay cells from synthesis and optimization and keeps
them for hold, but every stage set the whole barred list and none lifted it,
so every hold repair padded with ``sg13g2_buf_2``. Each hold repair now
frees the delay cells for its own length. On the same RTL the cells that
hold repair added are given below, counted in the final DEFs by their
names.

===========  ===============  ======================  ==================
Level        Release 1.3      Release 1.3.1           Delay cells in all
===========  ===============  ======================  ==================
cse_channel  429, all buf_2   110, 78 delay cells     124
ocalyn_cse   740, all buf_2   499, 200 delay cells    266
===========  ===============  ======================  ==================

Hold repair also resized some input and repair buffers into delay cells,
which the last column counts. Cell area fell by 4,607 µm² in the partition
and 10,272 µm² at the top.

4 Stage Margins Set Again
=========================

The first ``make rc-report`` on these layouts failed three stage margins of
release 1.2.2, with no endpoint failing at sign-off.

::

    cse_channel place   0.44  66  0.716 ... 0 FAIL  u_dfe_port.pin_i[0]$_DFF_PP0_/D
    ocalyn_cse  place   0.83 121  1.553 ... 0 FAIL  u_fft.bottom_imag[8]$_DFF_P_/D
    ocalyn_cse  cts     0.62 121  1.267 ... 0 FAIL  u_fft.bottom_imag[8]$_DFF_P_/D

In the partition, hold repair behind the clock tree turned the DFE pins'
input buffers into delay cells of some 0.64 ns (``input421`` on
``dfe_i[0]``), which placement, on ideal clocks, could not foresee. The path keeps +0.448
ns at sign-off. At the top the path from ``u_tone_mem.return_pair[1]``, the
bank select of the memory read data, runs through 15 buffers in a row,
each driving the next and up to seven loads of the select's fan-out, which
the global-route stages' repairs built, and keeps +0.307 ns at sign-off. It holds no delay cell.

The margins are taken again as the largest excess over the layouts of this
flow that passed sign-off, plus 0.05 ns, keeping a margin of release 1.2.2
where it was larger. A layout of release 1.3's RTL through the same flow
(run flow_1_3_1_on_rtl_1_3) passed the partition's sign-off and set its
clock-tree margin. Its top missed sign-off, by 0.046 ns of setup on the
transform's butterfly sum, with 0.21 ns of clock skew against it, and at the
slew limit of ``u_tone_mem.g_macro[0]``'s A_ADDR[0], 1.111 ns against
0.595 ns, which a delay cell drove. It set none of the top's margins and was
judged against them.

==============  ==========  ==========  ===========  ==========  ==========  ===========
Stage           Partition   Partition   Partition    Top         Top         Top
                1.3.1       1.3 RTL     margin       1.3.1       1.3 RTL     margin
==============  ==========  ==========  ===========  ==========  ==========  ===========
Placement       0.716       0.681       0.77         1.553       1.324       1.61
Clock tree      0.083       0.266       0.32         1.267       1.295       1.32
Global route    0.095       0.015       0.15         0.018       0.104       0.18
Detailed route  0.014       0.005       0.07         0.009       0.004       0.07
==============  ==========  ==========  ===========  ==========  ==========  ===========

No endpoint that met a margin failed at sign-off on either layout. The top
of release 1.3's RTL stayed within every margin that the release layout
set, by 0.025 ns after the tree. The margins follow this design's layouts,
and the flow was not shown to close another design.

5 Correlation
=============

The delay correlation fell from 500 of 500 paths within 5% at both levels to
499 in the partition and 488 at the top. The partition's path out is
``u_dfe_port.gain_q[2]`` to ``dfe_gain[2]``, 6.6% fast on the global
routes. The top's worst, ``u_fft.bottom_imag[0]`` to ``u_fft.ii[18]``, is
8.1% slow, through ``rebuffer5572``, which drives 255 fF of wire to the
transform's multiplier, and holds no delay cell. The other paths out were
not read one by one. Both stand in ``signoff/pending`` with the capacitance
rows, 60.3% and 51.5% of the nets within 10%.

6 Against Release 1.3
=====================

The figures of both releases are given below, each from its release run.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.3              1.3.1            1.3              1.3.1
=================================  ===============  ===============  ===============  ===============
Placed cells                       47,040           46,566           42,288           41,273
Setup slack, sign-off              +0.397 ns        +0.297 ns        +0.217 ns        +0.193 ns
Hold slack, sign-off               +0.067 ns        +0.078 ns        +0.064 ns        +0.037 ns
Power, typical                     60.7 mW          59.5 mW          303.2 mW         298.2 mW
Static IR drop                     0.127%           0.107%           0.170%           0.168%
Capacitance within 10%             56.8%            60.3%            52.1%            51.5%
Delay within 5%                    500              499              500              488
=================================  ===============  ===============  ===============  ===============

Flat timing of both netlists on their extracted wires (``make checks``)
gives the figures below, against +0.157 and +0.046 ns in release 1.3.

::

    mode   corner           wires                clocks      setup WNS setup TNS  hold WNS  hold TNS
    func   slow_1p08V_125C  extracted            propagated      0.130     0.000     0.178     0.000
    func   fast_1p32V_m40C  extracted            propagated      1.370     0.000     0.036     0.000
    flat-timing: PASS

``make handoff`` passed every check and wrote its manifest. The top's
timing model lies within -0.180 to +0.006 ns of flat timing at every port
and corner, within the bound of -0.36 to +0.02 ns, so the row of release
1.3, where one port of that layout was 0.1 ps over the bound, left
``signoff/pending``.

7 Continuous Integration
========================

A dry run of ``bash .ci/run`` on a clean clone of 9ed39d3 with an empty
``HOME`` failed in the floorplan check, which traced the partition's scan
chains through buffers and inverters only::

    FAIL  cse_channel  scan chain 5 reaches its sink: 0 scan loads on net u_dfe_port.take_sample_q\[9\] after 331 flops
    FAIL  cse_channel  every scan flop on a chain: 4457 of 4790

Placement's hold repair had put ``hold10543``, a ``sg13g2_dlygate4sd3_1``,
on the shift path behind that flop's inverted output. Commit b935a11 traces
the chain through the kit's delay cells as well, and every chain of both
levels then reaches its sink on the same placed layouts. A dry run of
``bash .ci/run`` on a clean clone of b935a11 with an empty ``HOME`` then
passed in 28 minutes (1,666 s), with the machine otherwise idle.

8 Not Checked
=============

No mutant was drawn on the changed lines beyond taking each fix back,
which the new tests catch. The reading for other faults covered the RTL and
the Interface Specification, not the documents' examples. The search at
9 kHz of residual offset was not measured (Design Review, W3). The held-out
layout's top was not mended, so the flow with delay cells has closed this
design alone.
