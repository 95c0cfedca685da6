.. ===========================================================================
.. mutants_sector_test.rst : mutants of the release 1.3 sector test
.. ===========================================================================

=====================================
Mutants of the Release 1.3 Changes
=====================================

1 Method
========

Release 1.3 changed four RTL files: the sector test in ``cse_window``, the
18-bit lane sum in ``cse_peak``, the SECTOR_RATIO register and the THRESH
reset in ``cse_channel``, and each search's own entry sample in
``cse_sss_sched``. The sign-off's mutant check draws its mutants over the
whole design, so few of them fall on these lines. Twenty-one single mutants
were therefore written by hand on the changed lines, of the kinds that the
sign-off draws: an operator changed, a condition stuck, a constant bit
flipped, a comparison made non-strict, a wrong bit select and a lost load.
Each mutant was applied alone to a copy of the RTL at 8caa83d and removed
again before the next.

Mutants of the partition's files were judged by ``signoff run
signoff/cse_channel.toml --only bench``, all nine runs of the partition
bench. Mutants of ``cse_sss_sched`` were judged by the twelve runs of the
top bench. A build of the top bench by the sign-off command takes about ten
minutes, nearly all of it one C++ file of the bench, so those runs used
the sign-off's own build and run commands (its ``.cmd`` files) on an
incremental build in which only the files that the mutant changed were
compiled again. A mutant counts as caught when a run ends without BENCH
PASS.

2 Results
=========

The table below gives each mutant on the RTL of 8caa83d, with the benches
as they stood there, and the runs that failed.

===  ===============  ====  =====================================================  ========  ================================
ID   File             Line  Change                                                 Verdict   Caught by
===  ===============  ====  =====================================================  ========  ================================
W1   cse_window.v     128   ``{M, 4'd0} > peak_share`` made ``>=``                 survived  none
W2   cse_window.v     128   ``sector_ratio != 0`` guard stuck at 1                 caught    partition, cosited
W3   cse_window.v     122   ``position - 1`` made ``position``                     caught    partition, cosited and edges
W4   cse_window.v     137   ``taken``: ``open | detect`` made ``&``                caught    partition, cosited
W5   cse_window.v     122   offset compare of ``peak_here`` stuck 1                caught    partition, cosited and edges
W6   cse_window.v     145   ``added = sector & ~kept`` lost the ``~``              caught    partition, cosited and windows
W7   cse_window.v     148   ``added[1]`` stuck at 0 in ``entry_bin``               survived  none (top bench too)
W8   cse_window.v     112   ``peak_bin`` of N_ID_2 1 from bits [1:0]               survived  none (top bench too)
W9   cse_window.v     113   ``peak_best`` of N_ID_2 0 from ``best1``               caught    partition, basic and three more
W10  cse_window.v     123   ratio bit 0 flipped in ``peak_share``                  survived  none (top bench too)
W11  cse_window.v     146   ``mask = kept | added`` made ``&``                     caught    partition, basic and seven more
W12  cse_window.v     150   ``bin_mask`` of N_ID_2 1 from ``mask[0]``              caught    partition, basic and five more
P1   cse_peak.v       82    lane sum bit 16 stuck at 0                             survived  none (equivalent)
P2   cse_peak.v       72    lane sum register 17 bits, not 18                      survived  none (equivalent)
C1   cse_channel.v    39    SECTOR_RATIO reset 0x05 made 0x04                      caught    partition, basic (register read)
C2   cse_channel.v    39    THRESH_HI reset 0x02 made 0x00                         caught    partition, basic and seven more
C3   cse_channel.v    95    bit 3 of ``sector_ratio`` stuck at 0                   survived  none
S1   cse_sss_sched.v  222   offset zero-extended, not sign-extended                caught    top, windows
S2   cse_sss_sched.v  220   index ``5 * search_nid2`` made ``4 *``                 caught    top, offset and windows
S3   cse_sss_sched.v  174   load of ``job_offsets`` removed                        caught    top, offset and windows
S4   cse_sss_sched.v  290   ``search_offsets`` load of a back-to-back job removed  caught    top, offset and windows
===  ===============  ====  =====================================================  ========  ================================

Some of the first errors are given below::

    W2  cosited: candidate 0: got 0000000191c0, expected 0000000190c0
    W3  cosited: candidate 0: got 0000000190ca, expected 0000000191ea
    C1  basic:   after reset: register 08 reads 04, expected 05
    S1  windows: SSS beat 910000c548010ef3 on channel 1 (sample 197, PCI 288, bin 1), expected 0000a5481
    S4  offset:  SSS beat a000016808c26186 on channel 2 (sample 360, PCI 35, bin 0), expected 00016c08c

Fourteen of the twenty-one were caught. S3 and S4 fail on the same lines,
because in both the search of an entry at +4 takes the offset 0 of the
job before it.

3 Survivors
===========

3.1 Strict test and ratio bits (W1, W10, C3)
--------------------------------------------

No case held an N_ID_2 whose 16 M at the peak equals SECTOR_RATIO x L, so
``>`` and ``>=`` gave the same candidates. A scan of every case with the
reference model found no such tie for any ratio from 1 to 15. No case
commits a SECTOR_RATIO above 7 either, so bit 3 of the core's copy was
never set, and with a ratio of 4 in place of 5 no case of the partition
bench changed a candidate. The top bench's case ``dense`` does hold such
entries (16 M / L of 4.03 and 4.10), but the top's SSS search is off there
and its bench sees no candidate word, so W10 also passed all twelve runs
of the top bench.

The new case ``sector_edge`` answers all three. On channel 0 the phase of
a 12 dB sector is stepped until 16 M = 9 L at its site's peak, with THRESH
0x0300 keeping that sector below the threshold, and the channel commits
SECTOR_RATIO 9. The strict test leaves the sector out. W1 adds it, W10 (a
ratio of 8) adds it, and C3 (a ratio of 1) adds it. The partition bench
plays channel 0 in its cosited run, and the top bench plays the whole
case in its cosited run, where an added sector would give an SSS beat
that the case does not list.

3.2 Bin of an added entry (W7, W8)
----------------------------------

An entry of the sector test takes the bin of the entry that gives the
peak. In every case the added sector's own kept bin (its best bin where the
window opened) and the bin kept for N_ID_2 0 equalled that bin, because
co-sited sectors share one carrier and the window opened on the site
itself. The new case ``sector_bins`` puts a cell of another site, in
another bin, into the same window. On channel 0 it opens the window 3
samples before the peak, where the added N_ID_2 1's own best bin is not the
lead's (W7). On channel 1 N_ID_2 1 gives the peak and the other site's
N_ID_2 0 is kept 3 samples later in another bin (W8). The case runs with
registers at reset and without an SSS search, since two sites share each
window, and the partition bench plays channels 0 and 1 in its cosited run.

3.3 Lane sum width (P1, P2)
---------------------------

Both are equivalent. With 6-bit samples (magnitude at most 32) and the
stored replicas, whose largest sum of abs(ri) + abs(rq) over 128 taps is
721, each part is at most 32 x 721 = 23,072, and M at most 34,608. Bits 16
and 17 of the lane sum are therefore never set, and no bench can show
them. The same bound leaves
the clip of the 8-bit report field (M of 65,536 and above) unreachable.

3.4 After the new cases
-----------------------

The table below gives the survivors again on the benches with the two new
cases, judged by ``signoff run signoff/cse_channel.toml --only bench``.

=====  ========  ======================================================================
ID     Verdict   First error
=====  ========  ======================================================================
W1     caught    cosited: candidate 0: got 0000000191ea, expected 0000000190ca
W7     caught    cosited: candidate 0: got e800000191c6, expected e800000191ca
W8     caught    cosited: candidate 0: got 0006000191c8, expected 0006000191e8
W10    caught    cosited: candidate 0: got 0000000191ea, expected 0000000190ca
C3     caught    cosited: candidate 0: got 0000000191ea, expected 0000000190ca
P1     survived  equivalent, not run again
P2     survived  equivalent, not run again
=====  ========  ======================================================================

With no mutant, all nine runs of the partition bench pass with the new
cases (7.8 s of simulation in all), and the reference model's tests pass
with both cases current. The twelve runs of the top bench pass with
``sector_edge`` in its cosited run (20.7 s of simulation in all), judged by
``signoff run signoff/ocalyn_cse.toml --only bench``.

4 Not Covered
=============

Lost resets of ``taken``, ``sector``, ``job_offsets`` and
``search_offsets`` were not run. Each register is loaded before it is used
(``sector`` at every window's first sample, the offsets with the job that
reads them), so these mutants change no output.
Removing ``evaluated`` or ``search_enable`` from ``taken`` was not run for
the same reason: between evaluations the entries and ``best`` hold, so the
record is written again with the same values. The THRESH_LO reset, the
register mask of SECTOR_RATIO in the ring node, and the widths of the
magnitude store and ``best`` were not mutated. W1 and C3 were not run on
the top bench at 8caa83d, since no case there holds a tie or commits a
ratio above 7. The mutants were not run again on the top bench with the
new cases, and the mutants of ``cse_sss_sched`` were not run on the new
cases, which the earlier cases already catch.
