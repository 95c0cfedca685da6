.. ===========================================================================
.. layout_wire_coupling.rst : global-route capacitance weighted by track usage
.. ===========================================================================

==============================================
Global-route capacitance weighted by track use
==============================================

With the per-layer table of the Ocalyn-CSE Design Specification, Section 11,
49.6% (partition) and 40.2% (top) of the nets of 100 µm or more fall within
10% of extracted wire capacitance after global routing, against 90% (run
margins_2 of the runs record layout_wire_fit). The runs below give each
layer a ground value and a coupling value, and weight the coupling by how
full the global routes leave the gcells that a net crosses.

Cause
=====

The routed wires of margins_2 were read from the final DEF of each level.
For every net of 100 µm or more, the length along which another net runs on
the next track, and on the track after it, was measured on each layer. With
the routed lengths, these neighbour lengths and the count of vias, one
ground and two coupling values per layer, fitted by least squares, bring
96.1% (partition) and 97.7% (top) of the nets within 10% of extraction.
The values of that fit are listed below.

=========  ==============  ==================  ==================
Layer      Ground (fF/µm)  Next track (fF/µm)  Second track
=========  ==============  ==================  ==================
Metal2     0.098           0.060               0.015
Metal3     0.096           0.072               0.027
Metal4     0.098           0.055               0.020
Metal5     0.090           0.077               0.025
Via1-4     0.067 fF each
=========  ==============  ==================  ==================

A neighbour on the next track therefore adds 0.06 to 0.08 fF/µm for each
side to a ground value near 0.095 fF/µm, which is the 2:1 spread of the
earlier record. At the partition a routed wire has such a neighbour on 19%
to 26% of its length on each side, depending on the layer, and at the top
on 28% to 60%, the most on Metal4.

Method
======

The usage of a gcell on a layer is the number of nets whose global-route
wires cross it there, over the router's capacity of the gcell in tracks. A
net's usage on a layer is the mean over the gcells that its wires cross on
that layer, without the net itself. The estimate of a net's wire
capacitance becomes the sum over the layers of its length there, as the
estimator counts it, times ground plus coupling times usage, at the
corner's scale. ``flow/rc_coupling.tcl`` gets the lengths from estimates
with one layer at a time at unit values, writes the global routes and the
tracks of every gcell, and scales the capacitance of every net of the
table's estimate by the ratio of the two (``flow/rc_coupling.py``). The
scaled SPEF is read back for each scene. Clock nets keep the table's
values, since the fit has none.

``flow/rc_coupling_fit.py`` (``make rc-coupling-fit``) fits the values to the
nominal extraction of both levels, over the same nets as the per-layer fit,
and writes ``flow/rc_coupling_table.tcl``. Plain least squares on relative
error left Metal3 without a ground value on margins_2 and brought 36% and
39% of the nets within 10%, so the fit weights each net by Tukey's biweight
of its relative error (width 15%). The committed values, fitted on
coupling_1, are listed below. The ground values also take up what the global
routes leave out (pin access, detours and the vias), so they lie well above
those of the routed wires.

=========  ==============  =========================
Layer      Ground (fF/µm)  Coupling at full usage
=========  ==============  =========================
Metal2     0.184           0.046 fF/µm
Metal3     0.107           0.115 fF/µm
Metal4     0.122           0.054 fF/µm
Metal5     0.140           0.003 fF/µm
=========  ==============  =========================

The global-route stage sources the script after its repair, so its last
estimate, the stage figures and the stage slack of ``flow/stage_slack.tcl``
are coupled, and ``flow/rc_paths.tcl`` times the coupled estimate against
extraction. ``make rc-report`` adds the share of the per-layer table alone on
the same layout.

Runs
====

Each run is listed below with its tables, the share of nets within 10% at
partition and top (with the per-layer table alone in brackets), the worst
500 setup paths within 5% in arrival time, and the largest excess of
global-route stage slack over sign-off slack within 0.5 ns of failing.

================  ===================  =================  ==============  ==========
Run               Tables               Capacitance        Delay           GR excess
================  ===================  =================  ==============  ==========
margins_2         per-layer table      49.6% / 40.2%      492 / 500       0.191 ns
                  of fit_level
coupling_a        margins_2 timed      52.9% / 48.3%      490 / 500       0.205 ns
                  again, coupling      (49.6 / 40.2)
                  fitted on it
coupling_early    coupling read back   not measured       not measured    n.r.
                  before the repair
coupling_1        coupling fitted on   52.1% / 45.7%      496 / 499       n.r.
                  margins_2            (49.6 / 38.5)
coupling_robust   both tables          49.3% / 53.5%      473 / 276       n.r.
                  refitted with        (43.7 / 53.2)
                  robust weights on
                  coupling_1
coupling_2        coupling fitted on   51.2% / 48.3%      494 / 492       0.205 ns
                  coupling_1           (49.6 / 38.5)      (494 / 500)     (0.207)
================  ===================  =================  ==============  ==========

n.r. is not run, as sign-off timing was run again only on coupling_2
(``--only slack``: setup +0.264 and +0.302 ns, hold +0.099 and +0.095 ns).
Every layout from coupling_1 on was rebuilt by the flow with the frozen
outline. The partition of coupling_1 is identical to that of margins_2
through global routing, since the coupling comes after the repair, so only
its top was not fitted on: 45.7% against 38.5%. coupling_2 is identical to
coupling_1 through global routing at both levels, so its figures are fits
on their own layout. Values fitted on one level alone do not carry over to
the other: 30.9% at the partition with the top's values and 39.5% at the
top with the partition's (32.4% and 42.0% on margins_2).

The report of coupling_2 reads::

    level          nets fitted   wire   load  table      wire ratio 5/50/95%  verdict
    cse_channel   47337   4359  51.2%  68.7%  49.6%    0.804  1.028  1.291  pending
    ocalyn_cse    34203   3382  48.3%  61.0%  38.5%    0.717  0.958  1.268  pending

    level         paths  in 5%   lost   lowest highest   data in 5%  verdict
    cse_channel     500    494      0    0.964  1.080         429  pending
    ocalyn_cse      500    492      0    0.985  1.062         355  FAIL

In coupling_early the scaled SPEF was read back before the repair at global
route. The repair then treats the wires as extracted: repair_design changed
nothing where it had resized 86 cells and added 124 buffers, and setup
repair at the partition added 225 buffers and stopped at -0.130 ns, where
it had added 1,480 and reached +0.186 ns. The stage ended at -0.398 ns
(partition) and -0.330 ns (top). Reading back the estimate's own SPEF,
unscaled, does the same, so the script is sourced after the repair and the
repair still works on the per-layer table.

In coupling_robust the per-layer table was refitted with the same weights,
since plain least squares gave Metal3 0.013 fF/µm on margins_2 and Metal5
0.05 ohm/µm on coupling_early. Its values were physical, but the clock
nets, which the table prices, came out 7.9% and 12.4% late at the median
against 5.5% and 9.1% with the committed table on the same layout, and the
top kept 276 of its 500 paths within 5%. That table was not kept.

Run time
========

One coupled estimate takes 10.2 s at the partition and 7.6 s at the top on
four threads, most of it in the unit estimates and the SPEF files. The
global-route stage grew from 7 s to 18 s and 16 s. ``make rc-data`` makes
two more coupled estimates at each level, 27 s over both.

What limits it
==============

Usage says little of which track the detailed router gives a wire. Over the
nets with 30 µm or more of one layer, the usage of the global routes
explains 5% to 38% of the variance of the length fraction with a neighbour
on the next track at the partition and 7% to 18% at the top. Usage taken
from the router's own congestion data (with reserved and blocked tracks),
over the free tracks only, or over the gcell and its eight neighbours gave
the same shares within one point. Same-net neighbours, which the
measurement above counts apart, were under 1% of the length.

The lengths are the larger part. Only 51% (partition) and 41% (top) of the
nets have a routed length within 10% of their global-route length, as the
detailed router changes layers and detours. With the routed neighbours
known, global-route lengths bring 74% and 57% of the nets within 10%. With
the routed lengths known, usage brings 44% and 46%. Only both together
reach the bar, and neither is known at global routing.

Global-route sessions
=====================

A session that defines two scenes, as the global-route stage does for the
slow and fast corners, estimates global routes from gcell centres, whatever
estimate is asked for. The sessions of ``make rc-data`` define one scene and
estimate from taut routes. On the partition of coupling_2 the two agree net
for net with the router's gcell-centre estimate and with the taut one
respectively. The figures of this record, as those of the runs record
layout_wire_fit, are those of the taut estimate, while the stage's repair and
figures see the gcell-centre one. On coupling_2 the shares within 10% are as
follows.

=========================  ===========  ===========
Estimate                   Partition    Top
=========================  ===========  ===========
Taut, table                49.6%        38.5%
Taut, coupled              51.2%        48.3%
Gcell centres, table       31.8%        26.0%
Gcell centres, coupled     32.1%        33.3%
=========================  ===========  ===========

The coupling values were fitted on taut lengths, so in the stage they scale
capacitance by 1.046 (partition) and 1.062 (top) at the median against
1.013 and 1.027 in the sessions of the report.

With the clock tree priced
==========================

The clock trees on global routes are now priced apart (runs record
layout_clock_pricing). clock_4 rebuilt both levels with that pricing and
with the coupling, its values fitted on coupling_1, and was timed by
sign-off (``--only timing``): setup +0.276 and +0.299 ns, hold +0.109 and
+0.120 ns. Both delay bars are met there, so the coupling stays in the
flow::

    level          nets fitted   wire   load  table      wire ratio 5/50/95%  verdict
    cse_channel   47509   4347  50.5%  67.4%  48.7%    0.806  1.025  1.292  pending
    ocalyn_cse    33683   3418  48.5%  60.9%  40.7%    0.718  0.957  1.246  pending

    level         paths  in 5%   lost   lowest highest   data in 5%  verdict
    cse_channel     500    500      0    0.958  1.037         431  pass
    ocalyn_cse      500    500      0    0.964  1.044         375  pass

What remains open
=================

- The bar is missed at both levels: 51.2% and 48.3% on coupling_2, against
  90%. Both rows stay in signoff/pending.
- On coupling_2, before the clock tree was priced, the top kept 492 of its
  500 worst paths within 5% with the coupling, against 500 with the table
  alone. Data nets gain 2.7% at the median where the top's clock arrival
  was 8.9% late, and the two errors no longer cancelled. With the tree
  priced (clock_4) all 500 are within 5%.
- The global-route stage does not time the estimate that the reports
  measure, see above. This bears on the stage margins and the delay
  correlation too.
- ``make rc-fit`` on these layouts writes values of no physical meaning; the
  committed per-layer table is still that of fit_level.
- The stage excess at global route is unchanged by the coupling (0.205 ns
  against 0.207 ns, 99th percentile 0.170 against 0.168 ns). Only the slack
  check of sign-off was run on coupling_2.
