.. ===========================================================================
.. release_notes.rst : releases of Ocalyn-CSE and their changes
.. ===========================================================================

==============================
Ocalyn-CSE Release Notes
==============================

1 Release 1.3.2
===============

Release 1.3.2 has the RTL of release 1.3.1 and lays both levels out again
with the clock values fitted anew. It adds no function and mends no fault
of the design.

* The flow times the clock tree on global routes by a ratio of extracted
  to estimated clock arrival, fitted for each level. Fitted again on the
  layouts of release 1.3.1, it is 0.955 at the partition and 0.885 at the
  top, against 0.928 and 0.931 (Ocalyn-CSE Design Specification, Section
  11). The delay correlation holds all of the 500 worst paths within 5% at
  both levels again, against 499 and 488 in release 1.3.1.
* The top's lower clock estimate leaves fewer repairs at global route, and
  its layout has 39,683 placed cells, 395 of them named by hold repair
  (116 delay cells), against 41,273 and 499 (200). The partition's layout
  keeps 110 hold cells (78 delay cells).
* The stage margins of release 1.3.1 stand, and every stage's excess lies
  within its margin at both levels.
* Release 1.3's RTL through the same flow passed the sign-off's timing
  checks at both levels, where the top had missed setup and one slew limit
  with the earlier clock values, and held 500 and 499 of its 500 worst
  paths within 5%.

Release 1.3.2 is commit 8d9129d, and its release run is runs record
release_1_3_2. One ``make signoff`` from a clean clone with an empty
``build/`` and an empty HOME exited with 0 after 52 minutes and gave
SIGNOFF PASS at both levels (31 checks passed), with every recorded figure
within 2%, the kit's extra DRC rules and the project's own checks passed
(flat timing +0.304 and +0.035 ns) and every stage's excess within its
margin. ``signoff run --release`` gave SIGNOFF PASS at both levels, and
``make handoff`` passed every check and wrote its manifest. The release's
figures against release 1.3.1 are given below.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.3.1            1.3.2            1.3.1            1.3.2
=================================  ===============  ===============  ===============  ===============
Placed cells                       46,566           46,565           41,273           39,683
Cell area                          765,657 µm²      765,653 µm²      712,939 µm²      695,714 µm²
Setup slack, sign-off              +0.297 ns        +0.357 ns        +0.193 ns        +0.305 ns
Hold slack, sign-off               +0.078 ns        +0.074 ns        +0.037 ns        +0.035 ns
Power, typical                     59.5 mW          59.5 mW          298.2 mW         296.3 mW
Static IR drop                     0.107%           0.107%           0.168%           0.161%
Delay within 5%                    499              500              488              500
=================================  ===============  ===============  ===============  ===============

The top's mean ``clk`` arrival at its port registers rose from 2.324 to
2.485 ns at the slow corner (Ocalyn-CSE Integration Notes, Section 4).

2 Release 1.3.1
===============

Release 1.3.1 mends two faults at the interfaces and one in the flow
(Ocalyn-CSE Design Review, Section 8, F1 to F3). It adds no function.

* Ring node. Neither reset clears the synchronizers that carry one domain's
  reset into the other. With both resets low and ``ring_rst_n`` released
  first, the first frame at the third ring edge returns RST set and a write
  in it is rejected, and STATUS reads core in reset, at the top's node 0 and
  at a partition's own ring ports. Up to release 1.3 such a write came back
  accepted and was then cleared. After ``ring_rst_n`` alone, with the core
  running, the first frame is accepted as before.
* Queue. A ``fetch_req`` from the cycle after an accepted request to the
  cycle of its word 127 is ignored (Ocalyn-CSE Interface Specification,
  Section 4.5). Up to release 1.3 a request while words 124 to 127 were on
  ``fetch_data`` started a second fetch of 128 words. The top never sends
  one there.
* Flow. Every hold repair may pad with the kit's delay cells, which
  synthesis and every other repair still may not choose. The cells that
  hold repair added fell from 429 to 110 in the partition (78 delay cells)
  and from 740 to 499 at the top (200 delay cells).
* The stage margins were set again on the layouts of that flow (Ocalyn-CSE
  Design Specification, Section 11): 0.77, 0.32, 0.15 and 0.07 ns at the
  partition's placement, clock tree, global route and detailed route, and
  1.61, 1.32, 0.18 and 0.07 ns at the top's.
* The specifications give the overrun boundary of the design, the residual
  offset that the bin choice leaves (Ocalyn-CSE Design Specification,
  Section 3.2), the arithmetic of the transform, and twelve rules of the
  interface that were left open.

Two weaknesses come with the new flow. The delay
correlation holds 499 and 488 of the 500 worst paths within 5%, against 500
at both levels, and stands in ``signoff/pending``. Release 1.3's RTL
through the same flow missed the top's sign-off by 0.046 ns of setup and at
the slew limit of one tone-memory address pin, which a delay cell drove, so
the flow closes this design but has not been shown on others.

Release 1.3.1 is commit 9ed39d3, and its release run is runs record
release_1_3_1. One ``make signoff`` from a clean clone with an empty
``build/`` and an empty HOME exited with 0 after 59 minutes and gave
SIGNOFF PASS at both levels (31 checks passed), with every recorded figure
within 2%, the kit's extra DRC rules and the project's own checks passed
(flat timing +0.130 and +0.036 ns) and every stage's excess within its
margin. ``signoff run --release`` gave SIGNOFF PASS at both levels, and
``make handoff`` passed every check and wrote its manifest. Commit b935a11
makes the floorplan check of continuous integration follow a scan chain
through a delay cell, and a dry run of continuous integration on it
passed in 28 minutes. The release's figures against release 1.3 are
given below.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.3              1.3.1            1.3              1.3.1
=================================  ===============  ===============  ===============  ===============
Placed cells                       47,040           46,566           42,288           41,273
Cell area                          770,264 µm²      765,657 µm²      723,211 µm²      712,939 µm²
Setup slack, sign-off              +0.397 ns        +0.297 ns        +0.217 ns        +0.193 ns
Hold slack, sign-off               +0.067 ns        +0.078 ns        +0.064 ns        +0.037 ns
Power, typical                     60.7 mW          59.5 mW          303.2 mW         298.2 mW
Static IR drop                     0.127%           0.107%           0.170%           0.168%
=================================  ===============  ===============  ===============  ===============

3 Release 1.3
=============

Release 1.3 changes the function of both levels. It answers review findings
W5, W6 and L3 (Ocalyn-CSE Design Review, Sections 3 and 6), and the change
was reviewed before its RTL was written (same document, Section 7).

* A sector test in the partition's candidate window adds weaker sectors of
  a site to its candidate. At the candidate's peak sample p, every N_ID_2
  whose best-bin magnitude exceeds SECTOR_RATIO/16 of the lead's magnitude
  and that was not detected anywhere in the window joins the candidate with
  offset 0 and with the bin of the entry that gives p. An N_ID_2 detected in
  the window keeps its own maximum, bin and offset (Ocalyn-CSE Interface
  Specification, Section 4.4, and Design Specification, Section 2.3).
* SECTOR_RATIO is a new partition register at 0x08, bits [3:0], with a
  reset value of 5, and must be kept at 5. At 0 the test adds no entry.
  COMMIT copies it with registers 0x00 to 0x07. CTRL is unchanged, so
  software that writes CTRL whole keeps the test on.
* The reset value of THRESH is lowered from 0x0400 to 0x0200, the floor of
  the usage rule of W2. Through two paths a site of three equal sectors
  never reached 0x0400 in the reference model, because the window energy
  holds every sector's energy.
* Each SSS beat's sample field, bits [55:32], carries the sample of its own
  entry, the peak sample p plus the entry's offset, modulo 2^24. Up to
  release 1.2.2 it carried p for every entry of a candidate (Ocalyn-CSE
  Interface Specification, Section 6.1).
* The partition's lane magnitudes are registered as one 18-bit sum instead
  of two parts, which removes 120 flip-flops and pays for the test's area.
* Placement puts the top's tone-memory read registers under their pins, in
  the band that the pins face (runs record layout_memory_read_registers).
* The benches simulate all their runs in 7.8 s (partition) and 20.7 s
  (top), with the new cases, against 45 s and 58 s, since the ring master's
  requests now wait on one shared condition instead of one each.

The PSS report is unchanged. It lists only the N_ID_2 that passed the
threshold test at its sample, and its latency L_P stays the same, because
the sector test works from the detections that the report also takes.
Entries added by the sector test share the lead's bin and offset, so a site
of three sectors is searched as one job of three searches, 5,649 cycles
(Ocalyn-CSE Design Specification, Section 3.4).

The review and the benches found limits that stay open (Ocalyn-CSE Design
Review, Section 7). A site whose timing lies between two samples can fall
under the threshold floor whole (T1, T5). A weak sector that the test adds
can get a wrong PCI from the search, 3 of 200 sectors at -6 dB through two
paths at bin centres (T4), and 14 to 55 of some 300 searches where a second
site shares the window (T2). A neighbour cell's PSS that ends some 44
samples after the peak can join as an entry of its own N_ID_2 (T12). The
scheduler's offset select reads past the end of its offsets for the unused
N_ID_2 code 3, so equivalence at the top takes an unknown of the RTL as any
value (T13).

Release 1.3 is commit 73bc02e, and its release run is runs record
release_1_3. One ``make signoff`` from a clean clone with an empty
``build/`` and an empty HOME exited with 0 after 72 minutes and gave
SIGNOFF PASS at both levels (31 checks passed), with every recorded figure
within 2%, the kit's extra DRC rules and the project's own checks passed,
500 of 500 paths within 5% in delay and every stage's excess within the
margins of release 1.2.2. ``signoff run --release`` gave SIGNOFF PASS at
both levels. ``make handoff`` wrote every view but failed its check of the
top's timing model by 0.1 ps on one port, so its manifest was not written.
A dry run of continuous integration on the release commit passed in 35
minutes. Its figures against release 1.2.2 are given below.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.2.2            1.3              1.2.2            1.3
=================================  ===============  ===============  ===============  ===============
Placed cells                       47,120           47,040           40,588           42,288
Setup slack, sign-off              +0.375 ns        +0.397 ns        +0.129 ns        +0.217 ns
Hold slack, sign-off               +0.049 ns        +0.067 ns        +0.083 ns        +0.064 ns
Power, typical                     61.3 mW          60.7 mW          303.6 mW         303.2 mW
Static IR drop                     0.096%           0.127%           0.163%           0.170%
=================================  ===============  ===============  ===============  ===============

4 Release 1.2.2
===============

Release 1.2.2 is commit b446c35, and its release run is runs record
release_1_2_2. It holds the design of release 1.2, signed off on the kit's
standard-cell Liberty as in release 1.2.1, and changes no RTL. The work
behind it is in runs record layout_stage_margins.

* Each stage repairs setup to a target, the slack with which release 1.2
  was closed, and is judged by a margin of its level. Four layouts that
  repaired to the measured excess instead gained the partition 0.08 ns of
  sign-off slack, cost the top up to 0.19 ns and moved the top's excess by
  up to 0.33 ns.
* Each margin is the largest excess of stage slack over sign-off slack on
  the layouts that passed sign-off, plus 0.05 ns. The margins are 0.44,
  0.25, 0.10 and 0.06 ns at the partition's placement, clock tree, global
  route and detailed route, and 0.83, 0.62, 0.18 and 0.07 ns at the top's.
* Placement repairs hold once on ideal clocks after its setup repair. A
  memory's data inputs hold for up to 0.91 ns at the slow corner, and on a
  layout of release 1.0's RTL their hold buffers, 1.57 ns on one path, came
  only after the clock tree, where placement's timing could not see them.

The released layouts changed with the hold repair, and they were laid out
after the margins were set. A first clean run of commit 499c140, which set
the margins without the hold repair, passed in the same way with the final
layouts of release 1.2.

One ``make signoff`` from a clean clone of b446c35, with an empty
``build/`` and an empty HOME, exited with 0 after 55 minutes and gave
SIGNOFF PASS at both levels (31 checks passed). Every recorded figure lay
within 2%, the kit's extra DRC rules and the project's own checks passed,
and every stage's excess stayed within its margin. ``signoff run
--release`` gave SIGNOFF PASS at both levels, and ``make handoff`` passed
every check on 24 views, with the top's timing models from 0.180 ns below
to 0.004 ns above flat timing. ``runs/signoff.csv`` was written again by
``signoff run --record`` on a separate build with equal final layouts
(commit 7680e6d). Continuous integration's dry run on commit 6512eb6
passed in 25 minutes.

The headline figures of the release run are given below.

=================================  ===============  ===============
Figure                             cse_channel      ocalyn_cse
=================================  ===============  ===============
Setup slack, sign-off              +0.375 ns        +0.129 ns
Hold slack, sign-off               +0.049 ns        +0.083 ns
Placed cells                       47,120           40,588
Power, typical                     61.3 mW          303.6 mW
Static IR drop                     0.096%           0.163%
Clock insertion delay, skew        1.655, 0.134 ns  2.471, 0.139 ns
Nets within 10% in capacitance     57.8% of 4,129   53.0% of 4,558
Worst paths within 5% in delay     500 of 500       500 of 500
=================================  ===============  ===============

Flat timing of both netlists gave +0.090 ns of setup slack and +0.049 ns of
hold slack. A layout of release 1.0's RTL through the same flow did not
keep the top's placement and clock-tree margins (runs record
layout_stage_margins, Section 5).

5 Release 1.2.1
===============

Release 1.2.1 is commit 9039c04, and its release run is runs record
release_1_2_1. It changes no RTL, flow setting or layout, and the final
layout of both levels equals that of release 1.2. The work behind it is in
runs record signoff_kit_liberty.

* Sign-off reads the kit's standard-cell Liberty (revision 0.1.4), named in
  both sign-off configurations. By default it had read an older copy
  (revision 0.1.3) that gives each input pin one capacitance, where the
  kit's gives a range and setup is timed with its upper end. The
  partition's setup slack fell from +0.412 to +0.353 ns and the top's from
  +0.175 to +0.117 ns.
* Flat timing of both netlists reads each routed level as sign-off extracts
  it, where it had read the router's own extraction. Flat timing and the
  top's sign-off now give the same worst setup path, at +0.116 and
  +0.117 ns.
* Continuous integration runs the benches, coverage and mutants of both
  levels beside the flow. Its dry runs passed in 26 and 23 minutes, from
  clean clones of commits 758434e and f1a1b78.

With the stricter sign-off more endpoints came within 0.5 ns of failing,
and four stage excesses passed their margins: 0.386 and 0.192 ns at the
partition's placement and clock tree, and 0.394 and 0.013 ns at the top's
clock tree and detailed route. No endpoint that met a margin failed at
sign-off. The stage margins returned to ``signoff/pending`` and were set
again in release 1.2.2.

One ``make signoff`` from a clean clone of 9039c04 exited with 0 after 51
minutes and gave SIGNOFF PASS at both levels with the record matched. The
kit's extra DRC rules and the project's own checks passed, ``signoff run
--release`` gave SIGNOFF PASS at both levels, and ``make handoff`` passed
every check. Two earlier clean runs stopped, at commit 6085bd7 in
``make drc-extra`` and at commit 5e2a713 in ``make rc-report``, after both
sign-offs had passed.

The headline figures of the release run are given below. Cells, clock
figures and correlation are those of release 1.2.

=================================  ===============  ===============
Figure                             cse_channel      ocalyn_cse
=================================  ===============  ===============
Setup slack, sign-off              +0.353 ns        +0.117 ns
Hold slack, sign-off               +0.091 ns        +0.097 ns
Placed cells                       46,698           39,872
Power, typical                     60.9 mW          302.0 mW
Static IR drop                     0.099%           0.175%
Nets within 10% in capacitance     57.3% of 4,140   50.3% of 4,569
Worst paths within 5% in delay     500 of 500       500 of 500
=================================  ===============  ===============

Flat timing of both netlists gave +0.116 ns of setup slack and +0.033 ns of
hold slack.

6 Release 1.2
=============

Release 1.2 is commit 80cadfc, and its release run is runs record
release_1_2. It is a flow release. The synthesized netlists of both levels
are those of release 1.1 by SHA-256, and so are the ports, pins and
outlines. The work behind it is in runs record
layout_global_route_estimate.

* The tree holds the released design. Release 1.1 kept its change as a
  patch applied to a copy, and that change is now part of ``rtl/``,
  ``tb/``, ``model/``, ``tests/`` and ``flow/``.
* The global-route stage repairs setup in a session of the slow corner
  alone, on the taut-route estimate that the wire table was fitted on and
  that ``make rc-report`` measures. A session with both corners had priced
  the routes from gcell centres, about a fifth higher. Hold is repaired in
  a session of its own, and the stage's last estimate and the report's
  agree on every net.
* Every repair holds each net to a 0.75 ns edge from placement on. Weak
  gates with slow edges had multiplied the estimate's wire error, which
  left one path at each level outside 5% in release 1.1.
* Repairs after placement remove no buffers, the logic behind
  ``rpt_tready`` is kept as placement built it, and the top's tone-memory
  read registers keep their places beside the memories' pins. The top's
  placement margin became 0.65 ns, for the skew of its die-high clock tree.
* Each clock's root buffer stands beside its pin. The tree builder had
  moved the top's root 571 µm away, which made its hand-off timing model
  21 ps optimistic at the DFE inputs.
* The ground and coupling values of the wire estimate are fitted to each
  level alone.
* ``make rc-length`` measures how far long nets' routed length differs from
  their global routes. It stays within 10% for 97.7% and 96.6% of the nets,
  so the limit of the capacitance estimate is the neighbours, not length.
* The kit's extra DRC rules run at both levels side by side, and ``make
  clock-report`` gives each clock's insertion delay and skew at the
  registers.

One ``make signoff`` from a clean clone of 80cadfc exited with 0 after 58
minutes and gave SIGNOFF PASS at both levels with the record matched. The
kit's extra DRC rules and the project's own checks passed, and every stage
excess was within its margin. ``signoff run --release`` gave SIGNOFF PASS at
both levels, and ``make handoff`` passed every check, with the top's timing
models from 0.192 ns below to 0.007 ns above flat timing. Continuous
integration's dry run on the same commit passed in 49 minutes, 44 of them
in the two levels' benches, coverage and mutants one after the other.

The headline figures of the release run are given below.

=================================  ===============  ===============
Figure                             cse_channel      ocalyn_cse
=================================  ===============  ===============
Setup slack, sign-off              +0.412 ns        +0.175 ns
Hold slack, sign-off               +0.104 ns        +0.115 ns
Placed cells                       46,698           39,872
Power, typical                     59.4 mW          295.3 mW
Static IR drop                     0.098%           0.172%
Clock insertion delay, skew        1.635, 0.167 ns  2.321, 0.181 ns
Nets within 10% in capacitance     57.3% of 4,140   50.3% of 4,569
Worst paths within 5% in delay     500 of 500       500 of 500
=================================  ===============  ===============

Flat timing of both netlists gave +0.074 ns of setup slack and +0.044 ns of
hold slack, against the top's +0.175 ns at sign-off, a difference that
release 1.2.1 traced to the cell library and the extraction. The partition
sign-off excerpt is runs record signoff_cse_channel_1_2, and the top's is
signoff_ocalyn_cse_1_2.

7 Release 1.1
=============

Release 1.1 is commit d220c1b, and its release run is runs record
release_1_1. It fixes review finding W4. An N_ID_2 entry whose own
correlation peak lay 5 or more samples from its candidate's peak got a
wrong PCI, which in a drive test would have logged a wrong cell for a
neighbouring site 1.3 to 4.2 µs behind a stronger one. The design runs and
layouts of the change are in runs record eco_late_entries.

* The partition passes each entry's offset from the candidate's peak in
  its candidate word, which grows from 33 to 48 bits (Ocalyn-CSE Interface
  Specification, Sections 4.4 and 5.2). Three registers that held copies of
  a candidate were removed to stay within the partition's outline, frozen
  at 62.0%, and its netlist needs 61.7%.
* The top handles a candidate as jobs. An entry more than 2 samples from a
  job's offset leads a job of its own, the fetch writes each job's windows
  rotated to its offset, and the transform's first stage turns the samples
  moved across the window's end (Ocalyn-CSE Design Specification, Sections
  3.2 to 3.4). The top grew from 28,731 to 29,277 synthesized cells and
  from 67.5% to 68.5% of its strip.
* Each partition's output registers are kept beside its pins in the top's
  placement, without which the top's global route failed.

In the release commit the change was kept as the patch ``eco/late_entries``
beside release 1.0's sources and applied to a copy. Both levels changed, so
both were rebuilt by the flow in the frozen outline, and sign-off's
``frozen`` check compared them with release 1.0's layouts. In the reference
model, two cells 1 dB apart on one candidate lost the weaker one's PCI in up
to 97 of 100 draws at offsets from 5 to 9 samples with release 1.0, and in
none at any offset from -15 to +15, on one path or two, with release 1.1.
``sss_cycles`` stays at 2,539.

One ``make signoff`` from a clean clone of d220c1b exited with 0 after 63
minutes and gave SIGNOFF PASS at both levels in the patched copy, with the
record matched and the ``frozen`` check passed. The kit's extra DRC rules
and the project's own checks passed, ``signoff run --release`` gave SIGNOFF
PASS at both levels, and ``make handoff`` passed every check, with the
top's timing models from 0.199 ns below to 0.007 ns above flat timing.
After the clock tree the top's ``rpt_tdata[28]`` exceeded its sign-off
slack by 0.331 ns against a stage margin of 0.17 ns, and one path at each
level lay outside 5% in delay. Continuous integration's dry run on the same
commit passed in 42 minutes.

The headline figures of the release run are given below.

=================================  ===============  ===============
Figure                             cse_channel      ocalyn_cse
=================================  ===============  ===============
Setup slack, sign-off              +0.282 ns        +0.199 ns
Hold slack, sign-off               +0.100 ns        +0.116 ns
Placed cells                       48,657           43,060
Power, typical                     62.0 mW          307.7 mW
Static IR drop                     0.114%           0.164%
Nets within 10% in capacitance     51.0% of 4,351   46.8% of 4,511
Worst paths within 5% in delay     499 of 500       499 of 500
=================================  ===============  ===============

Flat timing of both netlists gave +0.170 ns of setup slack and +0.074 ns of
hold slack. The partition sign-off excerpt is runs record
signoff_cse_channel_1_1, and the top's is signoff_ocalyn_cse_1_1.

8 Release 1.0
=============

Release 1.0 is commit aa92d45, and its release run is runs record
release_1_0. It is the first release of both levels, with the outline
frozen at RTL freeze and the fitted wire table and stage margins in the
flow.

The only RTL change after the freeze is the equalizer's channel estimate,
which fixes review finding W1. Co-sited sectors at 0, -3 and -6 dB had been
given a wrong PCI, and every sector of such sites is now found on one and
two paths where the sectors share N_ID_1, at no added cycle (Ocalyn-CSE
Design Specification, Section 3.3). The change took the top from 21,716 to
28,731 synthesized cells and from 56% to 67.5% of its strip.

One ``make signoff`` from a clean clone of aa92d45 exited with 0 after 56
minutes and gave SIGNOFF PASS at both levels with the record matched. The
kit's extra DRC rules passed with no marker, the project's own checks
passed, ``signoff run --release`` gave SIGNOFF PASS at both levels, and
``make handoff`` passed every check on 24 views, with the top's timing
models from 0.238 ns below to 0.010 ns above flat timing. The stage margins
held at placement, global route and detailed route. After the clock tree
the top's ``rpt_tdata[57]`` exceeded its sign-off slack by 0.203 ns against
a margin of 0.17 ns, and no endpoint that met a margin failed at sign-off.
Continuous integration's dry run on commit 6182ae4 passed in 37 minutes.

The headline figures of the release run are given below.

=================================  ===============  ===============
Figure                             cse_channel      ocalyn_cse
=================================  ===============  ===============
Setup slack, sign-off              +0.276 ns        +0.200 ns
Hold slack, sign-off               +0.109 ns        +0.102 ns
Placed cells                       47,403           42,015
Power, typical                     61.7 mW          305.7 mW
Static IR drop                     0.108%           0.154%
Nets within 10% in capacitance     50.5% of 4,347   43.3% of 4,472
Worst paths within 5% in delay     500 of 500       500 of 500
=================================  ===============  ===============

Flat timing of both netlists gave +0.149 ns of setup slack and +0.084 ns of
hold slack. The partition sign-off excerpt is runs record
signoff_cse_channel, and the top's is signoff_ocalyn_cse.

7 Building an Earlier Release
=============================

Every release builds from its own commit with the tools installed on the
machine. The commits are listed below.

=========  ===========  ===========================
Release    Commit       Release run (runs record)
=========  ===========  ===========================
1.2.2      b446c35      release_1_2_2
1.2.1      9039c04      release_1_2_1
1.2        80cadfc      release_1_2
1.1        d220c1b      release_1_1
1.0        aa92d45      release_1_0
=========  ===========  ===========================

A release can be checked out beside the working tree and built there, for
example release 1.1::

    git worktree add ../ocalyn-1.1 d220c1b
    make -C ../ocalyn-1.1 signoff

``make release-TARGET RELEASE=COMMIT`` does the same inside ``build/``. It
exports the commit to ``build/release/COMMIT`` and runs TARGET there with
the release's own Makefile, for example ``make release-layout
RELEASE=aa92d45``. The export is laid anew only for another commit and
keeps its own build folder, so that its stages restart only where their
inputs changed. Hand-off views built this way name the release's commit.

In release 1.1 the late-entry change is a patch that ``make`` applies to a
copy under ``build/eco/late_entries/tree``, and its sign-off runs in that
copy. Release 1.2 showed that both earlier releases still build. ``make
release-rc-data RELEASE=aa92d45`` gave final layouts equal to those of the
release 1.0 run by SHA-256, and ``make release-eco-synth-LEVEL
RELEASE=d220c1b`` gave the synthesized netlists of release 1.2.

A later layout ECO starts from such a release's routed database. Its
sign-off configuration names the release's final DEF,
``build/release/COMMIT/build/layout/LEVEL/final.def``, in its ``[frozen]``
table, and compares the new layout with it.
