.. ===========================================================================
.. design_review.rst : review findings and their fixes
.. ===========================================================================

============================
Ocalyn-CSE Design Review
============================

1 Plan Review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Every finding was shown by a concrete failing case, and the plan was
then fixed. The findings are listed below with the fix as built and the test
or run that covers each.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix                                       Covered by
===  ========  ========================================  ========================================  ==============================
R1   high      The output stage learns of a handshake    ``rpt_tready`` is the one exception to    top bench, runs test=stalls
               one cycle late when ``rpt_tready`` only   pin registration. It drives the load of   and test=long_stalls, with a
               reaches a pin register. With              the output register and the queue reads   protocol monitor. Sign-off
               ``rpt_tready`` high every beat is sent    directly, with 3.35 ns available. The     setup timing of
               twice, and otherwise a beat is lost or    next beat comes from registered state     ``rpt_tready`` in func.
               TVALID falls before its handshake.        alone, so no skid register is needed.
R2   high      A three-sector site (PCI 300, 301 and     One PSS beat per channel and sample       top bench, run test=cosited,
               302) peaks on one sample. Only the        lists every N_ID_2 above threshold with   three sectors on one channel
               strongest sector was reported and         its bin and magnitude. A candidate lists  while the others report in the
               queued, and the other two were never      each N_ID_2 with its bin, and the top     same samples.
               identified. Three beats per sample would  searches once for each.
               raise the worst report wait to 57
               cycles.
R3   high      A cell 15 kHz off leaves a quarter to     The bin frequency of the candidate is     top bench, run test=basic,
               half a subcarrier of offset in the FFT.   removed before the search, which leaves   cells at -20, -15, -9, -5, +5,
               Noise-free arithmetic gave a wrong        at most 5 kHz. The rotation is folded     +12, +15 and +20 kHz.
               N_ID_1 for 60 of 1,008 cells at 15 kHz    into the FFT's twiddle factors            Reference model test of the
               and 869 at 20 kHz.                        (``cse_derotate``).                       search at each bin centre and
                                                                                                   at -20 and +20 kHz.
R4   medium    An SSS offset counted from the peak put   The offset counts from PSS start to SSS   both benches, runs test=offset
               the window over the next PBCH symbol.     start (274 by default, at most 380). The  (offset 380 on channel 1, 274
               Waiting for that symbol made the PSS      copy starts once the last SSS sample is   on the others) and test=burst
               start 528 samples old, beyond the         taken. A candidate whose PSS has left     (both slots full, drop
               512-sample history.                       the history, or that finds both slots     counted), with the fetched
                                                         full, is dropped and counted.             windows checked word by word.
R5   medium    Even and odd banking puts butterfly       The bank of a point is the XOR of all     assertion in ``cse_tone_mem``
               partners of span 2 to 64 in one           bits of its address, the symbol bit       that no macro takes two
               single-port macro, and Y_pss(k) with      included.                                 accesses in a cycle, active in
               Y_sss(k) too. A candidate then takes                                                every top run. Bench figure
               3,312 to 4,836 cycles.                                                              sss_cycles in top bench run
                                                                                                   test=workload.
R6   medium    With ``rpt_tready`` low for 2,000         Each PSS report carries its age. One      top bench, run
               cycles, queued PSS reports left up to     that can no longer be taken within 52     test=long_stalls, lost bit
               1,949 cycles late with no mark, and the   cycles is discarded, counted and marked   and PSS_LOST against the
               processor timestamped them wrongly.       in the next beat of its channel. S1       monitor's count.
                                                         refines the rule for a beat already
                                                         offered.
R7   medium    ``rst_n`` alone reset the shadows while   The ring register file, the shadows and   both benches, run test=resets,
               the ring kept the programmed values,      both ends of each handshake are cleared   each domain alone in
               lost a commit in flight and left a        by either reset, synchronized into their  mid-commit and mid-read, both
               status read waiting. ``ring_rst_n``       own domain. A ring read during a core     at minimum length from a
               alone during a commit let the shadows     reset returns the core-in-reset status    random start state.
               capture a mix of old and default bits.    without a handshake. The minimum reset
                                                         length follows from the slower clock.
R8   medium    A lone candidate also waits for its       sss_cycles counts the interval between    top bench, run test=workload,
               fetch, about 2,680 cycles in all, which   SSS reports while candidates wait. The    bench figures sss_cycles and
               is over 2,600 if the goal is read as      idle-start latency is stated separately   sss_idle_latency_cycles.
               latency.                                  in the Ocalyn-CSE Design Specification,
                                                         Section 3.4.
R9   medium    The SRAMs' supply pins are on Metal4      Metal5 straps cross every SRAM at both    sign-off macro and grid checks
               only, and the top's grid used TopMetal1   levels and are tied to the grid above.    at the top, and the
               and TopMetal2 only. The four top macros                                             unconnected-supply check of
               had unconnected supplies.                                                           the CI flow.
R10  low       At ``LANES`` = 4 the pass rule gave 8 +   Pass p tests min(2 LANES, 12 - 2 LANES    reference model test of the
               8 tests for 12 hypotheses.                p) hypotheses.                            pass schedule for ``LANES``
                                                                                                   from 2 to 8.
R11  low       4 x 530 + 3 x 25 = 2,195 µm in a 2,250    The margins are 30.24 µm on every side,   floorplan check in CI
               µm die leaves edge margins of 27.5 µm,    and the die's height and width are        (margins, channels, pin
               below 30 µm.                              derived from them in the Ocalyn-CSE       sides).
                                                         Design Specification, Section 7.2.
===  ========  ========================================  ========================================  ==============================

2 Second Review
===============

A second review worked further cases through the plan. Its four findings are
listed below with their outcome in this design. The rules that resulted are
stated in the Ocalyn-CSE Interface Specification, Sections 6.2, 7.1 and 8.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix                                       Covered by
===  ========  ========================================  ========================================  ==============================
S1   high      A PSS report reaches the output register  Only reports not yet offered are          top bench, runs test=stalls
               45 cycles after its sample and TVALID     discarded. An offered beat is held until  and test=long_stalls.
               rises. The receiver holds TREADY low      it is taken. If it is taken more than 52
               until cycle 65. Discarding the report at  cycles after its sample, a late notice
               cycle 52 would withdraw an offered beat,  beat with its sample index and age is
               which AXI4-Stream forbids, and holding    the next beat sent.
               it delivers the report at cycle 65 with
               nothing to show that it is late.
S2   high      Two co-sited sectors near 0 Hz are        Fetch and release are separate. The slot  partition bench, run
               detected in the bins of -5 and +5 kHz,    stays full until the top strobes          test=basic, which fetches
               so the candidate needs two transforms.    ``cand_release``, and the top fetches it  slots twice and checks that a
               ``fetch_req`` had already taken the       again with the new rotation for each      slot stays until its release.
               candidate from the queue and the FFT had  distinct bin, transforming once per bin.  Top bench, run test=windows:
               overwritten pair A, which left no                                                   PCI 600 and 602 at -5 kHz and
               samples for the second transform.                                                   601 at +5 kHz on one timing,
                                                                                                   two transforms and a second
                                                                                                   fetch, all three PCIs checked.
S3   medium    ``ring_rst_n`` alone, asserted just       Each domain takes the other domain's      both benches, run test=resets,
               before a ``clk`` edge, reset the shadow   reset through a synchronizer and applies  each reset alone at minimum
               registers asynchronously while the        it as a synchronous clear. The minimum    length in each cycle of a
               ``clk`` logic that reads them was         reset length covers that synchronizer.    commit and a snapshot.
               running.
S4   medium    Ring writes during or just after a main   A write that arrives while the node's     top bench, run test=resets
               reset were lost without notice.           register file is in reset, or while a     (writes during each reset).
                                                         commit or snapshot is pending, returns    Partition bench, run
                                                         with REJ set and changes nothing. The     test=basic (writes and reads
                                                         master repeats such a write.              while a commit or snapshot is
                                                                                                   pending).
===  ========  ========================================  ========================================  ==============================

3 Weaknesses of the Design
==========================

The weaknesses below were found in the built design by the reference model.
They are listed with their severity, their status and what covers them.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix or reason for none                    Covered by
===  ========  ========================================  ========================================  ==============================
W1   medium    The equalizer Z(k) = Y_sss(k)             Fixed. The estimate of each N_ID_2 is     reference model tests of the
               conj(Y_pss(k)) d_pss(k) took its channel  formed over blocks of 16 tones, the       estimate and of sites of three
               estimate from a PSS symbol that holds     three N_ID_2 separated by the inverse     sectors on one and two paths.
               every co-sited sector. Without noise,     Gram matrix of each block, while the PSS  Top bench run test=cosited,
               three equal sectors at one timing were    and SSS transforms run (Ocalyn-CSE        with the cases cosited,
               told apart by a ratio of winner to        Design Specification, Section 3.3).       site_flat and site_paths.
               runner-up of 1.31 at best and 1.15        sss_cycles stays at 2,539. Over 200
               typically. With sectors at 0, -3 and -6   model sites the weakest sector's phase
               dB the two weaker got a wrong PCI (ratio  margin (5th percentile) rose from 0.24
               0.46 to 0.5).                             to 1.31 (0, -3, -6 dB) and from 0.71 to
                                                         1.98 (equal) on one path, and from 0.15
                                                         to 0.96 and from 0.64 to 1.47 on two
                                                         paths. Wrong PCIs fell from 207, 43, 291
                                                         and 112 of 600 to none. Those sites
                                                         share one N_ID_1, and sites of several
                                                         stay open (Ocalyn-CSE Design
                                                         Specification, Section 3.3). The cosited
                                                         bench case rose from 1.28, 1.33 and 1.30
                                                         to 2.43, 2.32 and 2.10. An N_ID_2 whose
                                                         own peak lies 5 or more samples after
                                                         its candidate's is now lost.
W2   low       With THRESH at 0x0100 a cell 12 dB above  Usage rule. THRESH is kept at 0x0200 or   model run false_reports (no
               the noise is also detected 128 samples    above, where no such detection appears    report 128 samples early at
               before its peak, where the cyclic prefix  (Ocalyn-CSE Design Specification,         0x0200). The bench cases use
               of the PSS symbol matches the last taps   Section 2.3). The reset value is 0x0200   0x0200 to 0x0400, but for the
               of the replica.                           from release 1.3, 0x0400 before.          site cases at 0x0140.
W3   low       The magnitude max + min/2 can be 11.8%    Accepted. The reference model makes the   partition bench, every case,
               high, more than the difference between    same choice bit for bit. Without noise    reports checked bit for bit.
               the magnitudes of two bins midway         the bin choice leaves the residual        Reference model test of the
               between their centres. A cell at +12 kHz  offset of Ocalyn-CSE Design               search at +12 kHz in the +5
               can report the +5 kHz bin, and the        Specification, Section 3.2. A cell at 6   kHz bin and at +6.5 kHz in the
               derotation then leaves 7 kHz.             dB was found in 100 of 100 draws at 7     +15 kHz bin. Model run
                                                         kHz and at 8.5 kHz of residual, phase     residual_offset, the bin
                                                         margin 2.88 and 2.58 (5th percentile).    choice on clean cells.
                                                         Co-sited sites at 0, -3 and -6 dB were
                                                         all found at 7 kHz (300 sectors, 1.07).
                                                         At 8.5 kHz 6 of 300 sectors, all at -6
                                                         dB, got a wrong PCI, which stays open.
                                                         The search at the largest residual of
                                                         that section has not been measured.
W4   high      A candidate lists every N_ID_2 detected   Fixed in release 1.1. The candidate word  reference model run
               within its 16-sample window at the peak   gives each entry's offset from the peak,  late_entries, 100 draws at each
               of the largest. An entry whose own peak   and an entry more than 2 samples from a   offset from -15 to +15 on one
               lies 5 or more samples after that peak    job's offset gets a job of its own,       and two paths. Top bench, run
               gets a wrong PCI: 9 of 100 at 5 samples,  whose windows are rotated to its timing   test=windows, case late_entries
               73 at 6 and 91 to 97 at 7 to 9 (one       (Ocalyn-CSE Design Specification,         (entries at -6, -5, +6, +7 and
               path), and 4 to 89 of 100 from 4 to 9 on  Sections 3.2 and 3.4). No wrong PCI in    +9, every bin). Partition
               two paths. Entries 6 or more samples      any draw from -15 to +15, on one path or  bench, every candidate word
               early fail as well.                       two. sss_cycles stays at 2,539.           checked whole.
W5   medium    A sector 6 dB below the strongest of its  Fixed in release 1.3 by the sector test   model runs sector_table and
               site holds about a seventh of the         at the candidate's peak sample            false_reports. Top bench run
               window's energy. Its M^2/E is about 400   (Ocalyn-CSE Interface Specification,      test=cosited, case site_reset
               on one path and 218 to 397 on two, below  Section 4.4). Model run sector_table at   at reset values with draws not
               the THRESH floor of 0x0200 (512), so the  bin centres: such sectors missing from    tuned; partition bench, the
               partition never reports it at the usage   their candidates at 198 of 200 sites on   same case.
               rule of W2.                               one path at 0x0200 in release 1.2.2, at
                                                         none in 1.3, on one path and two, at
                                                         0x0200 and at the reset value.
W6   medium    Through two paths, a sector 6 dB below    Fixed in release 1.3, as W5. Model run    model run sector_table; top
               the strongest of its site is missing      sector_table, two paths at bin centres:   bench case site_reset,
               from the candidate at 117 of 200 sites,   sectors at -6 dB missing at 200 of 200    channels 1 and 2 (two paths).
               even at THRESH 0x0140.                    sites at 0x0200 in release 1.2.2, at
                                                         none in 1.3. Three of the 200 get a
                                                         wrong PCI from the search (finding T4,
                                                         open).
===  ========  ========================================  ========================================  ==============================

4 Review of the Built Design
============================

The design as built departs from the plan in a few places: the threshold
test by square root, the bin rotation folded into the FFT, one multiplier
for both the FFT and the equalizer, the staggered SSS lanes, the report
stage without a skid register, separate fetch and release, and the ring
node's rules. These were reviewed in the same way as the plan, from the
requirements, the plan and the specifications. The findings and the other
faults found since are listed below.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix                                       Covered by
===  ========  ========================================  ========================================  ==============================
B1   medium    ``ring_rst_n`` falls while a commit is    The ring register file, the ring end of   partition bench, run
               being loaded. The ring register file was  each handshake and the status copies are  test=resets (each reset swept
               cleared asynchronously in the same        cleared on ``ring_clk`` edges by a reset  across a commit and a
               instant, inside the setup window of the   whose assertion is synchronized too. The  snapshot). The mix itself is
               shadows, which could take a mix of old    core sees the ring reset within two       not visible in a zero-delay
               and reset bits until the synchronized     cycles and stops loading before the file  simulation.
               clear arrived two cycles later.           changes.
B2   low       ``rst_n`` falls just before the ring      The core's snapshot registers are never   partition bench, run
               side copies a completed snapshot. The     reset and change only when a snapshot is  test=resets. As for B1, the
               core's snapshot registers were cleared    taken.                                    race is not visible in
               asynchronously inside the copy's setup                                              simulation.
               window.
B3   low       STATUS[1] cleared one ring cycle before   STATUS[1] stays set until the ring side   partition bench, every run
               the status copies took the new values,    has copied the snapshot.                  that reads the counters: a
               so a read served in that cycle returned                                             read right behind SNAP must
               the previous snapshot with no pending                                               return the last snapshot.
               mark.
B4   low       The ring inputs of a node reached 72      A register at the pins. A node now        both benches, every ring
               flip-flops through logic, against the     passes a byte on two ring cycles later.   frame (return after two ring
               rule that every synchronous port is                                                 cycles a node).
               registered at its pins.
B5   medium    The outline was derived with channels of  The channels are two rows wide and the    floorplan check in CI, runs
               seven rows and a strip width set by the   margins 30.24 µm. The partitions are 150  layout_tone_stack,
               tone memories at mid-height, which gave   rows high, and the tone memories stand    layout_partition_height,
               7.22 mm², over the 7 mm² target.          at the north end of a strip of 510 µm.    layout_stack_column and
                                                         The die is 2,936.64 x 2,351.16 µm, 6.905  layout_first_route.
                                                         mm² at an aspect of 1.25.
B6   low       Flat timing in shift mode missed by       The partition keeps 4 ns of the reset     flat timing check
               0.304 ns on ``rst_n`` into ``u_chan3``:   bound and the top 2 ns. The flow repairs  (``make flat-timing``), and
               each level met the 6 ns bound alone, but  with the scan controls free, so the       sign-off recovery slack in
               the top's route and the partition's       reset bypass of shift is built to that    shift at both levels.
               reset tree added to 5.7 ns plus wire.     share (at first it stayed at 5.07 ns).
===  ========  ========================================  ========================================  ==============================

5 Review of the Equalizer Change
================================

The channel estimate that fixed W1 changes the top's architecture, so it was
reviewed in the same way, from the requirements, the plan, the
specifications and the RTL. A monitor that marked each of the 24 block
values final only once both parts were solved saw no stale read in ten bench
runs (one, two and three N_ID_2, two bins, back-to-back candidates, resets).
The last value is written at least 348 cycles before the first search reads
it. The sums, weights and products were recomputed at the largest input and
fit their widths. The findings are listed below.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix or status                             Covered by
===  ========  ========================================  ========================================  ==============================
V1   high      The RTL of the estimate alone fails the   The RTL, the model, the cases and the     top bench, every run
               top bench, since the expected metrics     bench land together.
               of the cases still follow the old
               equalizer.
V2   medium    The README and Sections 1 and 7 of the    The documents follow the layout of the    README, Ocalyn-CSE Design
               specification describe the design         estimate.                                 Specification, Sections 1
               before the estimate (frozen RTL, W1                                                 and 7
               accepted, a strip at 56% utilization).
V3   low       The assertion that no search reads an     Open. A search would have to start        none beyond the monitor runs
               estimate while it is solved samples the   about 5 cycles early to read a stale      above
               solving flag, which falls 4 cycles        value, against the 348 cycles of margin
               before the last value of block 7 is       measured.
               stored, one cycle after the read.
V4   low       No run reset the top while the estimate   Fixed in the bench. rst_n now falls with  top bench, run test=resets
               was solved. In test=resets every rst_n    clk stopped 20 cycles into an SSS
               came with the estimate idle.              transform, while the separation pass
                                                         runs, and the candidate replayed after
                                                         it must give its three results again.
V5   low       The search still reads Y_pss(k) on every  Open, as a cost in power only. The        Ocalyn-CSE Design
               tone, though nothing uses it: 1,552       specification says so (Section 3.2).      Specification, Section 3.2
               macro reads of no use in each search.
===  ========  ========================================  ========================================  ==============================

6 Review of the Late-Entry Change
=================================

The change of release 1.1 for W4 was reviewed in the same way, from the
requirements, the plan, the specifications and the RTL. The queue was
compared with release 1.0's cycle by cycle under random traffic (8 seeds of
1 million cycles and 15 of 2 million) with every coincidence of copy,
release, fetch and push, and the fetch with 8,000 random fetches at every
offset from -15 to +15 with word gaps, checking every point and bank. No
mismatch was found. The findings are listed below.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix or status                             Covered by
===  ========  ========================================  ========================================  ==============================
L1   medium    A tree that holds the change in place     Fixed. The sources of release 1.0 stay    make signoff from a clean
               and also names the change as a patch      in the tree, and the change is the patch  checkout (run release_1_1),
               builds release 1.1 twice and compares it  in eco/late_entries, which make applies   and continuous integration,
               with itself, and without the patch no     to a copy. Release 1.2 folds the change   which builds the copy.
               target builds.                            into the tree, and 1.1 builds from its
                                                         commit.
L2   medium    Sectors of one site whose timing lies     Fixed. An entry within 2 samples of the   reference model run
               between two samples peak on neighbouring  lead's offset joins the lead's job        site_table, case of timing
               samples, so a job for each offset gave    (Ocalyn-CSE Design Specification,         between samples. Top bench,
               185 of 200 such sites two jobs and 13     Section 3.4): 1.07 jobs a site, as in     run test=windows, case
               three, 980 cycles each beyond the first,  release 1.0.                              late_entries, whose beat order
               with no PCI gained.                                                                 differs under the two rules.
L3   low       The SSS beat carries the candidate's      Fixed in release 1.3. Each SSS beat       reference model test of the
               peak p, not the entry's own peak, so two  gives p plus its entry's offset, modulo   late entries' samples; top
               entries of one candidate 6 and 9 samples  2^24 (Ocalyn-CSE Interface                bench, every SSS beat's sample
               late are both reported at p.              Specification, Section 6.1).              against its candidate's peak
                                                                                                   and offset (case late_entries,
                                                                                                   +6 and +9).
L4   low       The documents described release 1.0 in    Fixed.                                    this document, Ocalyn-CSE
               W4, in the estimate tables of Section                                               Design Specification, Section
               3.3 and in the sentence on co-sited                                                 3.3
               rows.
L5   low       An early entry's window holds -t          Accepted. No wrong PCI from -15 to -1     reference model run
               samples of the next symbol, which the     in the model's draws.                     late_entries
               rotation cannot correct.
===  ========  ========================================  ========================================  ==============================

The review did not check timing (the sign-off does), the netlists' simulation
(the sign-off's gate simulation does), LANES other than 6, and resets in each
cycle of a fetch with an odd offset.

7 Review of the Sector Test Change
==================================

The sector test, its ratio (first planned as a field of CTRL), the THRESH
reset of 0x0200 and the entry's own sample in the SSS beat were reviewed in
the same way, from the requirements, the plan, the specifications, the
reference model and the RTL that the change will alter, before that RTL was
written. The model
runs named in the Ocalyn-CSE Design Specification, Section 2.3 were repeated
and gave its figures (ratios 0.62, 0.44 and 0.09 on one path and 0.55, 0.36
and 0.17 on two, a largest M^2/E of 983, 39 of 200 sites lost at 0x0400, no
absent N_ID_2 in 2,040 sites). Further model runs placed one and two sectors
at every 1 kHz from -20 to +20 kHz at 12 to 30 dB, with and without data
symbols around the burst, and covered timing between samples, two sites in
one window, other two-path channels, the cyclic prefix of W2 and 8 million
samples of noise alone. Noise alone gave a largest M^2/E of 486, and 128
samples before a cell's peak the largest was 340, so neither reaches 0x0200.
The sector test lies outside the report path, so the sample interval of 32
cycles and L_P of 40 cycles are unchanged. The findings are listed below,
with the state of each once the RTL was written.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix or status                             Covered by
===  ========  ========================================  ========================================  ==============================
T1   high      A site whose timing lies between two      Open. The threshold test must find the    runs of the review only; no
               samples loses up to 3.9 dB at its peak    strongest sector first, so the sector     run in the tree draws timing
               sample, and its lead falls under THRESH   test cannot help, and a lower THRESH      between samples.
               0x0200, so no report, candidate or        breaks the usage rule of W2. The
               sector test follows. With the timing      Ocalyn-CSE Design Specification, Section
               drawn uniformly between samples (400      2.3 states the loss.
               sites, 18 dB, reset values) three equal
               sectors on two paths gave no candidate
               at 96 sites, and sectors at 0, -3 and -6
               dB at 30 (91 of 1,200 sectors missing).
               At half a sample 190 of 200 equal sites
               were lost. Every model run of the
               Ocalyn-CSE Design Specification, Section
               2.3 places cells on whole samples.
T2   high      Two sites of sectors at 0, -3 and -6 dB   Open. A rule that keeps sector entries    model run two_sites at
               through two paths share a window, the     out of a window whose kept entries lie    SECTOR_RATIO 0 and 5: right
               second 0 to 15 samples later, 3 dB        more than 2 samples apart changed none    PCIs 99 to 150 and 245 to 278
               weaker or stronger, at one bin or at      of these results, because the second      of 600, wrong 0 to 6 and 14 to
               opposite bins (100 draws each). Only the  site's sectors mostly stay under THRESH.  55 of some 300 searches.
               entries that the sector test adds differ  The weak sectors are real and their
               between the two settings. With            searches see the other site's SSS. A
               SECTOR_RATIO 4, 27 to 59 of about 300     winner-to-runner-up figure in the SSS
               searches gave a PCI of neither site,      beat is the planned fix.
               against 0 to 3 of about 105 with
               SECTOR_RATIO 0.
T3   medium    Two sectors (0 and 0 dB, or 0 and -1 dB)  Fixed. SECTOR_RATIO resets to 5 and must  model run false_reports, rows
               through two equal paths, the second 6 or  be kept there. At 4 the run put an        of two-sector sites through
               8 samples late and inside the cyclic      absent N_ID_2 into 20 of 2,040            two equal paths 6 and 8
               prefix. The absent N_ID_2 reached 0.259   candidates of two-sector sites through    samples apart, which fail at
               of the lead and joined 1 or 2 of 500      equal paths, at 5 into none, and model    4.
               candidates at SECTOR_RATIO 4, each        run sector_table misses no sector at 5.
               giving a PCI that does not exist (metric
               7,000 to 9,900, against 18,390 or more
               for real sectors). On the channel of
               Section 3.3 two-sector sites reach 0.20,
               above the 0.17 of Section 2.3, which
               comes from one-sector sites.
T4   medium    Model run sector_table fails 2 of its 12  Open. The Ocalyn-CSE Design               model run sector_table, 2 of
               judged rows. Through two paths at a bin   Specification, Section 2.3 states the     12 judged rows failing,
               centre, 3 of 200 sectors at -6 dB get a   wrong PCIs, which come from the search    listed.
               wrong PCI at THRESH 0x0200 and at reset,  of a correct candidate, and the run
               and 9 of 200 at up to 20 kHz (listed      keeps the two rows as failing.
               rows). Such sectors were missing before
               the change and are now reported with a
               wrong PCI. Section 2.3 states only that
               none is missing.
T5   medium    Three equal sectors through two equal     Open, with T1. The Ocalyn-CSE Design      runs of the review only.
               paths (the second 2, 4 or 8 samples       Specification, Section 2.3 states the
               late) at whole-sample timing. The lead's  loss.
               M^2/E falls to 448, and 2 to 7 of 200
               sites gave no candidate at THRESH
               0x0200. The sector test cannot help,
               because it runs only where the lead
               passes THRESH.
T6   medium    Software for release 1.2.2 writes CTRL    Fixed. SECTOR_RATIO has a register of     partition bench, register
               as 0x01 or 0x03, and so do channel 1 of   its own at 0x08, reset 5 (T3), which      resets and a commit of CTRL
               the noise case (0x01) and channel 3 of    COMMIT copies with registers 0x00 to      0x03 before a site whose -6 dB
               offset380 (0x02). Each such write now     0x07. CTRL keeps bits [1:0] and its       sector must still join.
               sets SECTOR_RATIO to 0 and turns the      reset of 0x03.
               sector test off without notice.
T7   medium    At this change the reference model's own  Fixed. The RTL, the regenerated cases     reference model tests, and
               tests fail, since 11 case files of        and the bench land together, as for V1,   partition and top bench site
               dense, late_entries, offset380,           with site cases at reset values.          cases at reset values.
               site_paths and windows are out of date,
               and no build target runs those tests. No
               bench case exercises the sector test:
               the site cases run at THRESH 0x0140,
               where every sector passes the threshold.
T8   low       A site of three sectors is one job of     Open. The Ocalyn-CSE Design               none yet.
               three searches, 5,649 cycles, as Section  Specification, Section 3.4 gives the
               3.4 gives. With two such sites per        search time of a three-sector site. The
               channel on all four channels in each SSB  rate of such sites that the engine
               of a burst of eight (30 kHz, case C       sustains is not yet stated.
               timing), 7 of 64 candidates find no slot
               by sample p + 382 and are dropped,
               against none with one search a
               candidate. The SSS queue of four now
               fills after 6,220 cycles of rpt_tready
               low, against 10,156.
T9   low       The Ocalyn-CSE Interface Specification    Fixed in the Ocalyn-CSE Interface         partition bench, sector cases.
               does not give the bin of a sector entry   Specification, Sections 4.4 and 5.2: the
               when two N_ID_2 share the largest         lowest N_ID_2 gives p and its bin on
               maximum at p in different bins (the       equal maxima, a sector entry has offset
               model and cse_window take the lowest      0 and no PSS field, clearing CTRL[0]
               N_ID_2). Its Section 5.2 defines an       discards an open window, and a commit
               offset from the entry's own maximum,      that a sample's steps span may judge it
               which a sector entry lacks. Neither       with old and new values.
               document says what a commit that clears
               CTRL[0] or changes SECTOR_RATIO does to
               an open window, and the PSS beat at p
               has no field for a sector entry.
T10  low       The sector test must compare L(n) with    Fixed. cse_window records one cycle       partition bench, every
               the kept maxima before the sample's own   after the sample, when the entry that     candidate word checked whole.
               update. Compared after it, L(n) equals    wins the window holds that sample, which  Top bench run test=windows,
               its own maximum and only the opening      is the rule of L(n) against the maxima    every SSS beat's sample
               sample records. The record of the         held before it, and the record is in      checked.
               closing sample must be in place when the  place one cycle before the word is
               word is taken two cycles after the        taken. cse_sss_sched adds each N_ID_2's
               close. cse_sss_sched gives every search   own offset to p, modulo 2^24.
               the job's peak and its lead's offset,
               while a member may lie 2 samples from
               the lead, and p plus the offset wraps at
               2^24.
T11  low       At 30 dB over the noise of 3 units, with  Fixed in the text. The Ocalyn-CSE Design  model run sector_ratio.
               the AGC off, 25% to 32% of the samples    Specification, Section 2.3 gives the
               in model runs sector_ratio and            equal-sector figures at 18 and 24 dB,
               false_reports are clipped at the 8-bit    where the samples do not clip.
               limits, and more at 40 dB. The fall of
               the median M^2/E from 758 to 612 with
               SNR in Section 2.3 comes from that
               clipping. With the samples at the AGC
               target level, three equal sectors
               through two paths give a median of 735
               to 739 at both 18 and 30 dB.
T12  medium    Found after the review by the bench case  Open. A sector entry could be required    case dense, channel 0 (the
               dense. On its channel 0 a PSS of another  to peak at p, where a co-sited sector     entry is in its expected
               N_ID_2 ends 44 samples after a            peaks, while a neighbour's partial        candidate words).
               candidate's peak p, so at p it fills 84   overlap still grows on the next sample.
               of the 128 taps and its N_ID_2 reaches    That needs each N_ID_2's magnitude at p
               0.37 of the lead, over the ratio of       held for one more sample and a review of
               5/16. The sector test adds that N_ID_2    its own.
               at p with the lead's bin, and its
               search, which is off in that case, would
               give a PCI that does not exist. The
               figures of the Ocalyn-CSE Design
               Specification, Section 2.3 hold no
               neighbour cell.
T13  low       Found by a dry run of continuous          Open in the RTL. Equivalence at the top   make equiv at the top
               integration. cse_sss_sched selects a      takes an unknown of the RTL as any        (tools/tools.mk gives the
               search's offset as bits 5 x search_nid2   value, and then proves the final netlist  setting and its reason); a
               to 5 x search_nid2 + 4 of its 15 offset   equal in 42 s. The select written out,    netlist with one AND made an
               bits, so the unused N_ID_2 code 3 reads   with code 3 reading offset 0, changed     OR is found not equivalent.
               past the end, which the RTL gives as      the top's netlist, and the first layout
               unknown. The search never runs with code  of it stopped at global route with
               3, but the top's equivalence proof,       congestion at the west end of the band
               which takes an unknown of the RTL as a    between tone memories 2 and 3 (run
               free input, ended with no answer after    select_written_out), so it waits for a
               377 s.                                    release with time to lay the top out
                                                         again.
===  ========  ========================================  ========================================  ==============================

8 Review of the Reset and Fetch Fixes
=====================================

Release 1.3.1 mends two faults at the interfaces and one in the flow. The RTL
of both levels was then read for every other synchronizer or handshake that
one domain's reset clears, and for every stream whose busy flag falls before
its last word has left, with small benches of the reading's own for each
candidate. No other fault of either kind was found. The findings are listed
below.

===  ========  ========================================  ========================================  ==============================
ID   Severity  Failing case                              Fix or status                             Covered by
===  ========  ========================================  ========================================  ==============================
F1   high      Both resets low, then ring_rst_n          Fixed in release 1.3.1. Neither reset     partition and top benches, run
               released while rst_n is held. A write     clears the two synchronizers that carry   test=resets: first frames at
               whose command byte arrives at the third   one domain's reset into the other         ring edges 3 to 5, ring
               ring edge returned ACK set with REJ and   (u_core_held and u_ring_running), since   released first and ring reset
               RST clear, and the register file then     both clocks run through a reset's         alone, write and STATUS read
               cleared it, because the ring domain's     minimum length.
               view of the core reset (u_core_held) was
               cleared by the ring reset to core
               running. A STATUS read there came back
               with its RST bit clear. The same held at
               the partition's own ring ports.
F2   medium    A second fetch_req 129 to 132 cycles      Fixed in release 1.3.1. A fetch_req is    partition bench, run
               after the first, while words 124 to 127   judged by whether a fetch was streaming   test=fetch: second request at
               were still in the queue's read pipeline,  in its own cycle, from the cycle after    t + 1 to t + 5 and t + 129 to
               started a second fetch of 128 words,      the accepted request to the cycle of      t + 133
               because fetching fell when the last       word 127.
               address was issued.
F3   medium    The flow barred the delay cells from      Fixed in release 1.3.1. Each hold repair  layouts of release 1.3.1, cell
               every repair, hold repair included, so    frees the delay cells for its own length  counts in runs record
               hold was padded with plain buffers only,  only.                                     release_1_3_1
               against the kit view of the Ocalyn-CSE
               Design Specification, Section 11.
F4   low       Found by reading the RTL for other        Open. No data is at risk, since the       runs of the reading only
               faults of these kinds. The queue judges   history keeps three sample periods in
               a waiting candidate's expiry by an age    hand. Either the expiry is judged from
               that lags the sample's dfe_valid by       the capture register, or the Ocalyn-CSE
               three cycles, so a release in the three   Interface Specification, Section 4.4,
               cycles around the take of sample p + 382  states the three cycles.
               lets the copy start and the candidate is
               kept rather than dropped.
F5   low       Found by the same reading. After a        Open. After either reset ends every       runs of the reading only
               commit or an odd number of snapshots, a   request, acknowledge and view is clear,
               STATUS read at the start of a core reset  and the first frame is judged right
               can return commit or snapshot pending     (F1).
               for one ring cycle, since the ring end
               of the handshake is cleared one ring
               edge after the acknowledge is seen
               cleared.
F6   low       Found by the same reading. During a ring  Open.                                     runs of the reading only
               reset after an odd number of snapshots,
               the core's snapshot registers follow the
               status inputs on every cycle, against
               the rule that they change only when a
               snapshot is taken. Nothing shows at a
               port, since the ring copies are cleared
               in the same reset.
===  ========  ========================================  ========================================  ==============================
