.. ===========================================================================
.. signoff_kit_liberty.rst : flat timing against sign-off, Liberty and wires
.. ===========================================================================

==========================================================
 Flat Timing Against Sign-off: Cell Library and Extraction
==========================================================

1 Finding
=========

In release 1.2 (run release_1_2, commit 80cadfc) flat timing of both
netlists gave a worst setup slack of +0.074 ns, where the top's own
sign-off gave +0.175 ns. The worst flat path runs inside the top, from
``u_equalizer.lane_x0_now[2]`` to ``g_lane[17].u_lane.imag_sum[19]``, and
the top's sign-off gives that endpoint +0.324 ns. The clock arrivals of
both ends agree within 25 ps in the two analyses. The data path does not:
it took 5.546 ns in sign-off and 5.782 ns in flat timing, with the same
cells and routes. Every net on it read 5% to 10% more load in flat timing.
The lines below are the path's third net in both analyses::

    sign-off   _33923_/X  0.019   0.285   0.361   (cap pF, slew, delay ns)
    flat       _33923_/X  0.021   0.303   0.379

2 Cause
=======

The path was timed again in flat timing with one input changed at a time,
on the layouts of the release run. Two inputs differed from sign-off.

* Cell library. The flow, the hand-off views and the project's own checks
  read the kit's standard-cell Liberty (``libs.ref``, revision 0.1.4).
  Sign-off read, by default, an older copy of it (revision 0.1.3) that is
  installed with the open flow. Nine in ten values of their delay and
  slew tables agree within 0.05%, and 55 values of flip-flops' setup and
  hold tables differ by up to 10%. Their input pins differ more: revision 0.1.4 gives each
  pin's capacitance as a range, and setup is timed with its upper end,
  while revision 0.1.3 gives one value near its middle. On net ``_09790_``
  the pins load 0.0090 to 0.0121 pF in one and 0.0103 to 0.0108 pF in the
  other.
* Extraction. The flat check read the flow's extracted SPEF, written by the
  router's own extraction, where sign-off extracts in the open tools from
  the kit's rules with the technology LEF's cut resistances. The two differ
  by several percent a net.

The table below gives the endpoint's slack for each pair of inputs (ns,
func, slow_1p08V_125C).

=====================================  ====================  ======
Analysis                               Wires                 Slack
=====================================  ====================  ======
Top's sign-off, revision 0.1.3         sign-off extraction   +0.324
Flat timing, revision 0.1.3            sign-off extraction   +0.323
Flat timing, revision 0.1.4            sign-off extraction   +0.116
Flat timing, revision 0.1.4 (release)  router's extraction   +0.074
=====================================  ====================  ======

So the library accounts for 0.207 ns of the 0.250 ns and the extraction
for 0.042 ns. With both inputs as sign-off's, flat timing and the top's
sign-off agree within 1 ps on this endpoint.

3 Fix
=====

Both analyses now read the same inputs, and the stricter library is kept.

* Sign-off reads the kit's own Liberty at its three corners, named under
  ``[[corner]]`` in both configurations. The flow was closed on it, so no
  layout changed.
* Flat timing reads each routed level through the same extraction as
  sign-off's, made in the open tools by ``flow/signoff_rc.tcl``, which the
  hand-off's SPEF views use too. The check's extraction step was seen to
  fail with ``RCX_RULES`` naming a file that does not exist (the open tool
  crashed and ``make`` stopped with an error).

``signoff run --record`` at both levels on the layouts of the release run
then gave the figures below, which ``runs/signoff.csv`` now records.

===================  ==================  ==================
Figure               Revision 0.1.3      Revision 0.1.4
===================  ==================  ==================
Partition setup      +0.412 ns           +0.353 ns
Partition hold       +0.104 ns           +0.091 ns
Partition power      59.4 mW             60.9 mW
Top setup            +0.175 ns           +0.117 ns
Top hold             +0.115 ns           +0.097 ns
Top power            295.3 mW            302.0 mW
Flat setup           +0.074 ns           +0.116 ns
Flat hold            +0.044 ns           +0.033 ns
===================  ==================  ==================

Both runs gave SIGNOFF PASS (30 checks passed, the record written and so
not compared). Flat hold is worst on ``rpt_tdata[40]`` at the fast corner,
whose output delay counts from a register inside ``u_chan1``. It fell by
11 ps with sign-off's extraction. The power rises 2% with the larger pin
capacitances.

4 Antennas at the Partitions' Pins
==================================

The top's GDS of the release run was also read by a stricter copy of the
kit's antenna deck, in which only a diode on the net itself protects a
gate. It ran for 24 minutes and reported nothing. Sign-off does not see
these nets, since the partition's abstract has no antenna values.

5 Stage Margins Against the Stricter Sign-off
=============================================

``make rc-report`` compares each stage's endpoint slack with sign-off's,
over the endpoints within 0.5 ns of failing at sign-off. With sign-off on
the kit's Liberty more endpoints fall within that window, and at four
stages one of them exceeds its stage's margin. The clean ``make signoff``
of commit 5e2a713 stopped on it::

    cse_channel
    stage         margin   ends  largest     99% all ends  failed  verdict  endpoint of the largest
    place           0.37     66    0.386   0.379    1.287       0  FAIL     g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    cts             0.17     66    0.192   0.192    0.593       0  FAIL     g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    ocalyn_cse
    cts             0.17    161    0.394   0.363    0.886       0  FAIL     u_report.rpt_tdata[33]$_DFFE_PP0P_/D
    route           0.01    161    0.013   0.010    0.057       0  FAIL     u_report.rpt_tdata[40]$_DFFE_PP0P_/D
    rc report: 4 misses not listed in signoff/pending: stage-margins

No endpoint that met a margin failed at sign-off, so the specification's
test of the margins still holds, while the project's rule that each margin
covers the largest excess does not. The layouts and their stage slacks are
release 1.2's. Only the sign-off slacks moved, by 0.06 ns on most of these
endpoints, which brought them inside the window. The top's
``rpt_tdata[33]``, for example, has +0.485 ns at sign-off, and +0.879 ns
after the clock tree.

The top's excess after the clock tree was traced on its path from
``u_chan_if3.pss_valid``. The clock-tree stage times data wires on the
placement estimate, and the path arrives 0.47 ns later on the global
routes. Its first two nets read 0.020 and 0.138 pF after the clock tree
and 0.049 and 0.184 pF on the global routes, and the remaining gates are
about 5% slower there. The clock arrives 0.12 ns earlier at both ends on
the global routes, which cancels. The partition's endpoint is reached on
the global routes from the delay line's tap register ``taps_b_q[24]``,
whose gated clock arrives 0.20 ns after the lane's. Placement times with
ideal clocks and finds that endpoint's worst path elsewhere, with 0.739 ns
of slack against 0.369 ns on the global routes. Setting the margins again on this
evidence, or timing the clock-tree stage on global routes, changes the
layouts and was not tried in this release. The ``stage-margins`` row is
back in ``signoff/pending`` with these figures.
