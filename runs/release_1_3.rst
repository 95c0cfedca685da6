.. ===========================================================================
.. release_1_3.rst : release run of both levels at commit 73bc02e
.. ===========================================================================

=============================
 Release Run, release_1_3
=============================

1 Run
=====

Release 1.3 of Ocalyn-CSE is commit 73bc02e. It adds the sector test, the
SECTOR_RATIO register and the THRESH reset of 0x0200 to the partition and
gives each SSS beat its entry's own sample (review findings W5, W6 and L3),
places the top's tone-memory read registers at their pins (runs record
layout_memory_read_registers) and speeds up both benches. It was built and
signed off from a clean clone of that commit with an empty ``build/`` and
an empty ``HOME``, with the folder of locked limits beside the clone and no
build of another run. The commands below ran from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), ``make checks``, ``make rc-report`` and
   ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and the same for
   ``signoff/ocalyn_cse.toml``, side by side, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

A first release run of commit 83ca554 passed both sign-offs and the kit's
extra DRC rules, and was stopped in ``make checks``, because a dry run of
continuous integration on the same RTL had found that the top's equivalence
proof ended with no answer (Section 8). Commit 73bc02e changes only the
equivalence setting in ``tools/``, the benches' cases (commit 87e6a32) and
documents, so the layouts of both runs are the same.

The verdicts and times are given below. The machine was shared throughout
with a dry run of continuous integration.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 72 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                12 min 4 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                29 min 55 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 23 min 44 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 15 min 44 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                28 min
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                28 min
``make handoff``                 exit 2, 1 fault in the top's model     1 min
===============================  =====================================  ===========

Every command but ``make handoff`` exited with 0 (Section 7). The two
``--release`` runs ran side by side and ended together. The verdict lines of ``make signoff`` were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The sign-off's own mutants left partition survivors 5 and 12 and top
survivors 9, 91 and 110, the same as in release 1.2.2 but for top survivor
109, which was not drawn this time.

2 Recorded Figures
==================

``runs/signoff.csv`` was written by ``signoff run --record`` at both levels
(commit 83ca554) on a separate build at commit 88f8217, whose RTL, flow
and settings equal the release's. Its final DEFs equal this run's by
SHA-256 (``fec7dcb3d64a...`` for the partition and ``53b594b03cc5...`` for
the top). Both record runs gave SIGNOFF PASS, and the record check of this
run found every figure within its 2%.

3 Against Release 1.2.2
=======================

Both levels changed, and the figures of both releases are given below, each
from its release run. Clock insertion delay and skew are the project's own
measure (``make clock-report``).

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.2.2            1.3              1.2.2            1.3
=================================  ===============  ===============  ===============  ===============
Synthesized cells                  40,551           41,196           29,277           29,340
Placed cells                       47,120           47,040           40,588           42,288
Utilization at the floorplan       61.7%            61.77%           -                -
Utilization after repair           66.4%            66.2%            76.9% of strip   78.8% of strip
Setup slack, sign-off              +0.375 ns        +0.397 ns        +0.129 ns        +0.217 ns
Hold slack, sign-off               +0.049 ns        +0.067 ns        +0.083 ns        +0.064 ns
Power, typical                     61.3 mW          60.7 mW          303.6 mW         303.2 mW
Static IR drop                     0.096%           0.127%           0.163%           0.170%
Clock insertion delay, clk         1.655 ns         1.675 ns         2.471 ns         2.454 ns
Clock skew, clk                    0.134 ns         0.165 ns         0.139 ns         0.200 ns
Nets within 10% in capacitance     57.8% of 4,129   56.8% of 4,414   53.0% of 4,558   52.1% of 4,953
Worst paths within 5% in delay     500 of 500       500 of 500       500 of 500       500 of 500
=================================  ===============  ===============  ===============  ===============

The skew of release 1.3 is the spread of all registers' arrivals that
``make clock-report`` now prints. Its 1st to 99th percentile spread is
0.138 ns in the partition and 0.172 ns at the top. The sign-off's own skew
figure is 0.158 ns and 0.190 ns. The top's placed cells rose by 1,700 and
its setup slack by 0.088 ns. On one RTL the read registers placed at their
pins moved the flow's final slack from -0.026 to +0.030 ns (runs record
layout_memory_read_registers).

Flat timing of both netlists gave +0.157 ns of setup slack (func, slow) and
+0.046 ns of hold slack (func, fast), against +0.090 and +0.049 ns in
release 1.2.2::

    mode   corner           wires                clocks      setup WNS setup TNS  hold WNS  hold TNS
    func   slow_1p08V_125C  extracted            propagated      0.157     0.000     0.207     0.000
    func   fast_1p32V_m40C  extracted            propagated      1.420     0.000     0.046     0.000
    shift  slow_1p08V_125C  extracted            propagated      1.292     0.000     0.207     0.000
    shift  fast_1p32V_m40C  extracted            propagated      4.057     0.000     0.046     0.000
    flat-timing: PASS

4 Tests That Failed on Release 1.2.2
====================================

The reference model's site table (model run sector_table) was run with the
model of release 1.2.2 (commit b446c35) and with this release's. Its judged
rows are sites at bin centres, 200 a row, at THRESH 0x0200 and at each
model's reset value. Release 1.2.2 failed 8 of the 12 judged rows, this
release 2 (the wrong PCIs of finding T4, which stay open)::

    release 1.2.2                                          missing  no PCI  wrong
    bin centre one path   0x0200    -6dB                       198     198      0 FAIL
    bin centre one path   reset     -3dB                       200     200      0 FAIL
    bin centre one path   reset     -6dB                       200     200      0 FAIL
    bin centre two paths  0x0200    -3dB                        60      60      0 FAIL
    bin centre two paths  0x0200    -6dB                       200     200      0 FAIL
    bin centre two paths  reset      0dB                        39      39      0 FAIL
    bin centre two paths  reset     -3dB                       200     200      0 FAIL
    bin centre two paths  reset     -6dB                       200     200      0 FAIL
    rows failing: 8 of 12 judged, 200 sites a row

    release 1.3
    bin centre two paths  0x0200    -6dB                         0       3      3 FAIL
    bin centre two paths  reset     -6dB                         0       3      3 FAIL
    rows failing: 2 of 12 judged, 200 sites a row

Model run false_reports (one-sector sites at 6 to 30 dB over noise on one
and two paths, two-sector sites through two equal paths 6 and 8 samples
apart, each at 17 frequencies from -20 to +20 kHz, and 400 draws of noise
alone) reported no absent N_ID_2, no early report and nothing on noise with
either model (``rows failing: 0 of 21``). With SECTOR_RATIO at 4 the same
run fails 5 of its rows.

The benches of this release were run on the RTL of release 1.2.2 (commit
b446c35). The partition bench failed its runs basic, cosited and resets,
and the top bench its runs basic, cosited, offset, windows and resets, for
example::

    ERROR 653.7 ns cycle 101: after reset: register 02 reads 04, expected 02
    ERROR 1553.7 ns cycle 240: after reset: register 08 reads 00, expected 05
    ERROR ... SSS beat 800000aa9b80cd28 on channel 0 (sample 170, PCI 622, bin 0), expected 0000b09b8
    ERROR ... late_entries: PCI 622 at sample 176, offset 6 from the candidate at 170 on channel 0, never reported
    ERROR ... late_entries: PCI 956 at sample 179, offset 9 from the candidate at 170 on channel 0, never reported
    ERROR ... site_reset: PCI 121 of the site at sample 200 on channel 0 never reported

With THRESH written to 0x0200 first, the partition bench's site_reset
candidates on release 1.2.2 lacked every sector-test entry, for example
``candidate 0: got 0000000190ca, expected 0000000191ea``. On this release
both benches pass every run (Section 1).

5 Stage Margins and Correlation
===============================

Each stage's largest excess is within its margin at both levels, and no
endpoint that met a margin failed at sign-off. The margins were set in
release 1.2.2, before the RTL of this release existed, and were not changed::

    cse_channel
    stage         margin   ends  largest     99% all ends  failed  verdict  endpoint of the largest
    place           0.44     43    0.351   0.351    1.862       0  pass     u_peak.g_lane[0].sum[16]$_DFFE_PP0P_/D
    cts             0.25     43    0.177   0.177    0.541       0  pass     g_lane[5].u_lane.pair_im[34]$_DFF_PP0_/D
    global_route    0.10     43    0.013   0.013    0.390       0  pass     u_peak.u_window.sector[1]$_DFFE_PP0P_/D
    route           0.06     43    0.004   0.004    0.046       0  pass     u_queue.read_q[19]$_DFF_P_/D
    ocalyn_cse
    place           0.83    138    0.669   0.652    1.564       0  pass     g_lane[10].u_lane.real_sum[15]$_DFF_P_/D
    cts             0.62    138    0.256   0.241    1.661       0  pass     g_lane[16].u_lane.imag_sum[16]$_DFF_P_/D
    global_route    0.18    138    0.039   0.029    0.202       0  pass     g_lane[27].u_lane.imag_sum[20]$_DFF_P_/D
    route           0.07    138    0.065   0.054    0.077       0  pass     u_report.rpt_tdata[16]$_DFFE_PP0P_/D

The top's margin after detailed routing holds with 0.005 ns to spare. The
FFT's write fan-out, the chains of single-load buffers and the final
stage's downsizing of a memory read buffer, which runs record
layout_stage_margins names, did not set an excess on these layouts. The
delay correlation holds at 500 of 500 paths at both levels (ratios 0.971
to 1.017 at the partition and 0.983 to 1.045 at the top). The capacitance
correlation stays missed at 56.8% and 52.1%, listed in ``signoff/pending``.
The report ended with ``rc report: every target met or listed``.

6 Own Checks and Clocks
=======================

The kit's extra DRC rules passed at both levels, and the project's own
checks all passed::

    XPROP PASS cse_channel: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    XPROP PASS ocalyn_cse: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    SCAN PASS cse_channel: 8 chains, longest 664 flops
    SCAN PASS ocalyn_cse: 8 chains, longest 3382 flops
    flat-timing: PASS
    tm2_spacing: cse_channel PASS, 0 TopMetal2 shapes, 0 wide
    tm2_spacing: ocalyn_cse PASS, 91 TopMetal2 shapes, 0 wide
    equiv: cse_channel at stage final, exit 0 after 19 s
    equiv: ocalyn_cse at stage final, exit 0 after 29 s

The top's equivalence takes an unknown of the RTL as any value (Section 8).
``make clock-report`` gave::

    cse_channel
    clock        pins     mean      min      max     skew    1-99%
    clk          4647    1.675    1.592    1.757    0.165    0.138
    ring_clk      142    0.465    0.453    0.471    0.018    0.017
    ocalyn_cse
    clk          5078    2.454    2.407    2.607    0.200    0.172
    ring_clk       96    1.287    1.282    1.300    0.018    0.018

7 Hand-off
==========

``make handoff`` wrote the views of both levels, and its check of the top's
timing model against flat timing failed on one port by 0.1 ps::

    Model slack minus flat slack, allowed from -0.360 to +0.020 ns
    corner             check   ports    min_ns    max_ns  lowest             highest
    slow_1p08V_125C    setup     192   -0.1909   +0.0006  dfe0_gain[3]       scan_in[7]
    slow_1p08V_125C    hold      192   -0.2123   +0.0201  dfe0_gain[1]       dfe3_q[2]
    typ_1p20V_25C      setup     192   -0.0978   +0.0005  dfe0_gain[3]       scan_in[7]
    typ_1p20V_25C      hold      192   -0.1193   +0.0165  dfe0_gain[1]       dfe0_q[2]
    fast_1p32V_m40C    setup     192   -0.0825   +0.0003  dfe2_gain[5]       scan_in[7]
    fast_1p32V_m40C    hold      192   -0.1204   +0.0159  dfe2_gain[5]       dfe3_q[2]
    fault    slow_1p08V_125C: dfe3_q[2] hold slack 0.4199 in the model, 0.3998 flat (+0.0201)
    FAIL ocalyn_cse: 1 faults

The bound of +0.020 ns is derived in the Ocalyn-CSE Design Specification,
Section 11, from 11 ps of table interpolation and a few picoseconds of the
clock pin's wire, which the model lumps. The cause of the further 0.1 ps was
not traced in this run, and the bound was not changed. The check stops
``make handoff`` before the other checks and the manifest. The other checks
were then run alone in the same clone and passed, and the manifest was not
written::

    PASS cse_channel: every pin labelled on its shape
    PASS ocalyn_cse: every pin labelled on its shape
    PASS cse_channel func: every name matched, nothing left to resolve
    PASS cse_channel shift: every name matched, nothing left to resolve
    PASS ocalyn_cse func: every name matched, nothing left to resolve
    PASS ocalyn_cse shift: every name matched, nothing left to resolve
    PASS cse_channel: same netlist, every instance supplied
    PASS ocalyn_cse: same netlist, every instance supplied

The item stands in ``signoff/pending``. The model's hold slack at
that port is 0.42 ns. ``make pictures`` drew both layout pictures anew, and
they are committed with this record. ``make rc-length`` passed, with the
routed length within 10% of the taut global route for 98.2% of the long
nets.

8 Continuous Integration
========================

A dry run of ``bash .ci/run`` from a clean clone of commit 87e6a32, with an
empty ``HOME``, failed after 35 minutes: every bench, coverage and mutant
check passed at both levels, but the top's equivalence proof ended with no
answer after 377 s::

    equiv: ocalyn_cse at stage final, exit 2 after 377 s
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The scheduler's new offset select reads past the end of its offsets for
the unused N_ID_2 code 3, which the RTL gives as unknown, and the proof took
that unknown as a free input (Ocalyn-CSE Design Review, T13). Writing the
select out changed the top's netlist, and its first layout stopped at
global route with congestion (run select_written_out), so the RTL was kept
and commit 73bc02e lets an unknown of the RTL take any value at the top.
The proof then passed in 42 s on the same netlist, and a netlist with one
AND made an OR was found not equivalent. A second dry run from a clean
clone of commit 73bc02e passed in 35 minutes (2,124 s), sharing the machine
with this release run::

    ci: make check passed in 35 minutes

9 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no fill
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
* a layout of release 1.0's RTL with the read registers placed at their
  pins
