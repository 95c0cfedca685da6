.. ===========================================================================
.. interface.rst : ports, registers and report formats
.. ===========================================================================

=====================================
Ocalyn-CSE Interface Specification
=====================================

1 Conventions
=============

Ocalyn-CSE is a four-channel 5G NR cell search and SSS detection engine. This
document gives everything that is seen at the ports of the top level
``ocalyn_cse`` and of the partition ``cse_channel``, so that both can be
verified from it. The main clock ``clk`` runs at 155 MHz (6.45 ns) and the
configuration ring clock ``ring_clk`` at 40 MHz (25 ns). The two clocks are
asynchronous. Both resets are active low.

A cycle means a ``clk`` cycle unless a ring cycle is named. A sample is one
complex value with 8-bit two's complement I and Q. Sample periods are
nominally 40 cycles (155 MHz / 3.84 Msps). A bit field ``[a:b]`` counts from
bit 0, the least significant.

2 Top-level ports
=================

The ports of ``ocalyn_cse`` are listed in the table below. Every synchronous
port is registered at the level that owns it. The one exception is
``rpt_tready``, which drives the load enables of the report output stage
directly, because an AXI4-Stream master must know in the same cycle whether its
beat was taken.

=====================  ====  =====  ==================  =====  ========================================
Port                   Dir   Width  Timing              Edge   Function
=====================  ====  =====  ==================  =====  ========================================
``clk``                in    1      clock               south  main clock, 6.45 ns
``rst_n``              in    1      asynchronous        south  main reset, active low
``ring_clk``           in    1      clock               south  ring clock, 25 ns
``ring_rst_n``         in    1      asynchronous        south  ring reset, active low
``dfeC_i``             in    8      clk, 4.2 ns         west   channel C sample I (C = 0 to 3)
``dfeC_q``             in    8      clk, 4.2 ns         west   channel C sample Q
``dfeC_valid``         in    1      clk, 4.2 ns         west   sample strobe, one cycle wide
``dfeC_gain``          out   6      clk, 4.2 ns         west   gain word, 1 dB steps
``rpt_tdata``          out   64     clk, 2.9 ns         east   report beat
``rpt_tvalid``         out   1      clk, 2.9 ns         east   beat valid
``rpt_tready``         in    1      clk, 2.9 ns         east   beat taken
``ring_in_data``       in    8      ring_clk, 10 ns     south  ring byte in
``ring_in_frame``      in    1      ring_clk, 10 ns     south  first byte of a frame
``ring_out_data``      out   8      ring_clk, 10 ns     south  ring byte out
``ring_out_frame``     out   1      ring_clk, 10 ns     south  first byte of a frame
``scan_en``            in    1      static in func      south  scan shift enable
``test_mode``          in    1      static in func      south  reset synchronizer bypass
``scan_in``            in    8      shift clock         south  chains 0 to 7
``scan_out``           out   8      shift clock         south  chains 0 to 7
=====================  ====  =====  ==================  =====  ========================================

Channel C of the top is served by partition instance ``u_chanC``. Chains 0 to
6 hold ``clk`` flip-flops and chain 7 holds ``ring_clk`` flip-flops. In
functional mode ``scan_en`` and ``test_mode`` are held low.

3 Partition ports
=================

``cse_channel`` has the same clock, reset, ring and scan ports as the top. Its
DFE ports are on its west edge and all others on its east edge.

================  ====  =====  =============================================================
Port              Dir   Width  Function
================  ====  =====  =============================================================
``dfe_i``         in    8      sample I
``dfe_q``         in    8      sample Q
``dfe_valid``     in    1      sample strobe
``dfe_gain``      out   6      gain word
``pss_valid``     out   1      one-cycle PSS report strobe, at most one a sample
``pss_data``      out   57     PSS report, Section 5.1
``cand_valid``    out   1      a full queue slot is presented
``cand_data``     out   48     presented candidate, Section 5.2
``fetch_req``     in    1      one-cycle request to stream the presented slot
``fetch_valid``   out   1      ``fetch_data`` holds a word
``fetch_data``    out   32     slot word, two samples, Section 5.3
``cand_release``  in    1      one-cycle strobe that frees the presented slot
================  ====  =====  =============================================================

4 Sample path of a partition
============================

4.1 Capture and scaling
-----------------------

A sample is taken in every cycle in which ``dfe_valid`` is high and ``rst_n``
has been released. Its sample index is the number of samples taken before it
since reset, modulo 2^24. The 6-bit value of each component is

    s6 = min(31, max(-32, floor((s8 + 2) / 4)))

The raw 8-bit sample is written to the history, and the 6-bit sample enters
the delay line once the correlator has finished with the previous sample. One
sample can wait for it. A sample that arrives while another is already
waiting, outside the bound of Section 4.3, is not taken: it gets no sample
index, enters neither the history nor the delay line, and is counted in
OVERRUNS. With CTRL[0] clear, samples are still taken and written to the
history, but no correlation, report or candidate is made. Every sample then
enters the delay line at once, so none waits or overruns.

4.2 Correlation
---------------

There are twelve hypotheses h = 4 N_ID_2 + b, where N_ID_2 is 0 to 2 and the
bin b is 0 to 3 for -15, -5, +5 and +15 kHz. For each hypothesis the replica
r_h(k), k = 0 to 127, is the NR PSS of TS 38.211 Section 7.4.2.2.1 placed on
subcarriers -63 to +63 of a 128-point inverse DFT, multiplied by
exp(j 2 pi f_b k / 3.84 MHz), scaled so that the largest component magnitude
is 7 and rounded to 4-bit two's complement. The table is generated by the
reference model and stored in ``cse_pss_rom``.

When sample n has entered the delay line, tap k holds the 6-bit sample
n - 127 + k, so tap 127 is the newest. For each hypothesis the correlator
forms, with integer arithmetic and no rounding,

    C_h(n) = sum over k of x(n - 127 + k) conj(r_h(k))

    re = sum (xi ri + xq rq),  im = sum (xq ri - xi rq)

Both parts fit 18-bit two's complement. The magnitude is

    M_h(n) = max(abs(re), abs(im)) + floor(min(abs(re), abs(im)) / 2)

The window energy is E(n) = sum over the 128 taps of (xi^2 + xq^2). Taps that
have not yet been written since reset hold zero.

4.3 Detection and PSS report
----------------------------

For each N_ID_2 the best bin is the b with the largest M_h, the lowest b on a
tie. N_ID_2 is detected at sample n when

    M^2 > E(n) x THRESH

with M the best bin's magnitude and THRESH the 16-bit register of Section 7.
When any N_ID_2 is detected, one PSS report is issued for sample n, listing
every N_ID_2 detected at n. Fields of undetected N_ID_2 are zero. The report
leaves ``pss_valid`` exactly L_P cycles after the ``dfe_valid`` cycle of
sample n, where L_P is 40 cycles with six lanes. A sample that had to wait
for the correlator reports later by its wait. A new sample whose
``dfe_valid`` comes at most two cycles before the waiting one enters the
delay line, which is L_P - 2 cycles before the waiting one's report, is
taken without an overrun.

The sector test of Section 4.4 adds entries to candidates only. A PSS report
lists the N_ID_2 that passed the threshold test at its sample and no other.

4.4 Candidates
--------------

The first detection opens a candidate window of 16 samples, the detecting
sample included. Within the window the partition keeps, for each N_ID_2, its
largest M, its bin and its sample. When the window closes, one candidate is
formed. Its peak sample p is the sample of the largest of those maxima (the
earliest on a tie), and it lists each N_ID_2 detected in the window with its
best bin and the offset of its own sample from p (-15 to +15). Co-sited
sectors therefore form one candidate.

A weaker sector of the same site is found by the sector test at the peak
sample. At every sample n of the window at which some N_ID_2 is detected,
the lead L(n) is the largest M among the N_ID_2 detected at n. When L(n) is
larger than every maximum kept so far in the window, or n opens the window,
the partition records which N_ID_2 pass

    16 x M > SECTOR_RATIO x L(n)

with M each N_ID_2's best-bin magnitude at n and SECTOR_RATIO the register
of Section 7. With SECTOR_RATIO at 0 none passes. The record of the last
such sample, which is p, is used when the window closes: every N_ID_2 that
passed there and was not detected anywhere in the window joins the
candidate with offset 0 and with the bin of the entry that gives p. When
entries of two N_ID_2 share the largest maximum at p, the lower N_ID_2
gives p and its bin. Co-sited sectors share the site's carrier frequency,
so that bin is theirs as well, while their own best bin at p can be taken
by another sector's PSS. An N_ID_2 detected in the window keeps its own
maximum, bin and offset. An entry of the sector test has no field in any
PSS report.

A commit takes effect in the cycle in which the core's copies load. A
commit that clears CTRL[0] discards an open window without a candidate. A
sample whose detection or sector test spans that cycle may be judged with
the old values in one step and the new in another, so THRESH and
SECTOR_RATIO are best changed with CTRL[0] clear.

The PSS symbol of a candidate is samples p - 127 to p. Its SSS symbol is
samples p - 127 + D to p + D, with D the SSS offset register. A candidate
uses the D in force when its copy starts. Once sample p + D
has been taken, both symbols are copied from the history into a free queue
slot. At most two candidates wait for their copy, and a candidate stops
waiting when its copy starts. A candidate is dropped and
counted in CAND_DROPS when two are already waiting, or when its copy has not
started by the time sample p + 382 is taken (its PSS start is then 509
samples old). Samples must arrive at least 3 cycles apart while a copy runs,
because the copy's reads give way to history writes. On ``cand_release`` in
cycle t, ``cand_valid`` is low in cycle t + 2 and the next full slot is
presented from cycle t + 3. A ``fetch_req`` or ``cand_release`` in cycle
t + 1 is ignored. When both arrive in one cycle the release wins, and a
release during a fetch ends it, and no word follows after cycle t + 1. The
first word follows ``fetch_req`` by 5 cycles.

4.5 Queue and fetch
-------------------

The queue has two slots. The oldest full slot is presented with
``cand_valid`` high and ``cand_data`` stable. After ``fetch_req`` the slot's
128 words are streamed in order, each marked by ``fetch_valid``. Words 0 to 63
are the PSS symbol and words 64 to 127 the SSS symbol. Gaps between words may
occur while a copy uses the queue memory. A slot may be fetched any number of
times. ``cand_release`` frees the presented slot, after which the next full
slot, if any, is presented. A ``fetch_req`` while a fetch is streaming or
while ``cand_valid`` is low, and a ``cand_release`` while ``cand_valid`` is
low, are ignored. A fetch is streaming from the cycle after its
``fetch_req`` to the cycle of its word 127.

4.6 Gain control
----------------

The gain word is GAIN_INIT after reset and after every commit. The AGC sums
I^2 + Q^2 of the raw 8-bit samples over blocks of 256 samples, counted from
reset, and takes P as the sum divided by 256, rounded down. At the end of each
block, with CTRL[1] set, the gain word steps down by one when
P > 64 (AGC_TARGET + AGC_BAND), and up by one when
P < 64 (AGC_TARGET - AGC_BAND), within 0 to 63. The new word appears on
``dfe_gain`` at most 8 cycles after the last sample of the block was taken.
With CTRL[1] clear the gain word stays at GAIN_INIT. A commit and a block's
gain step that fall within the same 8 cycles take effect in either order.

5 Partition data formats
========================

5.1 PSS report
--------------

The partition PSS report ``pss_data`` is given in the table below. Each
N_ID_2 field holds the best bin in its two upper bits and min(255,
floor(M / 256)) in its eight lower bits.

=========  ================================================
Bits       Field
=========  ================================================
[56:33]    sample index n
[32:30]    detected mask, bit i for N_ID_2 = i
[29:20]    N_ID_2 = 2 field
[19:10]    N_ID_2 = 1 field
[9:0]      N_ID_2 = 0 field
=========  ================================================

5.2 Candidate
-------------

The presented candidate ``cand_data`` is given below. The offset of an
N_ID_2 is the sample of its own largest maximum in the window minus p, so the
entry that gives p has offset 0, as has an entry of the sector test. The bin and offset of an N_ID_2 that is not
in the mask are 0.

=========  ================================================
Bits       Field
=========  ================================================
[47:43]    offset of N_ID_2 = 2, two's complement
[42:38]    offset of N_ID_2 = 1, two's complement
[37:33]    offset of N_ID_2 = 0, two's complement
[32:9]     peak sample index p
[8:6]      N_ID_2 mask, bit i for N_ID_2 = i
[5:4]      bin of N_ID_2 = 2
[3:2]      bin of N_ID_2 = 1
[1:0]      bin of N_ID_2 = 0
=========  ================================================

5.3 Slot word
-------------

Word w of a symbol starting at sample s holds sample s + 2w in bits [15:0]
and sample s + 2w + 1 in bits [31:16]. Each sample holds I in its lower and Q
in its upper byte, as 8-bit raw values.

6 Report stream
===============

6.1 Beats
---------

Reports leave on ``rpt_tdata`` as one 64-bit beat each. Bits [63:62] give the
type, and bits [61:60] the channel. The PSS beat is given below.

=========  ================================================
Bits       Field
=========  ================================================
[63:62]    01
[61:60]    channel
[59]       lost: a PSS report of this channel was discarded since its last PSS beat
[58:56]    detected mask
[55:32]    sample index n
[31:30]    00
[29:0]     N_ID_2 fields, as in Section 5.1
=========  ================================================

The SSS beat is given below. One is sent for each N_ID_2 of each candidate.

=========  ================================================
Bits       Field
=========  ================================================
[63:62]    10
[61:60]    channel
[59]       drop: an SSS report was dropped since the last SSS beat
[58]       0
[57:56]    bin used for the transform
[55:32]    sample index of the entry, p plus its offset (Section 5.2), modulo 2^24
[31:22]    PCI = 3 N_ID_1 + N_ID_2
[21:0]     metric, min(2^22 - 1, abs(re) + abs(im)) of the winning accumulator
=========  ================================================

The late notice beat is given below. It follows a PSS beat that was taken
more than 52 cycles after its sample, and is the next beat sent.

=========  ================================================
Bits       Field
=========  ================================================
[63:62]    11
[61:60]    channel
[59:56]    0000
[55:32]    sample index of the late PSS beat
[31:8]     0
[7:0]      cycles from the sample's ``dfeC_valid`` cycle to the handshake of its beat, min(255, age)
=========  ================================================

6.2 Order and latency
---------------------

PSS reports are sent ahead of SSS reports. The four channels' PSS reports
are served round robin, and SSS reports leave in the order in which their
searches end. With ``rpt_tready`` high, a PSS beat is taken at most 52
cycles after the ``dfeC_valid`` cycle of its sample. Each beat stays on
``rpt_tdata`` with ``rpt_tvalid`` high, unchanged, until it is taken. The
age of a PSS report is counted from the partition's fixed latency L_P, so
the rule holds for samples that did not wait for the correlator, which is
every sample when they arrive 32 or more cycles apart.

A PSS report that has not been offered on ``rpt_tdata`` by the cycle in
which its age is 52 is discarded, and so is one that is replaced by the next
report of its channel before it was offered. Each discard is counted in
PSS_LOST of its channel and marked by the lost bit of that channel's next PSS beat. A PSS
beat that has been offered is never withdrawn. If it is taken later than 52
cycles after its sample, a late notice beat follows it.

A candidate is handled as one or more jobs. The lowest N_ID_2 that no job
serves yet leads a job at its own bin and offset, and every other N_ID_2 not
yet served, with the same bin and an offset within 2 samples of the lead's,
joins it. Each job is transformed once, at the timing of the lead's offset,
and then searched once for each of its N_ID_2, in ascending order. Jobs
follow each other in the order of their leads. One SSS beat leaves for each search. The winner of a search
is the N_ID_1 with the largest metric, the lowest N_ID_1 on a tie. SSS
reports wait in a queue of four behind the beat on offer. A report that
finds four queued is dropped, even if one leaves in the same cycle, and is
counted in SSS_DROPS and marked in the next SSS beat.

With a channel's report enable (top CTRL[3:0]) clear, that channel's PSS
reports are ignored and its candidates are released without a search in
their round-robin turn, so they can still be dropped and counted in
CAND_DROPS. With the SSS enable (top CTRL[4]) clear, every candidate is
released without a search. A change of the enables applies to candidates
that the top takes after the commit. A candidate already taken is searched
and reported.

7 Configuration ring
====================

7.1 Frames
----------

The ring runs on ``ring_clk``. A frame is three bytes: command, address and
data, and ``ring_in_frame`` is high with the command byte. The top's node is
node 0 and ``u_chan0`` to ``u_chan3`` are nodes 1 to 4, in ring order. Each
node registers every byte at its input pins and passes it on two ring cycles
after it arrived, so a frame returns on ``ring_out_data`` ten ring cycles after
it entered.

=========  ================================================
Bits       Command byte
=========  ================================================
[7]        1 read, 0 write
[6:4]      hop count, the target node's number
[3]        ACK, set by the node that served the frame
[2]        REJ, the access was not accepted
[1]        RST, the target's main-clock logic is in reset
[0]        0
=========  ================================================

A node that receives a frame with ACK clear and hop count zero serves it and
sets ACK. A node that receives a non-zero hop count passes the frame with the
count less one. A frame with ACK set passes unchanged. A read returns its
value in the data byte. A write that is not accepted sets REJ and changes
nothing, and the master must repeat it. The node decides REJ on the command
byte, before the address arrives. A write to any address is not accepted
while the node's register file is held in reset, while a commit is pending or
while a snapshot is pending. A read is always accepted, and a read of a
status register returns the values of the last completed snapshot. Bytes arriving while
``ring_rst_n`` is low are not passed.

7.2 Partition registers
-----------------------

Configuration registers are written on the ring side and take effect in the
core when COMMIT is written. The partition registers are given below.

=======  ============  =====  =======  ================================================
Addr     Name          Bits   Reset    Function
=======  ============  =====  =======  ================================================
0x00     CTRL          [1:0]  0x03     [0] search enable, [1] AGC enable
0x01     THRESH_LO     [7:0]  0x00     detection threshold, low byte
0x02     THRESH_HI     [7:0]  0x02     detection threshold, high byte
0x03     SSS_OFF_LO    [7:0]  0x12     SSS offset D, low byte
0x04     SSS_OFF_HI    [0]    0x01     SSS offset D, bit 8
0x05     AGC_TARGET    [7:0]  0x20     target mean power / 64
0x06     AGC_BAND      [7:0]  0x08     dead band / 64
0x07     GAIN_INIT     [5:0]  0x20     gain after reset, and with AGC off
0x08     SECTOR_RATIO  [3:0]  0x05     sector test ratio in sixteenths, 0 turns the test off
0x0F     COMMIT        write  -        copies registers 0x00 to 0x08 into the core
0x10     STATUS        [2:0]  -        [0] commit pending, [1] snapshot pending, [2] core in reset
0x11     SNAP          write  -        requests a snapshot of registers 0x12 to 0x17
0x12     GAIN          [5:0]  0x00     gain word
0x13     CAND_DROPS    [7:0]  0x00     dropped candidates, saturating
0x14     OVERRUNS      [7:0]  0x00     samples lost to overrun, saturating
0x15     COUNT_LO      [7:0]  0x00     sample count, bits [7:0]
0x16     COUNT_MID     [7:0]  0x00     sample count, bits [15:8]
0x17     COUNT_HI      [7:0]  0x00     sample count, bits [23:16]
=======  ============  =====  =======  ================================================

The SSS offset D is limited to 128 to 380. A committed value outside that
range is used as the nearer limit. Unlisted addresses read zero and ignore
writes. Bits outside a register's field, and COMMIT and SNAP, read 0. STATUS
is read without a handshake. These rules hold for the top's registers too.

7.3 Top registers
-----------------

The top's node 0 registers are given below.

=======  ============  =====  =======  ================================================
Addr     Name          Bits   Reset    Function
=======  ============  =====  =======  ================================================
0x00     CTRL          [4:0]  0x1F     [3:0] channel report enable, [4] SSS enable
0x0F     COMMIT        write  -        copies register 0x00 into the core
0x10     STATUS        [2:0]  -        as in the partition
0x11     SNAP          write  -        requests a snapshot of registers 0x12 to 0x17
0x12     PSS_LOST0     [7:0]  0x00     discarded PSS reports of channel 0, saturating
0x13     PSS_LOST1     [7:0]  0x00     channel 1
0x14     PSS_LOST2     [7:0]  0x00     channel 2
0x15     PSS_LOST3     [7:0]  0x00     channel 3
0x16     SSS_DROPS     [7:0]  0x00     dropped SSS reports, saturating
0x17     LATE          [7:0]  0x00     late notice beats sent, saturating
=======  ============  =====  =======  ================================================

8 Resets
========

Each domain has its own reset, asserted asynchronously and released
synchronously. Each domain also takes the other domain's reset through a
synchronizer, asserted and released synchronously, which neither reset
clears. When ``ring_rst_n`` is released while ``rst_n`` is held, the first
frame that the node passes already returns RST set, a write in it is
rejected and STATUS reads core in reset. A register that the other
domain reads as data never changes asynchronously. The ring register file, the
ring end of each handshake and the ring-side copies of the status registers
are cleared on ``ring_clk`` edges, by either reset as the ring domain sees it
through a synchronizer, two ring cycles after ``ring_rst_n`` falls at the
earliest. The core sees ``ring_rst_n`` within two cycles and stops loading
the shadows first, so a commit in flight is aborted before its source values
change. The core's snapshot registers are never reset and change only when a
snapshot is taken. The shadow registers and the core end of each handshake
are cleared by ``rst_n`` and by the synchronized ``ring_rst_n``. The core's
datapath is cleared by ``rst_n`` alone, and the ring pipeline by
``ring_rst_n`` alone.

The outcome of a reset of one domain alone is given below.

==============================  ===================================================
Event                           Outcome
==============================  ===================================================
``rst_n`` alone                 core cleared, shadows, ring register file and status
                                copies return to reset values, a commit or snapshot
                                in flight is aborted, ring frames still pass, writes
                                are rejected, STATUS reads core in reset
``ring_rst_n`` alone            ring pipeline and register file cleared, frames in
                                flight lost, shadows return to reset values with a
                                synchronous clear, which also reloads the gain word
                                as a commit does, core keeps running
==============================  ===================================================

Each reset must be held low for at least 4 ring cycles (100 ns), so that the
other domain's synchronizer sees it. No port accepts a transfer while the
logic behind it is in reset. A sample, ``fetch_req`` or ``cand_release`` in a
cycle in which the core is in reset is ignored, and ``rpt_tvalid``,
``pss_valid``, ``cand_valid`` and ``fetch_valid`` are low. The core leaves
reset at the second rising edge of ``clk`` after ``rst_n`` rises, so a
``dfe_valid`` taken at the third rising edge or later is accepted. The ring
node leaves reset at the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and a frame whose command byte arrives at the third
rising edge or later is passed.

The core's datapath and the ring pipeline are cleared as soon as their
reset is asserted, without clock edges, so ``clk`` may be stopped while
``rst_n`` is held. The synchronous clears above need their clock to run. In
``test_mode`` the reset synchronizers are bypassed, and each domain leaves
reset when its pin reset rises.
