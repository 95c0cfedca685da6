.. ===========================================================================
.. layout_global_route_estimate.rst : one estimate at global route, slews, margins
.. ===========================================================================

=====================================================
Global-Route Estimate, Delay Correlation and Margins
=====================================================

1 Starting Point
================

Release 1.1 (runs record release_1_1) left three of the flow's own targets
worse than release 1.0. One of the 500 worst setup paths at each level lay
outside 5% of its extracted delay, the top's ``rpt_tdata[28]`` exceeded
the clock tree's margin by 0.331 ns, and 51.0% and 46.8% of the nets of
100 µm or more were within 10% of their extracted capacitance. Release 1.1
was rebuilt first from the folded tree. Its netlists, layouts and every
figure of its wire report equal those of release_1_1.

2 Global-Route Sessions
=======================

The global-route stage timed and repaired in a session with the slow and
fast corners. The router's estimate then prices the global routes with vias
and gcell-centre segments, while a session with one corner, as the wire
report's, prices taut routes. On release 1.0's partition database the two
differ net for net, the two-corner estimate 1.19 times the other at the
median over nets of 10 fF or more (5% and 95%: 0.89 and 1.58). The taut
estimate is the one that the wire table was fitted on and that the report
measures.

The stage now runs in three sessions:

=================  ==========================================================
Session            Work
=================  ==========================================================
``global_setup``   slow corner alone: global routes, design rules and setup
                   repair on the taut estimate
``global_hold``    both corners: hold repair, which must see the slow
                   corner's setup while it pads paths at the fast one
``global_route``   slow corner alone: setup repair only if the hold buffers
                   took an endpoint below the margin, with no buffer
                   removed, antenna diodes, the coupled estimate written
=================  ==========================================================

Hold repair in a session of the fast corner alone (run gr_sessions_1) put
1,095 hold buffers on the top's paths without seeing the slow corner, which
left the stage at -0.863 ns and the routed top at -0.413 ns. With both
corners the hold session's estimate is the higher one, which keeps setup on
the safe side.

The wire report compares the stage's last estimate with its own, net for
net. On every run below both levels agreed on every net (largest difference
0.000%).

3 Delay Correlation
===================

The 500 paths of each level were timed again on the global-route database
through the pins of their extracted paths, and each stage's delay error was
split into the part due to its load and the part inherited as input slew
from the stage before. Errors are in ns, estimated less extracted arrival,
with their share of the variance over the 500 paths.

=====================  =====================  =====================
Part                   cse_channel            ocalyn_cse
=====================  =====================  =====================
Total                  +0.033 (sd 0.079)      +0.010 (sd 0.066)
Launch clock           -0.020, -5%            +0.044, 28%
Cell delay, load       +0.026, 61%            -0.022, 46%
Cell delay, slew       +0.016, 31%            -0.011, 21%
Wire                   +0.001, 4%             -0.003, 3%
=====================  =====================  =====================

Gates of drive 1 turn each femtofarad of wire error into 8 to 12 ps of
delay and 11 to 18 ps of output slew, against 2 to 3.6 ps for stronger
gates. Both paths outside 5% hold such a stage. At the partition an
``o21ai_1`` drives a 6-pin net estimated at 37.9 fF against 27.1 fF
extracted, which adds 132 ps and 50 ps of slew to the ``a22oi_1`` behind
it. At the top a ``nand4_1`` drives 250 µm of Metal5 estimated at 36.0 fF
against 60.3 fF, which loses 366 ps. Without the error of drive-1 stages
that drive 20 fF or more, every path lies within 0.976 to 1.032. Repair
bounded slews only in ``repair_design``, at 1.0 ns, and the setup and hold
repairs after it left 251 (partition) and 325 (top) pins over 0.75 ns.
Pin count, repair buffers and per-pin or usage terms in the fit were
examined and are not the cause.

Every repair now holds each net to 0.75 ns, from placement on, as a slew
limit of the session.

4 Stage Margins
===============

After the clock tree the top's ``rpt_tdata[28]`` had 0.756 ns of slack
against 0.425 ns at sign-off. The clock tree's repair had rebuilt the logic
between ``rpt_tready`` and the report registers with strong cells, and the
global route's repair rebuilt it again with weaker ones (an ``a221oi_1``
driving 26 fF at a 0.59 ns edge) once it judged the slack spare. The
logic behind ``rpt_tready``, 379 cells and 380 nets that reach 97 registers
after placement's repair, is now kept as placement built it
(``planned_fanouts``), so later stages see only wire and clock changes on
it. That logic was also placed in a band beside the report registers, and
the tone memories' read registers in regions beside their pins (run
fanout_region). The data wires of the report's multiplexers then converged
on the east edge below the lowest tone memory, and the top's global route
failed with 1,814 gcell edges short of tracks. The band and the regions were
dropped.

With the structure kept, two further kinds of excess showed. Repair after
the clock tree rebuilt a decoder's fan-out in the top's channel estimate as
a chain of nine buffers, which took 2.0 ns from a path that placement had
timed at 2.81 ns (run slew_route). Repairs after placement now remove no
buffers. The remaining excess at placement is clock skew, which placement
does not see: the top's tree spans the die's height, and paths from the
interface registers of ``u_chan0`` to the scheduler lost up to 0.632 ns
(run slew_all). The top's placement margin is 0.65 ns. The partition's
largest excess at placement is 0.047 ns, and it keeps 0.37 ns.

Timing-driven placement drew some of the top's tone-memory read registers
across their memory, towards their loads, which left up to 0.08 pF on the
read pin (runs gr_sessions_1, clock_refit). Those registers keep the places
beside the pins that the first placement gave them. At the partition the
same rule took the history memory's read paths from +0.281 to -0.110 ns
in the flow's final timing (run memory_keep), so it applies to the top
alone. Regions for the read registers (run
memory_regions) left 791 gcells short of tracks at placement and were
dropped.

5 Capacitance
=============

The length measurement (``make rc-length``) compared, for every net of
100 µm or more, the routed wire with its global route on the release 1.1
layout.

========================================  ==============  ==============
Length within 10% of the routed wire      cse_channel     ocalyn_cse
========================================  ==============  ==============
Estimate's unit capacitance (as before)   50.2%           50.2%
Taut global route, from resistance        97.7%           96.6%
Gcell centre to centre                    88.9%           89.8%
========================================  ==============  ==============

The earlier figure of 51% and 41% of nets keeping their length read the
estimate's unit capacitance as length. The taut estimate prices each layer
at 0.78 to 1.33 times its value per micron, following the global route's
track usage, and its resistance gives the true length. Split by cause, the
absolute change of length is mostly length moved between layers (58%),
then the estimate's own weighting (26% and 28%), pins and short branches
(6.9% and 5.6%), detours in crowded gcells (3.7% and 5.3%) and the rest.
Removing pins and short branches alone would leave 48.0% and 49.0% of the
nets within 10%, and detours alone 50.9% and 53.5%, so neither smaller
gcells nor relief of the tap bundle (3.6% of the detours) is justified.
Capacities matched to the detailed router's use of each layer would move
length between layers, but pricing the taut routes on the routed layers
changes the per-layer fit by under 1.5 points.

What the measurement leaves is the neighbours. The layout change tried was
a non-default rule of twice the spacing on every net whose pins span
100 µm or more (run long_net_spacing), 3,475 nets at the partition and
3,956 at the top. The partition rose to 55.0% (61.3% with values fitted on
it), the top fell to 39.4% (40.9%), the top's global route had 2,065
congested gcells, its layout took 14 minutes against 2, its sign-off slack
fell to +0.101 and +0.063 ns and six of its 500 paths left 5%. The rule was
dropped.

Fitting the ground and coupling values to each level alone (run
coupling_per_level) raised the shares to 57.4% and 53.9% on the layout
they were fitted on, which those values do not change, and kept every path
within 5%. On the next layout (root_at_pin) the same values gave 57.3% and
50.3%.
The detailed router keeps 40% of the top's global-route Metal5 length on
Metal5 against 76% at the partition, and the top's extracted capacitance
per routed micron is higher (Metal3 0.175 against 0.152 fF/µm), so one
table priced the partition high and the top low.

6 Clock Roots and the Hand-off Model
====================================

On the layout of coupling_per_level ``make handoff`` failed one of its own
checks: the top's timing model gave the setup slack of the 68 DFE inputs up
to 0.0214 ns above flat timing at the slow corner, against the allowed
0.020 ns. The model is built correctly. It takes the ``clk`` pin as one
lumped load and times the tree from an ideal edge there, while flat timing
drives the pin's wire through its resistance. The tree builder had left
the top's root buffer 571 µm from its pin (33 µm in release 1.0, 163 µm in
release 1.1) and the partition's 607 µm from its own (105 µm and 529 µm),
so the pin nets held 73 fF. For ``dfe1_i[4]`` the top's pin gave 15.4 ps
of the gap and the partition's pin 7.1 ps. Each clock's root buffer now
stands beside its pin after the tree is built (run root_at_pin), and the
model lies within -0.191 to +0.007 ns of flat timing on every port.

7 Runs
======

Each run rebuilt both levels from the netlists of release 1.1 with the
flow of its row, and was timed by sign-off (``--only timing``) where a
slack is given. Delay is the count of the 500 worst paths within 5%,
capacitance the share of nets within 10%, and excess the largest excess
over its stage's margin (place, clock tree, global route).

===================  =====================================  ==================  ==========  ============  ====================
Run                  Flow                                   Sign-off setup,     Delay       Capacitance   Largest excess
                                                            hold (ns)
===================  =====================================  ==================  ==========  ============  ====================
release 1.1          two-corner global-route stage          +0.282 +0.100,      499, 499    51.0, 46.8    0.220, 0.331, 0.074
                                                            +0.199 +0.116                                 (top)
gr_sessions_1        three sessions, hold at fast alone,    top -0.413 (flow)
                     report band
fanout_region        logic band beside the report           top global route
                     registers, read-register regions       failed, 1,814 edges
memory_regions       read-register regions alone            791 gcells short
                                                            at placement
gr_sessions_2        hold with both corners, rpt_tready     +0.303 +0.080,      500, 492    47.8, 44.5    top 0.375, 0.134,
                     logic kept                             +0.191 +0.092                                 0.069
clock_refit          clock ratios fitted again              top -0.717 (flow)
memory_keep          read registers kept at both levels     partition -0.110
                                                            (flow)
slew_route           0.75 ns in the global-route stage,     +0.310 +0.101,      500, 500    47.7, 45.5    top 2.324, 0.315,
                     top read registers kept                +0.157 +0.078                                 0.131
no_buffer_removal    no buffer removed after placement      +0.316 +0.104,      500, 500    47.5, 44.6    top 0.399, 0.279,
                                                            +0.178 +0.081                                 0.058
slew_all             0.75 ns from placement on              +0.460 +0.108,      500, 500    46.9, 43.8    top 0.632, 0.152,
                                                            +0.164 +0.086                                 0.014
place_margin         top placement margin 0.65 ns           +0.460 +0.108,      500, 500    46.9, 45.4    within every margin
                                                            +0.207 +0.094
long_net_spacing     twice the spacing on long nets         +0.424 +0.087,      500, 494    55.0, 39.4    not measured
                                                            +0.101 +0.063
coupling_per_level   values fitted to each level            as place_margin     500, 500    57.4, 53.9    within every margin
root_at_pin          clock roots beside their pins          +0.412 +0.104,      500, 500    57.3, 50.3    within every margin
                                                            +0.175 +0.115
===================  =====================================  ==================  ==========  ============  ====================

The flow of the release is that of root_at_pin, whose ground and coupling
values were fitted on the layout of coupling_per_level, so its capacitance
figures come from a layout that the values were not fitted on. Its stage
excesses were, at the partition, 0.046, 0.002, 0.007 and -0.010 ns at
placement, clock tree, global route and detailed route, and at the top
0.322, 0.075, 0.034 and -0.005 ns. The delay ratios lay within 0.990 to
1.017 at the partition and 1.004 to 1.034 at the top (5%, 50% and 95%:
0.995, 1.001, 1.010 and 1.009, 1.016, 1.023).

8 Not Checked
=============

- Every setting was built once. Repair outcomes vary with small changes
  upstream, as clock_refit showed, and the margins rest on these runs and
  the release run.
- The clock ratios were not fitted again, since fitting them on
  gr_sessions_2 moved a read register across its memory (clock_refit).
- The capacitance bar of 90% stays missed. On root_at_pin the per-layer
  values alone bring 46.0% and 39.1% of the nets within 10%.
- The analysis of Section 3 was made on release 1.1's layout, and the
  length measurement of Section 5 on the same layout.
