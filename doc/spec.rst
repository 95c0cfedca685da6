.. ===========================================================================
.. spec.rst : design specification of Ocalyn-CSE
.. ===========================================================================

==================================
Ocalyn-CSE Design Specification
==================================

1 Design
========

Ocalyn-CSE is the cell search of a four-channel 5G NR drive-test scanner
receiver, which measures four RF channels at once. Each channel is served by
one hardened partition, ``cse_channel``, which is placed four times as
``u_chan0`` to ``u_chan3`` from south to north. A partition takes 8-bit I/Q
samples from the digital front end (DFE) at up to 3.84 Msps, returns a gain
word to it, correlates the samples against twelve PSS hypotheses and queues
the PSS and SSS symbols of its strongest peaks. The top level, ``ocalyn_cse``,
fetches the queued candidates, transforms both symbols in one common 128-point
FFT, equalizes the SSS tones with the PSS estimate and tests all 336 N_ID_1
groups. PSS detections and cell identities leave as 64-bit AXI4-Stream beats.
Configuration and status travel on an 8-bit register ring that passes through
the top and the four partitions.

The numerology is 30 kHz subcarrier spacing. At 3.84 Msps an OFDM symbol is
then 128 samples and the normal cyclic prefix is 9 samples. At 155 MHz one
sample period is 40 cycles (155 / 3.84 = 40.4), and every cycle budget in
this document is counted against that period.

The main characteristics are listed below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Process                    IHP SG13G2
Main clock ``clk``         155 MHz (6.45 ns) at slow_1p08V_125C
Ring clock ``ring_clk``    40 MHz (25 ns), asynchronous to ``clk``
Channels                   4, up to 3.84 Msps each
Sizing parameter           ``LANES`` of ``cse_channel``, range 2 to 8, set to 6
Cells                      231,627 (4 x 47,403 + 42,015) in the routed layout
                           (Section 7.3)
SRAMs                      12 x RM_IHPSG13_1P_256x32_c2_bm_bist
Report stream              AXI4-Stream, 64 bits, one beat a report
Configuration              8-bit register ring, five nodes
Outline                    2.937 x 2.351 mm (6.905 mm²), aspect ratio 1.25
                           (Section 7.2)
=========================  ==================================================

Ports, report formats, registers and the outcome of every reset are given in
the Ocalyn-CSE Interface Specification. This document gives the structure
that meets them, with its budgets.

2 Partition
===========

2.1 Data flow
-------------

Samples flow west to east through the units listed below.

====================  ========================================================
Unit                  Function
====================  ========================================================
``cse_dfe_port``      captures I, Q and valid at the pins, scales each
                      component to 6 bits, holds one waiting sample, counts
                      samples (24 bits) and registers the gain word
``cse_agc``           measures mean power over blocks of 256 samples and steps
                      the gain word toward its target, with a dead band
``cse_delay_line``    128 samples of 6-bit I and Q behind a clock gate that
                      opens once a sample, a 16-to-1 tap-group mux and two
                      registered copies of the 96-bit tap bus
``cse_pss_rom``       4-bit replicas of the three PSS sequences, pre-rotated to
                      the bins of -15, -5, +5 and +15 kHz, as a constant table
``cse_corr_lane``     replica register, eight complex products a cycle, group
                      sum and accumulator (``LANES`` copies)
``cse_corr_ctrl``     sequencing of tap groups, hypothesis slots and passes
``cse_peak``          magnitudes, magnitude store, best bin, threshold test
                      and PSS report
``cse_energy``        window energy and the threshold root
                      floor(sqrt(E x THRESH))
``cse_window``        16-sample candidate window, peak hold per N_ID_2 and
                      candidate choice
``cse_history``       256x32 SRAM holding the last 512 raw samples as a ring
``cse_queue``         256x32 SRAM with two candidate slots of 128 words
``cse_ring_node``     ring node, register file on ``ring_clk`` and shadow
                      registers on ``clk``
====================  ========================================================

Each copy of the tap bus carries eight taps of 12 bits and feeds half of the
lanes, which is three lanes at ``LANES`` = 6.

2.2 Correlation budget
----------------------

A lane multiplies eight taps a cycle by the stored replica. One 128-tap
correlation takes 16 cycles, and a lane finishes two hypotheses in 32 cycles.
Six lanes test the twelve hypotheses (three N_ID_2 by four bins) in one pass,
so a new sample can enter the delay line every 32 cycles. The partition
testbench measures this interval as 32 cycles (bench figure
sample_interval_cycles, partition bench run test=interval), against a goal of
at most 40.

With fewer lanes the hypotheses are split into passes of 32 cycles. Pass p,
counted from 0, tests min(2 LANES, 12 - 2 LANES p) hypotheses, and
ceil(12 / (2 LANES)) passes cover all twelve. Every pass also adds 32 cycles
to the partition's PSS latency, which is L_P = 8 + 32 x passes (Section 4).
The schedule for each value of the sizing parameter is given below, with the
placed size of a partition from runs place_lanes2 to place_lanes6 in the runs
table.

========  ======  ===================  =================  =====  ============
LANES     Passes  Hypotheses per pass  Cycles per sample  L_P    Placed cells
========  ======  ===================  =================  =====  ============
2         3       4, 4, 4              96                 104    24,930
3         2       6, 6                 64                 72     35,324
4         2       8, 4                 64                 72     34,467
5         2       10, 2                64                 72     39,558
6         1       12                   32                 40     43,835
7, 8      1       12                   32                 40     not built
========  ======  ===================  =================  =====  ============

Only six lanes or more keep both the 40-cycle sample period and the 52-cycle
report limit. Lanes above six would have no hypothesis to test. ``LANES`` is
therefore 6, although a partition then holds 46% more than the 30,000 placed
cells of the plan. ``LANES`` = 4 comes nearest to that plan but misses both
limits. The planned size is corrected to about 44,000 placed cells (run
record *First Synthesis and Partition Size*, Section 4).

2.3 Detection
-------------

For each N_ID_2 the best of the four bins is the one with the largest
approximate magnitude M (Ocalyn-CSE Interface Specification, Section 4.2).
The detection test M^2 > E x THRESH of Section 4.3 of that document is made
as M > floor(sqrt(E x THRESH)). The two tests agree for all non-negative
integers, and no squaring follows the correlation. ``cse_energy`` forms the
product E x THRESH (35 bits) two bits a cycle in 8 cycles and its root (18
bits) one bit a cycle in 18 cycles, both while the correlation of the same
sample runs, so the root is ready
before the magnitudes reach the test.

THRESH must be kept at 0x0200 or above. At 0x0100 the reference model
detects a cell 12 dB above the noise also 128 samples before its peak, where
the cyclic prefix of the PSS symbol matches the last taps of the replica. No
such detection appears at 0x0200 and above. Over 400 draws of noise alone
(480,000 samples) the largest M^2/E was 437, and 128 samples before a cell's
peak it was at most 381 (model run false_reports).

The reset value of THRESH is 0x0200. M^2/E does not grow with the SNR once
the noise is small against the site, because E holds every sector's
energy. Through the two-path channel of Section 3.3 a site of three equal
sectors gave a median M^2/E of 758 and 755 and at most 909 and 936 over 400
draws at 18 and 24 dB (model run sector_ratio), so with the reset value of
release 1.2.2, 0x0400, such a site was never detected. A site of sectors at
0, -3 and -6 dB through two paths was lost at 39 of 200 draws at 18 dB
(model run sector_table).

Even at 0x0200 a site can be lost whole, since the threshold test must
first find its strongest sector. A peak that falls between two samples
loses up to 3.9 dB, and a site of three equal sectors through two paths
whose timing lies half a sample off was lost at 190 of 200 draws in the
review of this change (Ocalyn-CSE Design Review, finding T1). Three equal
sectors through two equal paths were lost at 2 to 7 of 200 draws (T5).
These limits are those of the threshold floor and stay open.

A sector 6 dB below the strongest of its site holds about a seventh of the
window's energy. Its M^2/E is about 400 on one path and 218 to 397 on two
paths, below the floor, so the threshold test alone cannot find it without
false detections from noise and from the stronger sectors' data symbols.
The sector test of the Ocalyn-CSE Interface Specification, Section 4.4,
therefore compares each N_ID_2 with the candidate's lead at the peak sample,
where the sectors of one site peak together. The reference model gives the
figures below for the ratio M / L(n) at that sample: for sectors of sites at
0, -3 and -6 dB, the strongest 18 dB over noise of 3 units, over 400 sites
at each of +5, +10 and -12 kHz, and for an N_ID_2 that is absent from a site
of one sector at 12 to 30 dB over noise, at every 1 kHz from -20 to +20 kHz
(30 draws each).

=======================================  ===========  ===========
Ratio M / L at the peak sample           One path     Two paths
=======================================  ===========  ===========
Sector at -3 dB, lowest of 1,200         0.62         0.55
Sector at -6 dB, lowest of 1,200         0.44         0.36
Absent N_ID_2, highest of 4,920          0.09         0.17
=======================================  ===========  ===========

These figures come from the model run sector_ratio.

SECTOR_RATIO must be kept at 5 (a ratio of 0.31, -10 dB), its reset value.
At 4, sites of two sectors through two equal paths 6 or 8 samples apart put
an absent N_ID_2 into 20 of 2,040 candidates, whose searches give PCIs
that do not exist, and at 3 the one-sector draws through two paths at 6 dB
over noise put one into 6 of 204. At 6, 2 of 200 sectors at -6 dB through
two paths were missed at up to 20 kHz from a bin centre (model runs
false_reports and sector_table). At 5 neither run shows a missing sector or
an absent N_ID_2. At any ratio the test adds entries only where the
threshold test has found a site, so noise and the cyclic-prefix case of W2
add nothing.

The sector test brings weaker sectors to a search that is limited by their
SINR. Through two paths at a bin centre, 3 of 200 sectors at -6 dB get a
wrong PCI from the search of a correct candidate (9 of 200 at up to 20 kHz
from a centre), where release 1.2.2 reported none of them. The sectors of
those sites share N_ID_1. Where the sectors of a site carry different
N_ID_1, sectors at -6 dB get wrong PCIs on one path as well (Section
3.3). Where a second site shares the window, the sectors of the first that
the test adds are searched against the second site's SSS as well. Over 100
draws of two such sites for each spacing from 0 to 15 samples, level and
pair of bins, the test raised the right PCIs from 99 to 150 of 600 to 245
to 278, and 14 to 55 of some 300 searches gave a PCI of neither site,
against none to 6 of 101 to 156 without it (model run two_sites,
Ocalyn-CSE Design Review, findings T2 and T4). Both stay open. A neighbour
cell of another N_ID_2 whose PSS ends some 44 samples after the peak fills
most of the taps at p and can join as well, at 0.37 of the lead in the
bench case dense (finding T12, open).
Each SSS beat carries the winner's metric, and the reference model gives
such wrong PCIs a lower winner-to-runner-up ratio than most right ones, so
a runner-up figure in the beat is the planned next step.

The sector test is made in ``cse_window`` from the detections that the PSS
report also takes, so the report does not wait for it and L_P is unchanged.
One cycle after a sample's detections are taken, the window's entries
already hold that sample's maxima. The sample is then the window's peak so
far exactly when the entry that wins the window (largest maximum, earliest
sample, lowest N_ID_2) holds it, and the three comparisons are recorded.
The record of the window's last sample is in place before the candidate word
is taken two cycles after the close. Its record is three bits.

The sector test adds cells to the partition, and their area is
recovered within the partition's own peak unit. Each lane's magnitude
max + floor(min / 2) of two parts below 2^17 stays below 2^18, so it is
held in 18 bits rather than 19, and it is registered as one sum rather than
as its two parts (35 bits), which the next cycle added. That removes 120
flip-flops. With 6-bit samples and the stored replicas each part stays at
or below 32 x 721 = 23,072, so M never exceeds 34,608, and bits 16 and 17
of the sum are always 0 (runs record mutants_sector_test). A path of 16
bits would save another 48 flip-flops, which waits for the next layout of
the partition. After synthesis the partition holds 741,299 um2 of cells and
macros, against 738,677 um2 in release 1.2.2, and its utilization at the
floorplan stage is 61.77%, within the 62.0% of the frozen outline.

The magnitude approximation is up to 11.8% above the true magnitude. The
true magnitudes of two neighbouring bins differ by less than that over much
of the band between their centres, so a cell can be reported in a bin other
than the nearest one, which leaves the residual offset of Section 3.2. The
reference model makes the same choice bit for bit, and the testbench expects
it.

2.4 History and queue
---------------------

The history holds the last 512 raw samples, two to a 32-bit word. The
correlation peak falls on the last PSS sample. The SSS offset D is counted
from the PSS start to the SSS start, 274 samples by default (two symbols of
128 + 9). The last SSS sample is therefore D samples after the peak, and once
it has been taken the PSS start of the candidate is D + 127 samples old (401
at the default). Both symbols are then copied from the history into a free
queue slot, 64 words of PSS followed by 64 words of SSS.

The offset is limited to 380. At that value the PSS start is 507 samples old
when the copy begins. The copy reads the oldest words first at one word a
cycle, far faster than new samples arrive, so it completes before any of the
words that it needs is overwritten.

A slot stays full until the top releases it with ``cand_release``, which is
separate from ``fetch_req``. The top can therefore fetch the same candidate
again for a second frequency bin (Ocalyn-CSE Design Review, Section 2,
finding S2). Detection, candidate windows and the drop rules are given in the
Ocalyn-CSE Interface Specification, Sections 4.3 to 4.5.

3 Top Level
===========

3.1 Data flow
-------------

A candidate passes through the units listed below, one candidate at a time.

====================  ========================================================
Unit                  Function
====================  ========================================================
``cse_chan_if``       registers each partition's outputs beside its east edge
                      (4 copies)
``cse_sss_sched``     round-robin choice among waiting candidates, fetch,
                      release and sequencing of transforms and searches
``cse_fetch``         writes the fetched samples, scaled by 64 to 16 bits, at
                      their bit-reversed points in pair A, rotated to the
                      job's offset
``cse_tone_mem``      four 256x32 SRAMs as two bank pairs, A and B
``cse_fft``           radix-2 transform, one butterfly a cycle, 16-bit I and
                      Q halved at each stage, whose complex multiplier also
                      forms Y_sss(k) conj(h(k)) for the search
``cse_derotate``      twiddle factors with the bin rotation folded in, inside
                      ``cse_fft``
``cse_estimate``      channel estimate h(k) of each N_ID_2 per block of 16
                      tones, inside ``cse_fft``
``cse_equalizer``     limit and registered fan-out to the lanes
``cse_sss_lane``      one m1 shift, two 21-bit accumulators, one tone a cycle
                      (28 copies)
``cse_sss_max``       lane metrics from a common bus into a running maximum
                      with its N_ID_1
``cse_report``        PSS slots, SSS queue and the AXI4-Stream output register
``cse_ring_node``     the top's ring node, node 0
====================  ========================================================

3.2 Transform and derotation
----------------------------

The bins lie 10 kHz apart, but the bin choice of the Ocalyn-CSE Interface
Specification, Section 4.3, compares the approximate magnitudes of Section
2.3, so a clean cell near a bin centre can be reported in the neighbouring
bin on its side. Removing that bin's frequency leaves up to 9.48 kHz of
residual offset from a clean cell within 20 kHz of the carrier at 12 to 60
units RMS of the 8-bit input, for a cell 0.52 kHz from a bin centre at
12.9 units RMS (-5.52 kHz in the -15 kHz bin). The figure is the largest
that model run residual_offset finds, on a grid of 10 Hz, 0.25 units RMS
and 1/256 turn within 2 kHz of every bin centre, refined to 1 Hz, 0.01
units RMS and 1/1024 turn around its worst cells. The residual grows as
the level falls, because the 6-bit samples then hold fewer steps. The
largest residual that the grid finds in each band of level is given below.

===================  ==================
Level (units RMS)    Largest residual
===================  ==================
12 to 16             9.38 kHz
16 to 24             9.24 kHz
24 to 36             9.16 kHz
36 to 60             9.13 kHz
===================  ==================

Of clean cells at every 250 Hz from -20 to +20 kHz, 64 phases and five
amplitudes, 8.0% keep more than 5 kHz in the same run.

The rotation is folded into the transform rather than applied to the
samples. ``cse_fetch`` writes the raw samples at their bit-reversed
points, and the transform works by decimation in time. The lower input of a
butterfly in stage s (counted from 0) comes from samples 64 >> s later than
its upper input, so stage s multiplies its twiddle by E^(64 >> s), with
E = exp(-j 2 pi f_b / 3.84 MHz) the rotation of one sample at bin frequency
f_b. The result equals the transform of the derotated samples, with every
symbol starting at phase 0.

Phases are counted in steps of -2 pi / 768. A twiddle W^e = exp(-j 2 pi e /
128) is then 6e steps, and E is -3, -1, +1 or +3 steps for the bins of -15,
-5, +5 and +15 kHz. ``cse_derotate`` adds the two phases and looks up the
rotated twiddle as a 12-bit factor scaled by 1024.

A job of a candidate has a bin and an offset t, the distance in samples
from the candidate's peak p to the peak of the N_ID_2 entry that leads it
(Section 3.4). The fetched symbols are windows that end at p, so an entry whose
peak lies t samples later finds the last t samples of its symbol missing
and its cyclic prefix at the front. ``cse_fetch`` therefore writes sample j
of a fetched symbol at point (j - t) mod 128, which makes the window the
entry's own symbol whenever t is at most the prefix of 9 samples.

The t samples that move from the front to the end were received 128
samples before the points at which the transform derotates them, so each
must be turned by E^-128 as well, half a turn at -15 and +15 kHz and a
sixth of a turn at -5 and +5 kHz. These samples are the lower inputs of the
stage-0 butterflies whose upper sample n is 64 - t or more, and the twiddle
of those butterflies is E^-64 in place of E^64. For an early entry (t below
0) the moved samples come from the next symbol, which no factor corrects,
so they are left as they are, and the entry is equalized with -t samples
of interference.

A write takes two samples, and its two points must lie in opposite banks.
For an even t the samples of one fetched word, 2w and 2w + 1, go to
neighbouring points that start at an even point. For an odd t, ``cse_fetch``
holds the second sample of each word and writes it with the first sample of
the next word, and writes the first and last samples of each symbol
together, in the cycle of the next symbol's first word or, for the SSS
symbol, in the cycle after its last word. A fetch with an odd offset
therefore ends one cycle later.

A point of the tone memory is addressed by a symbol bit (PSS or SSS) and a
7-bit index. Its bank within a pair is the XOR of all eight address bits. Two
addresses that differ in one bit only therefore lie in opposite banks, which
covers the two points of every butterfly, the two samples of each fetched
word and the pair Y_pss(k), Y_sss(k) that the search reads together. No
single-port macro is then asked for two accesses in one cycle. The search
uses only Y_sss(k) since the channel estimate of Section 3.3 took the place
of Y_pss(k), but it still reads both points, 1,552 reads of no use in each
search.

A butterfly reads its two points from one bank pair and writes its results
at the same addresses in the other pair. A stage of 64 butterflies waits 6
cycles for its last write before the next stage reads, so a transform takes
7 x 70 = 490 cycles. After seven stages a symbol that was fetched into pair A
lies in pair B, where the search reads it. The next candidate is fetched into
pair A while that search runs.

3.3 Equalization and search
---------------------------

The search forms Z(k) = Y_sss(k) conj(h(k)) one tone a cycle, where h(k) is
the channel estimate of the searched N_ID_2 at tone k. The PSS symbol of a
co-sited site holds the PSS of every sector, so the per-tone estimate
Y_pss(k) d_pss(k) would carry the other sectors' PSS at full strength. The
three PSS sequences are separable over a band of tones but not tone by tone,
and ``cse_estimate`` therefore forms h(k) per block of 16 FFT bins (block =
bin / 16). Block 4 holds bin 64, which carries no tone, and has 15 tones.

While the last stage of the PSS transform writes its tones, ``cse_estimate``
sums Y_pss(k) d_i(k) over each block for all three N_ID_2 i. The upper
outputs of that stage fill blocks 0 to 3 and the lower ones blocks 4 to 7,
one tone of each a cycle. Once the transform ends, a pass of 144 products,
one a cycle, replaces the three sums R_b of each block b by W_b R_b / 64.
W_b is 16 G_b^-1 scaled by 64 and rounded, and G_b is the Gram matrix of the
three PSS sequences over the block, so the other two sectors cancel wherever
the channel is flat over the block. The pass ends within the SSS transform,
and the estimate costs no cycles. Its 24 values of 24 bits are held in
registers.

The arithmetic of the fetch, the transform, the estimate and the product is
given below. Rounding is by floor unless stated, and each part (real and
imaginary) is treated alike.

=======================  ====================================================
Step                     Value
=======================  ====================================================
Fetch                    x = 64 s, with s the raw 8-bit sample, exact (16
                         bits)
Twiddle factor           w = (-j)^u (c_r - j s_r) at phase step
                         i = 192 u + r (r below 192), with c_r and s_r the
                         odd integers nearest to 1024 cos(2 pi r / 768) and
                         1024 sin(2 pi r / 768), an even value rounding up
                         (c_0 = 1025, s_0 = 1), 12 bits
Butterfly product        q = b w / 1024, with b the lower input, the complex
                         product exact before the division
Butterfly outputs        (a + q) / 2 and (a - q) / 2, with a the upper input,
                         limited to -32768 to +32767 (16 bits)
Block sum                r_i,b = sum over the block of d_i(k) Y_pss(k), exact
                         (20 bits)
Held sum                 R_i,b = r_i,b / 16, limited to 12 bits
Estimate                 h_i,b = (W_b R_b + 32) / 64 for row i, limited to 12
                         bits, weights of 8 bits
Product                  Y_sss(k) conj(h_i,b) / 64, limited to +/-8191
=======================  ====================================================

The search reads h of its N_ID_2 and of the tone's block two cycles ahead
and uses it in the place of the twiddle in the transform's own multiplier
(16-bit data by a 12-bit factor). An estimate reaches the 12-bit limit only
some 18 dB above the level that the AGC aims at. The product is limited to
+/-8191 so that its negation fits 14 bits, and at the AGC's target level a
tone pair gives about 1,000.

The block width follows from a two-path channel. Its second path arrives 4
samples (1.04 us, some 310 m of extra path) after the first and 3 dB below
it, as a reflection from a building a few streets away gives in a city drive
test. Its RMS delay spread of 0.49 us lies between those of the Extended
Vehicular A and Extended Typical Urban profiles (0.36 and 0.99 us, 3GPP TS
36.101, Annex B.2) and well within the cyclic prefix of 2.34 us. Over B
tones the second path turns by 4 B / 128 of a turn. The estimate holds one
value per block, so that turn must stay within half a turn, which gives
B = 128 / (2 x 4) = 16. A wider block averages the second path away and
mixes the sectors again where the channel changes inside the block. A
narrower one leaves more noise and more of the leakage that a residual
frequency offset causes, and needs twice the registers.

The choice is confirmed by the reference model over 200 random sites for
each case below, noise as in the top bench run test=cosited (sectors at 18,
15 and 12 dB or three at 18 dB over noise of 3 units), cells at the bin
centre. The three sectors of a site carry one N_ID_1 in this table, in the
next one and in the site table below. Each entry gives the wrong PCIs
among the 600 sectors and the 5th percentile over the sites of the weakest
sector's phase margin (the ratio of its metric to the best other N_ID_1's
at the worst of 16 phases).

===================================  ===========  ===========  ===========
Case                                 B = 8        B = 16       B = 32
===================================  ===========  ===========  ===========
One path, 0, -3 and -6 dB            0, 1.30      0, 1.31      0, 1.32
Two paths, 0, -3 and -6 dB           5, 0.81      0, 0.96      0, 0.86
Two paths, equal sectors             0, 1.21      0, 1.47      0, 1.37
One path, equal, sectors 0, 2 and    0, 1.36      0, 0.98      203, 0.06
4 samples late
One path, 0, -3 and -6 dB, 5 kHz     13, 0.97     4, 1.06      4, 1.07
residual offset
===================================  ===========  ===========  ===========

These figures, and those of the next table, were measured on release 1.0,
with each site's candidate given rather than formed by the partition model.
In release 1.1 the sectors 4 samples late get a job of their own, and the
late row becomes that of the comparison below the late-entry table.

The figures of the built estimate (B = 16) against the per-tone estimate
that it replaces are given below, for the same sites.

===================================  ==================  ==================
Case                                 Per-tone estimate   Block estimate
===================================  ==================  ==================
One path, 0, -3 and -6 dB            207, 0.24           0, 1.31
One path, equal sectors              43, 0.71            0, 1.98
Two paths, 0, -3 and -6 dB           291, 0.15           0, 0.96
Two paths, equal sectors             112, 0.64           0, 1.47
One path, 0, -3 and -6 dB, 5 kHz     247, 0.21           4, 1.06
residual offset
Two paths, 0, -3 and -6 dB, 5 kHz    338, 0.15           47, 0.78
residual offset
===================================  ==================  ==================

The last case is a limit of the search rather than of the estimate. Its 47
wrong PCIs are all -6 dB sectors, and the model loses more with a perfect
estimate of each sector's channel (69 of 600 in a run of the same kind).

The half turn also bounds the timing of an entry against the window. An
entry whose own peak lies t samples from the window's end turns by t B /
128 of a turn over a block, so with one window for every entry of a
candidate, release 1.0 lost entries from 5 samples away. Each distinct
offset therefore has a job of its own, whose window is rotated to the
entry's timing (Section 3.2).

The reference model measures this with two cells of different N_ID_2 on one
candidate, the stronger at 18 dB over noise of 3 units and the other 1 dB
below it and t samples away, each at a bin centre drawn at random, through
the partition model (THRESH 0x0140) and the search, 100 draws for each t
(model run late_entries). The table below gives the wrong PCIs of the weaker
entry for the release 1.0 model and the present one. Every candidate held
both entries, and the stronger cell's PCI was right in every draw of the
present model.

============  ==========  ==========  ==========  ==========
Offset t      One path,   One path,   Two paths,  Two paths,
              1.0         1.1         1.0         1.1
============  ==========  ==========  ==========  ==========
-15 to -10    570 of 600  0           532 of 600  0
-9 to -6      368 of 400  0           159 of 400  0
-5 to -1      11 of 500   0           0           0
0 to 4        0           0           4 of 500    0
5             9           0           43          0
6             73          0           82          0
7             91          0           83          0
8             95          0           89          0
9             97          0           81          0
10 to 15      578 of 600  0           535 of 600  0
============  ==========  ==========  ==========  ==========

An entry more than 9 samples late has t - 9 samples of the symbol before
its PSS in the window, and an early one -t samples of the next symbol.
Neither cost a PCI in these draws, but neither is exact.

The co-sited rows of the estimate tables above are unchanged, because the
sectors of a site peak within 2 samples of each other and form a single job
(Section 3.4). Through the
partition model, with candidates formed from its detections rather than
given, 200 sites for each case (model run site_table) gave the figures
below for both models. A sector missing from its candidate, which the
partition did not detect at THRESH 0x0140, is counted apart.

===================================  ===============  ===============  ========
Case                                 Release 1.0      Release 1.1      Missing
===================================  ===============  ===============  ========
One path, 0, -3 and -6 dB            0, 1.33          0, 1.33          0
One path, equal sectors              0, 1.97          0, 1.97          0
Two paths, 0, -3 and -6 dB           0, 1.05          0, 1.05          117
Two paths, equal sectors             0, 1.44          0, 1.44          0
One path, 0, -3 and -6 dB, 5 kHz     0, 1.06          0, 1.06          0
residual offset
Two paths, 0, -3 and -6 dB, 5 kHz    10, 0.78         10, 0.78         122
residual offset
One path, equal, sectors 0, 2 and    7, 0.82          0, 1.50          0
4 samples late
===================================  ===============  ===============  ========

The sectors of a site need not share N_ID_1, and a scanner meets sites
whose sectors do not. The search of a weak sector then sees the SSS of the
stronger ones as well. Against the right N_ID_1 of the weak sector, the SSS
of another sector sums to -1/127 of its own level where the two sectors
share N_ID_1, and to -17/127, -1/127 or +15/127 where they do not. A
stronger sector of another N_ID_1 can therefore lower the right hypothesis
of a weak sector as well as raise a wrong one. Over 20,000 sites drawn as
for model run sector_table, on one path at a bin centre with the sectors at
18, 15 and 12 dB over noise of 3 units, 71 of the 20,000 sectors at -6 dB
got a wrong PCI (0.36%) where each sector's N_ID_1 was drawn apart, and
none where the three shared one. No sector at 0 or -3 dB got a wrong PCI
in either draw (model run sector_groups). This limit stays open. Such sites
have not been measured through two paths or away from a bin centre, and
every co-sited site of the bench cases shares one N_ID_1.

Each of the 28 lanes holds one m1 shift. It adds or subtracts every tone into
a real and an imaginary accumulator of 21 bits, the sign coming from sequence
bits kept in the lane, so that nothing but the clear of a new window lies
ahead of the adder. A search runs 12 rounds of the 127 tones, and lane l of
round r tests N_ID_1 = 28 r + l.

The lanes' windows are staggered by one tone. Lane l sums tones l + 1 to 126
of its round and tones 0 to l of the next one. The lanes therefore finish one
a cycle and place their sums on a common bus in turn, and a single compare
stage in ``cse_sss_max`` keeps the running maximum of abs(re) + abs(im) and
its N_ID_1. This takes the place of a 28-input maximum tree. After the last
round a tail of 28 tones completes the staggered windows.

3.4 Candidate sequence
----------------------

The scheduler serves the channels that present a candidate in round-robin
order. It handles a candidate as one or more jobs. The lowest N_ID_2 not yet
served leads a job at its own bin and offset, and each other N_ID_2 not yet
served, with the same bin and an offset within 2 samples of the lead's,
joins it. For each job it fetches the slot into pair A at the lead's offset,
transforms both symbols with the rotation of its bin and searches once for
each N_ID_2 of the job, in ascending order.

An entry 2 samples from its job's offset turns by a quarter of a turn
across a block, which the block estimate follows as it follows the second
path of Section 3.3. The spread keeps the sectors of one site, whose peaks
fall on neighbouring samples when their timing lies between two samples,
in one job. Over 200 sites of three equal sectors whose timing lies half
way between two samples (model run site_table), a job for each distinct
offset gave two jobs at 185 sites and three at 13, 980 cycles each beyond
the first, with no PCI gained. With the spread of 2 they took 1.07 jobs a
site, as in release 1.0, where only a second bin adds a job. The slot is released as soon as the fetch of its last job is
complete, while the transforms and searches go on. One SSS report is sent for
each search.

The cycles of a candidate with one N_ID_2 are given below. This is the
interval between successive SSS reports while candidates wait, which the
sss_cycles goal of at most 2,600 counts.

===================================================================  ======
Step                                                                 Cycles
===================================================================  ======
PSS transform, 7 stages of 64 butterflies and 6 drain cycles         490
SSS transform                                                        490
Search, a priming cycle, 12 rounds of 127 tones and a tail of 28     1,553
Hand-over between steps and result                                   6
Total                                                                2,539
===================================================================  ======

The top testbench measures the same interval (bench figure sss_cycles, top
bench run test=workload). Each further N_ID_2 of a co-sited candidate adds
one search and its hand-over, 1,555 cycles. The entries that the sector
test adds share the peak entry's bin and offset, so a site of three sectors
is one job of three searches, 2,539 + 2 x 1,555 = 5,649 cycles, with its
three SSS beats 1,555 cycles apart. Each further distinct bin or
offset adds a job with its own two transforms, and its fetch overlaps the
search before it.

A candidate that reaches an idle engine also waits for its copy into the
queue and for its fetch. Its first SSS beat is taken 2,836 cycles after the
``dfe_valid`` cycle of sample p + D (bench figure sss_idle_latency_cycles, top
bench run test=workload). The sss_cycles goal does not count this latency.

4 PSS Report Latency
====================

A PSS report must be taken on ``rpt_tdata`` at most 52 cycles after the
``dfeC_valid`` cycle of its sample, with ``rpt_tready`` held high, because the
scanner's processor timestamps reports on arrival. The path is given below,
counted in cycles from the ``dfe_valid`` cycle of the sample.

=========================================================  ======  ==========
Step                                                       Cycles  Cumulative
=========================================================  ======  ==========
DFE capture register                                       1       1
Shift into the delay line, start of the correlation        1       2
Tap groups of two hypotheses, one a cycle                  32      34
Lane products and accumulator                              2       36
Magnitude parts                                            1       37
Magnitude store                                            1       38
Best bin and threshold test                                1       39
Partition report register (``pss_valid``)                  1       40
Top input register in ``cse_chan_if``                      1       41
Report slot in ``cse_report``                              1       42
Output register, beat offered and taken                    1       43
Wait behind the three other channels                       3       46
=========================================================  ======  ==========

The partition's share is L_P = 40 cycles, as in the Ocalyn-CSE Interface
Specification, Section 4.3. Without competing reports the top adds 3 cycles,
and the top testbench measures 43 cycles (bench figure pss_latency_cycles,
top bench run test=workload). When all four channels report in one cycle the
last waits 3 more cycles, which leaves 6 of the 52. An SSS beat never delays
a PSS beat while ``rpt_tready`` is high, because PSS reports are chosen first
and every offered beat is taken in the cycle in which it is offered.

The output register has no skid register behind it. The next beat is chosen
from registered state alone, and ``rpt_tready`` drives only the load of the
output register and the reads of the queue and slots (Section 12).

L_P holds only for a sample that did not wait for the correlator, which is
every sample when samples arrive 32 cycles or more apart. A sample that waits
reports later by its wait, while the top counts its age from L_P.

When ``rpt_tready`` is held low, reports wait in the slots and queue of
``cse_report``. Which PSS reports are then discarded, and when a late notice
beat follows, is given in the Ocalyn-CSE Interface Specification, Section
6.2.

5 Memories
==========

All 12 SRAMs are RM_IHPSG13_1P_256x32_c2_bm_bist behind one wrapper,
``cse_sram_256x32``, which ties the BIST inputs inactive and A_DLY to 1. Their
use is listed below.

==================  =========  ======  =====================================
Unit                Level      Count   Contents
==================  =========  ======  =====================================
``cse_history``     partition  1 each  last 512 raw samples, two a word
``cse_queue``       partition  1 each  two slots of 128 words
``cse_tone_mem``    top        4       two bank pairs of PSS and SSS tones
==================  =========  ======  =====================================

The access time from A_CLK to A_DOUT is 5.2 ns at the slow corner. Of the
6.45 ns period, 6.45 - 5.2 - 0.2 (setup uncertainty) - 0.26 (5% derate on the
access) = 0.79 ns remain for the wire to the capturing register and its setup
time. A_DOUT therefore feeds only a register that is placed at the macro's
pins, with no logic between them.

A macro measures 416.64 x 118.78 µm and has all its signal pins on one long
edge, which faces south in R0 and north in MX. Macros are placed in R0 or MX
only, with the pin edge facing the logic that uses them.

6 Clocks, Resets and Crossings
==============================

6.1 Clocks
----------

The clocks in each mode are given below. The two clocks are asynchronous in
functional mode.

==============  =======  ==========  =================================
Clock           Mode     Period      Used by
==============  =======  ==========  =================================
``clk``         func     6.45 ns     all datapath and report logic
``ring_clk``    func     25 ns       ring nodes and register files
``clk``         shift    40 ns       scan chains 0 to 6
``ring_clk``    shift    40 ns       scan chain 7
==============  =======  ==========  =================================

Clock gates are ``sg13g2_slgcp_1`` behind ``cse_clock_gate``, with
``scan_en`` on the test input of the gate.

6.2 Resets
----------

Each level synchronizes each reset into its own domain, with asynchronous
assertion and synchronous release. Each domain also takes the other domain's
reset through a synchronizer, which neither reset clears, so that each
domain sees the other's reset as it stands from its own first cycle out of
reset, whichever reset ends first. Either reset, as seen in a domain, clears the
state that the crossings share in that domain, and it does so synchronously.
In the ring domain this is the register file, the ring-side copies of the
status registers and the ring end of each handshake. In the core domain it is
the shadow registers and the core end of each handshake. A reset of one
domain alone therefore returns both copies of the configuration to their
defaults and aborts a commit or snapshot in flight, and it changes no
register of the other domain asynchronously. The core's datapath is cleared
by ``rst_n`` alone and the ring pipeline by ``ring_rst_n`` alone. In
``test_mode`` the reset synchronizers are bypassed so that the tester
controls each reset directly.

The outcome of each reset, the minimum reset length and the first cycle in
which each port accepts a transfer are given in the Ocalyn-CSE Interface
Specification, Section 8.

6.3 Crossings
-------------

Every signal that passes between the two domains does so through one of the
crossings listed below. Synchronizers and reset synchronizers are placed
behind their own wrappers.

===================  ==============  =========================================
Crossing             Direction       Method
===================  ==============  =========================================
Configuration        ring to core    shadow registers load on a synchronized
                                     commit strobe while the ring-side value
                                     is held
Status               core to ring    ring-side copies load on a synchronized
                                     snapshot request and acknowledge
Core-in-reset bit    core to ring    synchronizer, read without a handshake
Resets               both            synchronizer, applied as a synchronous
                                     clear
===================  ==============  =========================================

The ring node holds the ring-side values steady by rejecting writes while a
commit or snapshot is pending. The rules by which it accepts writes and reads
are given in the Ocalyn-CSE Interface Specification, Section 7.1.

7 Floorplan
===========

7.1 Arrangement
---------------

Data flows west to east, and the floorplan follows it. The four partitions are
stacked along the west edge, ``u_chan0`` at the south, so that every DFE
stream enters its own partition straight from the die edge. The rows between
the DFE pins and the partitions take only the top's DFE port buffers, which
therefore stand beside their pins (run record *DFE port buffers at the top*).
The top's own logic is a strip along the east edge. Its four tone memories
stack against the east edge at the strip's north end, B0, B1, A0 and A1 from
south to north, and the rest of the strip's logic lies south of them in one
piece. The two banks of a pair face one band of logic that holds their
addresses and read registers, and the two pairs lie back to back. The report
registers stay within 40 µm of the east pins, and the ring node's input
registers within 40 µm of the south pins.

Inside a partition the data also runs west to east. The DFE capture and gain
registers stay within 40 µm of their pins on the west edge. The delay line
lies beside them, followed by the two halves of the lanes, each behind its
own copy of the tap bus, then the peak unit and the queue at the east end.
Both SRAMs lie against the north edge in R0 with their pins facing south into
the logic, the history at the west end and the queue at the east end. The
clock, reset, ring and scan pins and the top interface are on the east edge,
which faces the top strip, so no partition wire enters the channels between
the partitions.

The plan held the delay line at the centre of the lanes. Holding it there by
a placement region cost 0.39 ns of slack and left 98 overflowing gcell edges
after global routing, because the line's tap buses crowded into the region.
The delay line is therefore placed without a region (run record *Delay line
region in the partition*).

7.2 Derivation of the sizes
---------------------------

The die's height follows from the partitions, and its width from the
partition and the area of the top's own logic. The figures below are those of
the routed layout of both levels, made by ``make layout`` (run
repair_slew_margin in the runs table). The height is fixed in rows. The width
follows from the netlist until the outline is fixed at RTL freeze.

A partition is 150 rows of 3.78 µm, or 567.00 µm, high. Its core keeps one
row to the south and north edges and 9 sites (4.32 µm) to the west and east
edges, so the core is 559.44 µm high. The synthesized cells, with flip-flops
counted at the size of their scan versions, take 715,140 µm², and the two
SRAMs (2 x 416.64 x 118.78 µm) take 98,977 µm². At 62% utilization the core
must then be

    (715,140 + 98,977) / 0.62 / 559.44 = 2,347.15 µm

wide, which whole sites of 0.48 µm round up to 2,347.20 µm. With its edge
sites the partition is 2,355.84 x 567.00 µm (1.336 mm²). The clock tree and
the timing repair add buffers, and the routed partition holds 47,403 cells at
67.6% utilization.

The height of 150 rows was chosen for the die's aspect ratio. The netlist
fixes the partition's area at 62%, so a taller partition is narrower, and the
die grows taller and narrower with it while its area hardly changes. At 140
rows (529.20 µm) the die had an aspect ratio of 1.41 (run record *Partition
height and the die's aspect*).

With the partitions stacked, the die's height is made up of four partition
heights, three channels of two rows (7.56 µm) and south and north margins of
eight rows (30.24 µm):

    4 x 567.00 + 3 x 7.56 + 2 x 30.24 = 2,351.16 µm

The channels hold no cells, and no wire crosses them, because every partition
pin faces the strip or the west edge. The first placement had channels of
26.46 µm and margins of 37.80 µm, which routing did not need (run record
*Tone memory stack and the 7 mm2 outline*).

The top's core is 2,290.68 µm high, which is the die's height less the two
margins. By area alone at 60%, the top's 458,258 µm² of cells and the
197,954 µm² of its four SRAMs need a strip of

    (458,258 + 197,954) / 0.60 / 2,290.68 = 477.45 µm

The strip is kept at least 510 µm wide instead, which whole sites make
510.32 µm, because of the stack of tone memories. A memory closes Metal1 to
Metal3 over its whole area and leaves a third of Metal4. Every wire between
``u_chan3`` or the memories' bands and the logic south of the stack must
therefore pass it in the column between the partitions and the stack, in the
east margin or on Metal4 over the memories. The stack is 416.64 µm wide with
a keep-out of 10 µm, so a strip of 510.32 µm leaves a column of 83.68 µm. At
477 µm the column was 50 µm wide, and global routing failed after the timing
repair. Strips of 530 and 550 µm routed but missed timing on the
``rpt_tready`` paths (run record *Column beside the tone memory stack*).

The stack and its two bands are 599.86 µm high and stand against the north
edge of the core. The first placement held them at mid-height, where they cut
the strip in two and needed a strip of 580 µm (run record *Width of the top's
logic strip*). Sized by area with the stack at mid-height, the strip
overflowed global routing on 2,450 gcells over and beside the stack. With the
stack at the north end the same netlist placed without overflow. At the south
end the stack covered the south pins, and the ring node's input registers
found no rows within 40 µm of them (run record *Tone memory stack and the
7 mm2 outline*).

The die's width is the sum of the west margin, the partition, its keep-out,
the strip and the east margin:

    30.24 + 2,355.84 + 10.00 + 510.32 + 30.24 = 2,936.64 µm

The top's core starts 16 sites (7.68 µm) from the west edge, and the rows
between it and the partitions' keep-out hold only the DFE port buffers.

The channel estimate of the equalizer (Section 3.3) was added after the
outline was frozen. It raised the top's cells from 458,258 µm² to
591,317 µm², or 67.5% of the strip, and the strip's bound in the layout
settings from 60% to 70%. The strip routed at 77.8% after repair with no
gcell edge short of tracks and no router violation.

The die is then 2.937 x 2.351 mm = 6.905 mm², with an aspect ratio of 1.25.
The four partitions take 5.343 mm² of it, the strip 1.169 mm², and the
margins, channels and keep-outs the remaining 0.392 mm². At this height the
die can widen by 40 µm, to 2,977 µm, before it reaches 7 mm².

7.3 Layout
----------

The figures of the routed layout are given below with their limits (run
release_1_0 in the runs table).

=============================  =====================================  =============
Item                           Layout                                 Limit
=============================  =====================================  =============
Die                            2.937 x 2.351 mm, 6.905 mm²            under 7 mm²
Aspect ratio                   1.25                                   about 1.2
Partition                      2.356 x 0.567 mm, 1.336 mm²
Partition utilization          62.0% at floorplan, 67.6% routed       62%
Channels between partitions    7.56 µm, no cells                      at most 30 µm
South and north margins        30.24 µm                               30 to 40 µm
West and east margins          30.24 µm, DFE buffers in the west      30 to 40 µm
Top strip                      0.510 x 2.291 mm, 67.5% at floorplan,
                               77.8% routed
Column beside the memories     83.68 µm
=============================  =====================================  =============

The flow's final figures of both levels, from the same run, are given below.
Setup slack is taken at slow_1p08V_125C and hold slack at each corner, all on
extracted wires. The cell areas leave out the SRAMs, and at the top the
partitions.

===========  ======  =========  ======  ======  ======  ==========  =======
Level        Cells   Cell area  Setup   Hold    Hold    Router      Antenna
                     (µm²)      (ns)    slow    fast    violations  nets
                                        (ns)    (ns)
===========  ======  =========  ======  ======  ======  ==========  =======
cse_channel  47,403  788,433    +0.248  +0.272  +0.095  0           0
ocalyn_cse   42,015  711,060    +0.189  +0.240  +0.084  0           0
===========  ======  =========  ======  ======  ======  ==========  =======

The top is timed with each partition as its timing view, so the top's figures
are estimates until flat timing of this layout across the levels confirms
them.

Figures 1 and 2 show the routed layouts of the release run release_1_2_2,
drawn by ``make pictures`` without the supply grid.

.. figure:: img/ocalyn_cse.png
   :width: 100%
   :alt: routed top level with four partitions on the west and the top's strip on the east

   Figure 1. Top level, north up (run release_1_2_2). The partitions
   stack on the west with ``u_chan0`` at the south, and the tone memories
   stand at the north end of the strip on the east.

.. figure:: img/cse_channel.png
   :width: 100%
   :alt: routed partition with its two SRAMs at the north edge

   Figure 2. Partition, north up (run release_1_2_2). The history SRAM
   lies at the west end of the north edge and the queue SRAM at the east end.

7.4 Pins
--------

The pins of each edge are listed below.

==============  ===========================  ======  ==========================
Edge            Pins                         Count   Note
==============  ===========================  ======  ==========================
Die west        ``dfe0_`` to ``dfe3_``       92      each channel beside its
                                                     own partition
Die east        ``rpt_``                     66      beside the report unit
Die south       clocks, resets, ring, scan,  40      below the top strip, near
                ``test_mode``                        the ring node
Partition west  ``dfe_``                     23
Partition east  all others                   167     facing the top strip
==============  ===========================  ======  ==========================

8 Power Grid
============

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power
only. The grid of each level is listed below.

===========  ================================================================
Level        Grid
===========  ================================================================
Partition    cell rails, Metal5 straps over both SRAMs, TopMetal1 stripes
             that are the partition's supply pins
Top          TopMetal2 across the die, TopMetal1 in the top strip, Metal5
             straps over the four tone SRAMs
===========  ================================================================

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) are on Metal4 only. Every
SRAM at either level is therefore crossed by Metal5 straps that are tied to
the grid above. TopMetal1 runs north to south and TopMetal2 east to west, and
the top's TopMetal2 crosses the TopMetal1 pins of every partition.

A TopMetal2 line wider than 5 µm keeps 5 µm to a neighbour that runs beside
it for more than 50 µm (kit rule TM2.bR). This applies to straps and to any
ring. The top's TopMetal2 lines are 4 µm wide, so the rule does not apply to
them.

Because the drops of the two levels add, the static IR-drop limit of 3% per
rail is divided as 2.0% in a partition and 1.0% at the top.

9 Clock Tree
============

Clock nets use only the cells that the kit view leaves for them (Section 11).
The kit's fanout limit of 8 holds on clock nets as well.

The top's tree drives its own registers, its four SRAMs and the clock pins of
the four partitions. Each partition pin is driven early by the insertion delay
of that partition, as its timing view gives it, so that partition and top
registers see the same mean clock arrival, from which the port budgets are
counted. The SRAM clock pins are joined to the tree after it has been built
for the registers. The ring clock has a tree of its own to the five ring nodes.

At both levels the root buffer of each clock stands beside the clock's pin,
so that the port drives a short wire. A timing model of a level takes the
pin as one lumped load, and with the root 571 µm away the top's hand-off
model saw its clock 15 ps late and was up to 21 ps optimistic at the DFE
inputs.

10 Scan
=======

Every level has eight scan chains with full scan, clock gates included. Chains
0 to 6 hold ``clk`` flip-flops and chain 7 holds only ``ring_clk``
flip-flops, so no chain crosses a clock domain. At the top, chain K runs from
``scan_in[K]`` through the top's own segment and then through ``u_chan0``,
``u_chan1``, ``u_chan2`` and ``u_chan3`` to ``scan_out[K]``. In the routed
layout a partition's chains hold 690 or 691 flip-flops each on ``clk`` and 138
on ``ring_clk``, and the top's segments 553 and 96.

11 Kit View and Flow
====================

The kit view is generated from the installed kit at build time. It removes
the cells listed below and changes nothing else.

==================================  ==========================================
Removed                             From
==================================  ==========================================
smallest drive of each logic        synthesis and optimization
function that has several drives
delay cells                         synthesis and optimization (they remain
                                    available for hold repair)
every cell but the mid-strength     clock nets
buffers and inverters and the
clock gate
layers above Metal5                 signal routing
==================================  ==========================================

Each layout stage saves its database, and the next stage starts from it.

Wires are estimated with per-layer R and C fitted to OpenRCX extraction of
both levels. The routed layout of each level is extracted with the kit's
rules at nominal, and the global routes of its nets are estimated with one
layer at a time at unit values, which gives each net's length on each layer
as the estimator counts it. Capacitance is fitted by least squares on the
relative error of every net of 100 µm or more whose pins did not change
after global routing. Resistance is fitted on the layers and the via count
together, because the global routes count vias differently from the
detailed routes. Metal1 carries no global route and takes the values of
Metal2. The table is generated into the flow with its generator, and the
values below are those of the committed table.

=========  =============  =============
Layer      R (ohm/µm)     C (fF/µm)
=========  =============  =============
Metal2     0.419          0.179
Metal3     0.805          0.154
Metal4     0.469          0.144
Metal5     0.514          0.132
Via1-4     15.4 per via
=========  =============  =============

The slow corner times wires, estimated and extracted, with 12% more
capacitance than nominal and the fast corner with 12% less, as sign-off does.

Coupling to neighbouring wires spreads the extracted capacitance of one
layer 2:1, which no per-layer value follows. The last estimate of the
global-route stage, the stage's timing and the report therefore take a
ground value and a coupling value for each layer, the coupling weighted by
the global route's track usage in the gcells that a net crosses. The values
below were fitted in the same way on the routed layout of each level alone,
because the detailed router keeps fewer of the top's global routes on
Metal5 and its wires run closer together, and are generated into the flow
with their generator. Repair at global route still uses the per-layer
table, because a net's estimate read back from a file makes repair treat
it as extracted.

=========  ===========================  ===========================
Layer      Partition, ground and        Top, ground and coupling
           coupling at full usage       at full usage
           (fF/µm)                      (fF/µm)
=========  ===========================  ===========================
Metal2     0.150, 0.000                 0.167, 0.000
Metal3     0.096, 0.162                 0.142, 0.123
Metal4     0.128, 0.042                 0.154, 0.000
Metal5     0.113, 0.011                 0.175, 0.000
=========  ===========================  ===========================

The global-route stage times and repairs setup in a session of the slow
corner alone. There the router's estimate follows each route as taut
wires, the estimate that the table was fitted on and that the report
measures. A session with both corners prices the routes from gcell centres,
about a fifth higher at the median. Hold is repaired in a session of both
corners, since it must keep the slow corner's setup, and a last session of
the slow corner repairs setup only where the hold buffers took an endpoint
below the stage's target. The stage writes its last estimate, and the report
compares it with its own net for net.

Every repair holds each net to a 0.75 ns edge, from placement on, against
the kit's limit of 2.5 ns. A gate of drive 1 turns each femtofarad of wire
error into about 10 ps of delay and as much of edge at a slow edge, and
hands it on to the next gate, which left the worst paths outside 5% of
their extracted delay. Repairs after placement add buffers and remove
none, and the logic between ``rpt_tready`` and the report registers is kept
as placement built it, so that later stages change only its wires and
clocks. Placement also repairs hold once, on ideal clocks, after its setup
repair. A memory's data inputs hold for up to 0.91 ns at the slow corner,
and without this their buffers, 1.57 ns on one path, came only after the
tree, where placement's timing could not see them. Every hold repair, at
placement, after the tree, at global route and on the extracted wires, may
pad with the kit's delay cells, which no other repair may choose.

The router keeps other wires further from clock wires than from signal
wires. Clock nets therefore extract at about 0.8 of the layers' values on
every layer at both levels, while their global-route lengths agree with the
detailed routes within 6%. The estimator takes one value per layer for all
nets, so on global routes the flow derates the clock tree's cells and wires
by the ratio of extracted to estimated clock arrival at the registers,
fitted for each level, on top of the 5% variation derates, and placement
prices clock wires at the fitted capacitance ratio. A second generator
writes these values into their own table.

=====================================  ==========
Clock value                            Fitted
=====================================  ==========
Arrival ratio, partition               0.955
Arrival ratio, top                     0.885
Wire capacitance ratio, placement      0.796
=====================================  ==========

The values are fitted on the layouts of the release before, because the
derate moves the repairs and so the layouts that it times. On the layouts
of release 1.3.2 they give a median ratio of estimated to extracted clock
arrival of 1.007 at the partition and 1.000 at the top. A layout of release
1.3's RTL through the same flow gave 1.014 and 0.955, so the top's ratio
holds to about 5% from one layout to the next (runs record
release_1_3_2).

Each stage repairs setup to a target slack and is judged by a margin. A
stage's margin covers the largest amount by which an endpoint's slack at
that stage exceeded its slack at sign-off, over the endpoints of its level
that are within 0.5 ns of failing at sign-off. With such a margin no
endpoint that passes the stage fails at sign-off, as long as the design is
not more than 0.5 ns tighter than the one measured. The targets are those
with which the layouts were closed: 0.37 ns at placement (0.65 ns at the
top, whose placement times ideal clocks although its tree spans the die's
height), 0.17 ns after the clock tree and at global route, and 0.01 ns after
detailed routing. Repairing to the margins instead gained the partition 0.08
ns of sign-off slack and cost the top up to 0.19 ns, with its excess moving
by up to 0.33 ns between layouts (run record *Stage Margins Against Sign-off
Set Again*). Each margin below is the largest excess over the layouts that
passed sign-off, against sign-off on the kit's standard-cell Liberty, plus
0.05 ns. Since hold repair pads with the kit's delay cells, the margins
are taken over the layouts of that flow (runs record release_1_3_1), and a
margin of the earlier layouts stands where it was larger. Behind the clock
tree, hold repair turns the DFE pins' input buffers into delay cells of
some 0.64 ns, which the partition's placement and clock-tree margins
carry. The top's
placement and clock-tree stages time its long wires on the placement
estimate, and the global-route stage's repairs can lengthen the fan-out of
the tone memories' bank select into a chain of buffers, so their margins
are large.

=================  ==================  ==================
Stage              Partition, margin   Top, margin and
                   and excess          excess
=================  ==================  ==================
Placement          0.77, 0.716 ns      1.61, 1.553 ns
Clock tree         0.32, 0.266 ns      1.32, 1.267 ns
Global route       0.15, 0.095 ns      0.18, 0.070 ns
Detailed route     0.07, 0.014 ns      0.07, 0.027 ns
=================  ==================  ==================

The excess in the table is the largest over the layouts that set each
margin, which were timed with the clock values of release 1.3.1. With the
clock values above, the largest excess on the layouts of release 1.3.2 is
0.717, 0.077, 0.035 and 0.011 ns at the partition and 0.919, 0.453, 0.053
and 0.004 ns at the top, and on a layout of release 1.3's RTL through the
same flow 0.683, 0.268, 0.008 and 0.004 ns and 0.736, 0.495, 0.139 and
0.017 ns (runs record release_1_3_2). No endpoint that met a margin failed
at sign-off on either. Both levels of release 1.3's RTL passed sign-off's
timing checks, the only checks run on them. The margins follow this
design's layouts and have not been shown on another design.

The hand-off timing model of the top and flat timing of both netlists differ
in two ways that can only lower the model's slack. The model's port budgets
count from a clock outside the block that shares no clock path with it, so it
loses the reconvergence credit that flat timing gives on the path that a port
register shares with the reference register: at most 10% of that path under
the 5% early and late derates, or 0.22 ns of a 2.22 ns mean clock arrival
at the slow corner. The top's timing also derates the partitions' arcs a
second time although their views already carry the 5%, which costs another
5% of a partition clock-to-output arc of up to 2.8 ns, or 0.14 ns. Two
effects can raise the model's slack. Interpolation of the model's tables
gave 11 ps at most in the runs of the hand-off record. The model also takes
each clock pin as one lumped load timed from an ideal edge, which makes the
clock late in the model by the pin wire's delay and slew at its first
buffer: 22 ps at the DFE inputs when the top's root buffer stood 571 µm
from its pin, a few picoseconds with the root beside the pin, where Section
9 places it. Each port's setup and hold slack in the model must therefore
lie between 0.36 ns below and 0.02 ns above the flat slack at every
corner. The bound was set at a mean arrival of 2.22 ns and is kept,
although the 2.485 ns of release 1.3.2 would allow 0.39 ns. That layout's
model lies within 0.193 ns below and 0.007 ns above (runs record
release_1_3_2).

The correlation bars are given in Section 12, and the measured correlation in
the README.

12 Targets
==========

The specification's limits are listed below. Figures measured against them
are given in the sections named, or recorded with the runs that made them.

===============================  ===============================================
Target                           Limit
===============================  ===============================================
Main clock setup                 155 MHz (6.45 ns) at slow_1p08V_125C
Hold                             at slow_1p08V_125C and fast_1p32V_m40C
Ring clock                       40 MHz (25 ns), asynchronous
Scan shift                       25 MHz (40 ns), both clocks
Uncertainty                      setup 200 ps, hold 50 ps
On-chip variation                5% derate, early and late
Crossings, asynchronous inputs   at most 6.0 ns
DFE ports                        4.2 ns input and output delay (65%)
AXI4-Stream ports                2.9 ns input and output delay
Ring ports                       10 ns on ``ring_clk``
Other ports, func                30% of the period
All ports, shift                 10 ns
Port drive and load              ``sg13g2_buf_4``, 20 fF
Outline                          rectangle near 1.2:1, under 7 mm², fixed at
                                 RTL freeze (Section 7)
Pin sides                        DFE west, reports east, ring, clocks and scan
                                 south
Partition utilization            62%
Channels between partitions      at most 30 µm
Static IR drop                   3% per rail (2.0% partition, 1.0% top)
sample_interval_cycles           at most 40 (partition testbench, Section 2.2)
pss_latency_cycles               at most 52 (top testbench, Section 4)
sss_cycles                       at most 2,600 (top testbench, Section 3.4)
Capacitance correlation          after global route, 90% of nets over 100 µm
                                 within 10% of extraction
Delay correlation                500 worst setup paths within 5%
===============================  ===============================================

A DFE input with 4.2 ns of external delay leaves 6.45 - 4.2 - 0.2 = 2.05 ns
from the pin to the capture register, and a gain output the same from the
launching register to the pin. The ``rpt_tready`` input drives the load of
the output register and the queue reads with 6.45 - 2.9 - 0.2 = 3.35 ns.

13 Risks
========

The main risks and the way this design answers them are listed below.

=====================================  =======================================
Risk                                   Answer
=====================================  =======================================
2.05 ns from DFE pin to first          partitions stacked on the west edge,
flip-flop, four streams on one edge    each stream beside its own partition,
                                       capture registers within 40 µm of the
                                       pins, port buffers in rows of their
                                       own
96 tap bits to every lane each cycle   two registered copies of the tap bus,
                                       each behind one half of the lanes
Each tone to 28 single-cycle           registered fan-out, sequence bits local
accumulators                           to each lane, no logic ahead of the
                                       adder, staggered windows on one common
                                       result bus
52-cycle PSS report latency            path of Section 4 (46 cycles at
                                       worst), PSS beats ahead of SSS beats,
                                       one beat per channel and sample, late
                                       reports discarded or followed by a
                                       late notice
SRAM access of 5.2 ns                  registers at the SRAM pins, pin edges
                                       facing their logic
``rpt_tready`` not registered          3.35 ns to the output load and queue
                                       reads, timed in functional mode
Configuration crossing under reset     each domain clears the crossing state
of one domain                          synchronously, ring writes rejected
                                       while the register file is in reset
Partition of 44,000 cells against      ``LANES`` kept at 6 (Section 2.2),
30,000 planned                         taller partitions, narrow channels and
                                       margins and the tone memories at the
                                       strip's north end, 6.905 mm²
                                       (Section 7)
=====================================  =======================================
