.. ===========================================================================
.. layout_wire_fit.rst : fitted wire values and stage margins
.. ===========================================================================

====================================
Fitted wire values and stage margins
====================================

Until this run the flow estimated wires with the platform's per-layer values
and repaired setup to margins chosen by hand (0, 0.1, 0.1 and 0.1 ns). The
specification asks for per-layer R and C fitted to OpenRCX extraction, with
90% of the nets over 100 µm within 10% of extracted capacitance after global
routing and the 500 worst setup paths within 5% in delay, and for a setup
margin of each stage that no endpoint passing the stage fails at sign-off.

Method
======

``make rc-data`` extracts each routed level in OpenROAD with the kit's rules
at nominal, as sign-off does. The flow's own extraction of the same layout
differed from it by -7% to +21% on single nets, so it is not the reference.
The global routes are then estimated with one layer at a time at unit
values, which gives each net's length on each layer as the estimator counts
it, and ``flow/rc_fit.py`` fits the layers' capacitance by least squares on
the relative error of every net of 100 µm or more whose pins did not change
after global routing. Resistance is fitted on the layers and the via count
together. The slow corner reads every wire, estimated or extracted, with 12%
more capacitance and the fast corner with 12% less, as sign-off does, which
the flow did not do before.

``make rc-report`` compares the global-route estimate with the fitted table
against the extraction, times the 500 worst setup paths of the routed layout
on extracted wires and the same start and end points on the global routes,
and sets each endpoint's slack at placement, after the clock tree, at global
route and at detailed route against its slack in the sign-off run.

Runs
====

Each run below rebuilt both levels from the same netlists. Capacitance is the
share of nets of 100 µm or more within 10% of extraction, delay the number of
the 500 worst paths within 5% in arrival time, both at partition and top.

================  ======================  ============  ============  ===============
Run               Table and margins       Capacitance   Delay         Sign-off setup
================  ======================  ============  ============  ===============
platform          platform values,        32% / n.m.    n.m.          +0.324 / +0.194
                  0, 0.1, 0.1, 0.1
fit_both_1        one table from the      48% / 37%     496 / 500     +0.338 / +0.257
                  platform run,
                  0, 0.1, 0.1, 0.1
fit_level         a table for each        50% / 45%     490 / 416     +0.298 / n.r.
                  level, 0.22, 0.09,
                  0.03, 0.00
fit_both_2        one table from          49% / 41%     488 / 477     +0.204 / +0.300
                  fit_level, 0.22,
                  0.09, 0.03, 0.00
margins_2         as fit_both_2, 0.37,    50% / 40%     492 / 500     +0.272 / +0.300
                  0.17, 0.17, 0.01
================  ======================  ============  ============  ===============

n.m. is not measured, n.r. not run. The sign-off setup of fit_both_1 comes
from a run of the timing checks alone.

Capacitance
===========

No per-layer table reaches the 90% bar, at either level. The reason is in
the extraction itself. Nets that run for 90% or more of their length on one
layer show, at 5% and 95% of their distribution, 0.11 and 0.22 fF/µm on
Metal3 and 0.09 and 0.21 fF/µm on Metal5, since a wire's coupling depends on
its neighbours, which the global routes do not hold. Adding the via count as
a term of the fit changed nothing (49.6% at the partition), and fitting on
the detailed routes' own lengths gave only 31% to 33%. The router's own
estimate from the extraction rules, tried on the platform run, gave 51% at the
partition (69% with the pins' capacitance added to both sides). Its other
estimate of global routes, from gcell centres with clock trunks priced
apart, did worse on margins_2: 32% and 28%, and clock arrival 13% to 15%
late. With the pins, as the timer loads a driver, fit_both_2 has 69% and
55%.

Delay
=====

The paths outside 5% are of three kinds: the DFE gain outputs of the
partition, the tap select of the delay line, and at the top the
``rpt_tready`` paths, whose arrival holds the clock tree. The estimate
leaves clock nets out of its report of net values, so the fit sees no clock
net, and the top's clock latency at global route came out 0.36 ns (13%) over
its extracted value with the per-level table, whose Metal5 capacitance was
0.166 fF/µm. One table over both levels (0.132 fF/µm) brought the top from
416 to 477 paths. The delay from the startpoint alone is no better measure:
the memories' read paths, among the worst, have a few tens of picoseconds
from their output pin, and their ratios spread from 0.2 to 4.

Stage margins
=============

The margin of a stage is the most by which an endpoint's slack at that stage
exceeded its sign-off slack, over the endpoints of both levels within 0.5 ns
of failing at sign-off. An endpoint that passes a stage with that margin then
passes sign-off, for a design up to 0.5 ns tighter than the one measured.
Over every endpoint the largest excess is 1 to 1.7 ns at placement and after
the tree, on endpoints with over 1 ns of slack at sign-off, which hold
buffers and the final repair reach later.

The margins taken from fit_both_1 did not hold on fit_both_2, where the
top's report output registers gained up to 0.36 ns at placement and
0.17 ns at global route over sign-off::

    stage         margin   ends  largest     99% all ends  failed  verdict
    place           0.22    152    0.363   0.327    1.694       0  FAIL
    cts             0.09    152    0.162   0.110    1.734       0  FAIL
    global_route    0.03    152    0.167   0.129    0.372       0  FAIL
    route           0.00    152    0.001  -0.002    0.042       0  FAIL

The margins were raised to the largest excess seen so far, rounded up
(0.37, 0.17, 0.17 and 0.01 ns), and in margins_2 the excess rose with them::

    stage         margin   ends  largest     99% all ends  failed  verdict
    place           0.37    110    0.451   0.317    2.165       0  pending
    cts             0.17    110    0.342   0.102    1.475       0  pending
    global_route    0.17    110    0.191   0.075    0.448       0  pending
    route           0.01    110   -0.004  -0.004    0.030       0  pass

At the partition the excess stays small in every run (0.11 ns at placement,
0.03 ns after the tree, none at global route, on the history memory's read
registers). At the top a single register, rpt_tdata[12], set the largest
excess at each stage: its path starts at ``rpt_tready``, whose input delay
counts from the mean clock arrival, and the estimated clock tree moves both
that reference and the capture edge. A higher margin at placement repairs
such paths further before the tree, and the tree and the hold repair then
take it back, so raising the margins did not close the gap.

No endpoint that met a stage's margin failed at sign-off in any run, so the
specification's rule holds on every layout built. The stricter rule of this
flow, that the margin covers the largest excess within 0.5 ns of failing,
is missed at placement, after the tree and at global route, and stands in
signoff/pending with its figures.

What remains open
=================

- The capacitance bar is missed at both levels, and the delay bar at the
  partition (492 of 500). Both stand in signoff/pending.
- Clock nets are missing from the estimate's report of net values, so the
  fit leaves them out. Their effect is measured as the clock arrival at
  every register: on margins_2 the global routes give it 6.4% (partition)
  and 7.3% (top) later than extraction at the median, and no per-layer
  value tells clock nets from others. This offset is most of the error of
  the paths outside 5%::

      level          pins  in 5%         ratio 5/50/95%
      cse_channel    4975    138    1.058  1.064  1.081
      ocalyn_cse     3979      0    1.064  1.073  1.117
- The fit and the report use one layout each time. The table in the flow
  comes from fit_level, and the figures above were measured on the layouts
  built with it, never on the layout it was fitted to.
