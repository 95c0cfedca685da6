.. ===========================================================================
.. layout_clock_pricing.rst : clock nets priced apart, stage margins held
.. ===========================================================================

==============================================
Clock nets on global routes and stage margins
==============================================

On margins_2 (runs record layout_wire_fit) two project targets were missed
for one reason each. The global routes gave the clock arrival at the
registers 6.4% (partition) and 7.3% (top) later than extraction at the
median, which left 8 of the 500 worst partition paths outside 5%, and the
top's ``rpt_tdata[12]`` register exceeded its sign-off slack by 0.451,
0.342 and 0.191 ns at placement, clock tree and global route, over margins
of 0.37, 0.17 and 0.17 ns.

Cause
=====

The clock nets were compared one by one, global-route estimate against the
nominal extraction of the routed layout. Their global-route lengths on each
layer agree with the detailed routes within 6% (81.2 against 84.6 mm at the
top), but their capacitance is 25% high at the median on both levels (1.25
at the top, 1.27 at the partition). The trunks that carry a non-default rule
and the plain leaf nets are off by the same ratio, so the rule's spacing is
not the cause. Fitted on the detailed routes' own lengths, clock nets
extract at 0.121, 0.128, 0.111 and 0.097 fF/µm on Metal2 to Metal5, against
0.176, 0.188, 0.171 and 0.132 fF/µm for signal nets: the router keeps other
wires further from clock wires than from each other. The estimator takes
one value per layer for every net, so no per-layer table can price both.

The ``rpt_tdata[12]`` path runs from ``rpt_tready`` through a 367 µm wire
driven by a ``buf_2`` into a ``nand4_1`` at the register. Its slack moved
with the clock arrival of its reference register (the one nearest the mean,
by which the input delay counts) and of the capture register, so the late
estimated tree moved both ends differently, and the wire was estimated at
0.054 pF on global routes against 0.099 pF extracted::

    global route   rebuffer5525/X  0.054 pF  0.180 ns slew  remap17639/Y  0.494 ns   slack 0.538
    detailed       rebuffer5525/X  0.099 pF  0.323 ns slew  remap17639/Y  0.571 ns   slack 0.282

Fix
===

``flow/rc_clock_fit.py`` fits, from the same data as the wire table, the
median ratio of extracted to estimated clock arrival at the registers for
each level, and the ratio of extracted to estimated clock wire capacitance.
It writes ``flow/clock_rc_table.tcl``. On global routes the flow derates
the clock tree's cells and wires by the level's ratio (on top of the 5%
variation derates), in repair, in the stage's timing and in the report's
estimate. Placement prices clock wires at the capacitance ratio of the
signal value.

Runs
====

Each run rebuilt both levels from the netlists of the frozen RTL, with the
wire table of margins_2, and was timed by sign-off (``--only timing``).
The clock table of each run was fitted on the run before it, so no figure
below comes from the layout that its table was fitted on.

=========  ==============================  ==========  ==========  ==================  ======================
Run        Change                          Delay       Clock       Largest excess      Sign-off setup
                                           in 5%       median      (place/cts/grt/rt)
=========  ==============================  ==========  ==========  ==================  ======================
margins_2  before                          492 / 500   1.064 /     0.451 / 0.342 /     +0.272 / +0.300
                                                       1.073       0.191 / -0.004
clock_1    tree priced at 0.937 (both      500 / 491   1.007 /     0.278 / 0.149 /     +0.300 / +0.201
           levels, from margins_2), slew               1.038       0.079 / -0.003
           held to 20% of the limit
clock_2    as clock_1, ratio by level      500 / 497   1.003 /     2.055 / 1.504 /     +0.297 / +0.180
           (0.930, 0.903 from clock_1)                 0.970       0.033 / -0.003
clock_3    ratio by level (0.928, 0.931    500 / 500   0.991 /     0.177 / 0.051 /     +0.281 / +0.307
           from clock_2), slew back to                 0.995       0.012 / -0.004
           40% of the limit
=========  ==============================  ==========  ==========  ==================  ======================

Figures are partition / top. Clock median is the median ratio of estimated
to extracted clock arrival at the registers.

clock_1 also tried a repair slew limit of 20% of the kit's (0.5 ns), for
the slow edge at ``rpt_tdata[12]``. On clock_2 the top's global route then
ended with 65 gcell edges short of tracks at the west side of the transform
(x 2,484 to 2,520 µm), where the 83 µm column between the partitions and the
tone memories carries most wires, and a select net of the tone memory
(``net4777``, 204 µm of half perimeter) was routed over 1,608 µm. Its
endpoints ``u_fft.factor_real[*]`` gained 1.5 ns from the tree to the global
route, the 2.055 and 1.504 ns above. With the slew limit back at 40%,
clock_3 routed with no edge short of tracks, and every stage's largest
excess stayed under its margin::

    stage         margin   ends  largest     99% all ends  failed  verdict
    place           0.37    126    0.177   0.153    2.402       0  pass
    cts             0.17    126    0.051   0.033    1.079       0  pass
    global_route    0.17    126    0.012   0.012    0.435       0  pass
    route           0.01    126   -0.004  -0.005    0.030       0  pass

What remains open
=================

- The clock ratio of the top moved from 1.073 to 1.108 and 1.075 between
  margins_2, clock_1 and clock_2 before pricing, so one fit leaves a few
  percent either way on a new layout.
- The excess of a stage follows each layout: clock_2 shows that one detour
  of global routing on a congested column can move an endpoint by 1.5 ns
  after placement. The rule is measured again on every final layout.
- The capacitance bar is not changed by this work (50.4% and 41.4% on
  clock_3).
- On the release layout (release_1_0), whose top holds the equalizer's
  channel estimate, the clock tree's margin is exceeded by 0.033 ns::

      stage         margin   ends  largest     99% all ends  failed  verdict
      place           0.37    141    0.303   0.117    1.802       0  pass
      cts             0.17    141    0.203   0.113    1.286       0  pending
      global_route    0.17    141    0.129   0.110    0.490       0  pass
      route           0.01    141   -0.004  -0.005    0.019       0  pass

  The endpoint is ``rpt_tdata[57]``. After the tree an ``a22oi_1`` drives a
  ``buf_2`` there; repair at global route removed the buffer, and the gate
  then drives 0.053 pF at a 0.74 ns edge, which the global routes priced at
  0.431 ns of slack against 0.221 ns extracted. A repair slew limit of 20%
  would have caught that edge, but on clock_2 it left the top's global route
  short of tracks, so the row stands in signoff/pending. Both delay bars
  hold there (500 of 500).
