.. ===========================================================================
.. layout_stage_margins.rst : stage margins against sign-off on kit Liberty
.. ===========================================================================

=========================================
 Stage Margins Against Sign-off Set Again
=========================================

1 Finding
=========

Once sign-off read the kit's own standard-cell Liberty (runs record
signoff_kit_liberty), the release 1.2 layouts kept every endpoint that met
a stage's margin passing at sign-off, but four excesses passed their
stage's margin. ``make rc-report`` on those layouts gave::

    cse_channel
    stage         margin   ends  largest     99% all ends  failed  verdict
    place           0.37     66    0.386   0.379    1.287       0  pending
    cts             0.17     66    0.192   0.192    0.593       0  pending
    ocalyn_cse
    cts             0.17    161    0.394   0.363    0.886       0  pending
    route           0.01    161    0.013   0.010    0.057       0  pending

Until this change each margin was also the slack that its stage repairs
to. Raising a margin therefore changes the layout that it is measured on.

2 Repairing to the Measured Excess
==================================

Four layouts were built with the stage repairs raised towards the measured
excess, and each was timed by ``signoff run --only timing`` at both levels
and measured by ``make rc-report``. The runs are listed below.

=================  ===========================================================
Run                Repair targets changed from release 1.2
=================  ===========================================================
target_top_cts     top: 0.45 ns after the clock tree; partition as released
target_partition   partition: 0.44 ns at placement, 0.25 ns after the tree;
                   both levels: 0.03 ns after detailed routing
target_both        both of the above
target_top_all     as target_partition, and at the top 0.83 ns at placement,
                   0.62 ns after the tree, 0.18 ns at global route
=================  ===========================================================

The table below gives each run's sign-off setup slack and the top's largest
excess at each stage (ns, endpoints within 0.5 ns of failing at sign-off).
The release 1.2 layout is the first row.

=================  ========  ========  ======  ======  ======  ======  =======
Run                Channel   Top       Place   Tree    Global  Route   Delay,
                   setup     setup                     route           top
=================  ========  ========  ======  ======  ======  ======  =======
release_1_2        +0.353    +0.117    0.618   0.394   0.057   0.013   500
target_top_cts     +0.353    +0.075    0.779   0.229   0.130   0.013   500
target_partition   +0.434    +0.060    0.556   0.444   0.055   0.012   (lost)
target_both        +0.434    +0.020    0.658   0.561   0.049   0.013   496
target_top_all     +0.434    -0.070    1.812   0.458   0.233   0.263   500
=================  ========  ========  ======  ======  ======  ======  =======

At the partition the higher targets gained 0.08 ns of sign-off slack, and
its excess fell to 0.274, 0.119, 0.021 and 0.001 ns. At the top every
change lost slack, and the excess moved between runs by up to 0.22 ns at
placement and 0.33 ns after the tree. The top's delay figure of the
target_partition run was overwritten before it was read. Two of the runs
used 7 threads, and the release configuration gave the same final DEFs at
4, 5 and 8 threads, so the spread comes from the inputs and not from the
thread count.

Two causes were traced on the paths.

* In target_both the top's excess after the tree (0.561 ns on
  ``g_lane[3].u_lane.real_sum[20]``) came from the global-route stages.
  Their design-rule repairs built six buffers in a row on the net of
  ``g_lane[3].u_lane.window_first``, the first five driving only the next
  one (about 3 fF each), which cost the path 0.54 ns that the tree's stage
  never saw.
* In target_top_all six endpoints passed the route stage's margin and failed
  at sign-off, all read registers of ``u_tone_mem.g_macro[3]``. After
  detailed routing the buffer on ``A_DOUT[24]`` was an ``sg13g2_buf_16``
  (+0.194 ns). The final stage repairs setup and then hold where detailed
  routing missed its target, as the top did here, and it left that buffer as
  an ``sg13g2_buf_2`` driving 0.103 pF (-0.055 ns on the router's
  extraction, -0.070 ns at sign-off). Its log counts 28 cells sized down in
  setup repair and 8 resized in hold repair. Which step resized this buffer
  was not traced. The route stage's slack is read before that repair.

3 Fix
=====

The repair targets stay those of release 1.2, under names of their own
(``*_setup_target``): 0.37 ns at placement (0.65 ns at the top), 0.17 ns
after the tree and at global route, and 0.01 ns after detailed routing. The
stage margins now only judge a stage, and each level's settings give its
own. Each margin is the largest excess over the layouts of this record that
passed sign-off, plus 0.05 ns, rounded up to 0.01 ns. These are, at the
partition, the release layout and that of target_partition, and at the top
the first four rows. target_top_all is left out because it failed sign-off,
and its excesses are shown above.

===============  ========================  ========================
Stage            Partition: largest,       Top: largest, margin
                 margin
===============  ========================  ========================
Placement        0.386, 0.44 ns            0.779, 0.83 ns
Clock tree       0.192, 0.25 ns            0.561, 0.62 ns
Global route     0.041, 0.10 ns            0.130, 0.18 ns
Detailed route   0.005, 0.06 ns            0.013, 0.07 ns
===============  ========================  ========================

The release layouts are unchanged (the final DEFs equal release 1.2's by
SHA-256), and ``make rc-report`` on them gives::

    cse_channel
    place           0.44     66    0.386   0.379    1.287       0  pass
    cts             0.25     66    0.192   0.192    0.593       0  pass
    global_route    0.10     66    0.041   0.028    0.332       0  pass
    route           0.06     66    0.005   0.005    0.056       0  pass
    ocalyn_cse
    place           0.83    161    0.618   0.567    1.554       0  pass
    cts             0.62    161    0.394   0.363    0.886       0  pass
    global_route    0.18    161    0.057   0.044    0.170       0  pass
    route           0.07    161    0.013   0.010    0.057       0  pass

The release layout is one of the layouts that set the margins, so its pass
shows that the figures agree and is no test of the margins. A layout built
from other inputs is such a test (Section 4). The report's stage check was seen
to fail on the release layouts with the earlier margins (above).

4 A Layout From Other Inputs
============================

After the release run of commit 499c140, release 1.0's RTL (commit aa92d45,
a 33-bit candidate word) was laid out by this flow with these margins, as a
test that the layouts above did not set (run margins_rtl_1_0). Its sign-off
timing gave +0.401 ns at the partition and +0.045 ns at the top, and ``make
rc-report`` gave::

    cse_channel
    place           0.44     68    0.305   0.299    1.063       0  pass
    cts             0.25     68    0.154   0.147    0.635       0  pass
    global_route    0.10     68    0.033   0.033    0.372       0  pass
    route           0.06     68    0.005   0.004    0.055       0  pass
    ocalyn_cse
    place           0.83    223    2.112   0.533    2.112       0  FAIL
    cts             0.62    223    0.447   0.268    0.977       0  pass
    global_route    0.18    223    0.032   0.017    0.244       0  pass
    route           0.07    223    0.006   0.003    0.049       0  pass

The partition's margins held, and so did the top's after placement. At the
top's placement one endpoint passed its margin: the data input
``A_DIN[0]`` of ``u_tone_mem.g_macro[3]``, at +2.576 ns after placement and
+0.464 ns at sign-off. The memory's hold time on its data inputs is up to
0.91 ns at the slow corner, so hold repair after the tree put twelve
buffers (1.57 ns) on that path, which placement does not foresee. The
same kind of endpoint gives the largest excess over all endpoints of the
release layout (1.554 ns), but there it stays more than 0.5 ns from
failing. The top's delay correlation of this layout also missed, at 496 of
500 paths, the worst being the path to the same pin (ratio 1.062).

5 Hold Repair at Placement
==========================

Placement now repairs hold once on ideal clocks after its setup repair, so
that its timing holds the memories' hold buffers (commit b446c35). On the
release RTL both levels were laid out again and timed (run
place_hold_repair), a layout that the margins above did not set. Every
stage stayed within its margin and the delay bar held at 500 of 500 paths
at both levels::

    cse_channel
    place           0.44     69    0.292   0.284    1.288       0  pass
    cts             0.25     69    0.068   0.052    0.522       0  pass
    global_route    0.10     69    0.012   0.011    0.316       0  pass
    route           0.06     69    0.005   0.005    0.053       0  pass
    ocalyn_cse
    place           0.83    111    0.726   0.677    1.334       0  pass
    cts             0.62    111    0.401   0.362    0.869       0  pass
    global_route    0.18    111    0.070   0.066    0.212       0  pass
    route           0.07    111    0.027   0.026    0.043       0  pass

Sign-off timing gave +0.375 ns of setup and +0.049 ns of hold slack at the
partition and +0.129 and +0.083 ns at the top, and flat timing +0.090 and
+0.049 ns. Placement put 246 hold buffers into the partition and 102 into
the top, and the tree's stage then added 227 and 264.

Release 1.0's RTL was laid out once more with the change (run
margins_rtl_1_0_hold). The partition again kept every margin. At the top
the placement excess on the memories' data inputs fell from 2.112 to
1.819 ns, but the clock tree's rose to 0.943 ns on ``A_DIN[0]`` of
``u_tone_mem.g_macro[1]``, against its margin of 0.62 ns, and the delay bar
gave 486 of 500 paths. Sign-off timing gave +0.392 and +0.060 ns of setup
slack. That path now carries two hold buffers from the tree's stage and
one from global route, and its lateness at global route comes from ten
buffers in a row, each driving eight loads and the next buffer, that
placement's setup repair built on the write fan-out from
``u_fft.write_point0`` to the four tone memories. The ten take 2.4 ns after
the tree and 2.5 ns on global routes, and the path arrives 1.07 ns later
there in all.

One more order was tried after the release run and not kept (run
place_hold_first): hold repair ahead of setup repair at placement, and
setup repair that removes no buffer, so that setup repair would see the
hold buffers. On release 1.0's RTL the memories' data inputs then left the
window and the top kept its clock-tree margin (0.554 ns), but its
placement margin failed on ``u_fft.u_estimate`` (0.904 ns) and the delay
bar gave 499 of 500. On the release RTL the partition's placement margin
failed (0.482 ns), the top's delay bar gave 494 of 500 and sign-off setup
slack fell to +0.341 and +0.101 ns.

6 Left Open
===========

* The top's placement and clock-tree margins do not cover a memory's data
  inputs when these come within 0.5 ns of failing, as in the layouts of
  release 1.0's RTL (Sections 4 and 5). Their paths carry a row of ten
  fan-out buffers and hold buffers from several stages. A balanced fan-out
  tree for the write data, kept from placement on as the ``rpt_tready``
  logic is, would be the next step.
* The chains of single-load buffers that the design-rule repairs leave at
  global route are not removed.
* The final stage's repair can undo a setup repair on a memory's read
  data, as in target_top_all. It runs only where detailed routing missed
  its target, which the release layouts did not.
* The top's placement and clock-tree stages still time long wires on the
  placement estimate, so their margins are large.
