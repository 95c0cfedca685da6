.. ===========================================================================
.. model_residual_offset.rst : offset left by the bin choice
.. ===========================================================================

==========================================
Residual Offset after the Bin Choice
==========================================

1 Runs
======

The bin choice of the Ocalyn-CSE Interface Specification, Section 4.3,
compares the approximate magnitude max + min/2, which can lie 11.8% above
the true one, so a clean cell can be reported in a bin other than the
nearest. The model run ``python3 model/residual_offset.py`` places one
clean PSS of each N_ID_2 alone, with no noise, and takes each cell through
the model's own capture, 6-bit scaling, stored replicas and magnitude. The
bin is taken at the sample of the cell's largest magnitude, as the
partition takes it.

The first run (commit 036f10c) used one grid, every 250 Hz from -20 to
+20 kHz at 64 starting phases and 5 amplitudes of 12 to 60 units RMS of the
8-bit input. It gave a largest residual of 9.00 kHz, for a cell at -6 kHz
reported in the -15 kHz bin. That grid steps over the worst cells, since a
flip to the neighbouring bin needs a narrow range of level and phase. A
clean cell of N_ID_2 2 at -5,818 Hz, 33/64 of a turn at its first sample
and largest 8-bit components of 31 and 28, had been seen reported in the
-15 kHz bin, 9.18 kHz from its frequency. Its samples could not be rebuilt
exactly from that description. This model's cell at that offset and phase,
at 19.60 and 19.65 units RMS (which give those components), is reported in
the -5 kHz bin.

The second run (commit of this record) keeps the first grid for the share
of cells over 5 kHz and adds a search for the largest residual. A residual
over 8 kHz needs a cell within 2 kHz of a bin centre that is reported in
the neighbouring bin on its side, so the search covers every bin centre
+/-2 kHz at 10 Hz, 12 to 60 units RMS at 0.25 and 256 phases, for each
N_ID_2. Around its 8 worst cells it then searches +/-20 Hz at 1 Hz,
+/-1 unit RMS at 0.01 and 1,024 phases, and climbs from the worst cell in
the same way until a round finds nothing larger. The search forms only the
windows that end within 24 samples of the last PSS sample. Every cell of
the first grid peaked at that sample, and the worst cell is taken again
through the model's full correlation, which must give the same bin and
peak. The run fails where either does not hold, or where the climb is
still growing after 16 rounds. It took 18 minutes in 14 worker processes.

2 Result
========

Some lines of the output are given below.

::

    cells: 154560 (161 offsets, 3 N_ID_2, 64 phases, 5 amplitudes)
    largest residual: 9.00 kHz, a cell at -6.00 kHz reported in the -15 kHz bin
    residual over 5 kHz: 12302 cells, 8.0%
    peak samples: [136] (last PSS sample 136)
    near-centre search: 237751296 cells (10 Hz, 0.25 RMS, 256 phases), largest residual 9.380 kHz
    refined search: 88040448 cells in 6 rounds (1 Hz, 0.01 RMS, 1024 phases)
    largest residual: 9.477 kHz, N_ID_2 2 at -5.523 kHz, 12.94 RMS (largest components 20 and 18),
        22/1024 turn, reported in the -15 kHz bin
    model correlation of that cell: bin 0, peak sample 136

The table below gives the largest residual of each search.

=======================================  ==================  =====================
Search                                   Largest residual    Cell
=======================================  ==================  =====================
250 Hz, 5 amplitudes, 64 phases          9.00 kHz            -6.00 kHz, 12 RMS
10 Hz, 0.25 RMS, 256 phases              9.38 kHz            12 to 16 RMS
1 Hz, 0.01 RMS, 1,024 phases             9.477 kHz           -5.523 kHz, 12.94 RMS
=======================================  ==================  =====================

The residual falls as the level rises. The 10 Hz grid found at most 9.38,
9.24, 9.16 and 9.13 kHz at 12 to 16, 16 to 24, 24 to 36 and 36 to 60 units
RMS. The share of cells over 5 kHz on the 250 Hz grid is unchanged at 8.0%.

3 Outcome
=========

The Design Specification, Section 3.2, gives the 9.48 kHz of this run with
the level and offset of its cell, the largest residual of each band of
level, and the 8.0%. Finding W3 of the Ocalyn-CSE Design Review and the
release notes point to that section without a figure of their own. The
design is unchanged.

Not checked: the search is not exhaustive, so a cell between its steps can
leave a little more. Levels below 12 units RMS were not searched. The worst
cell was not simulated on the RTL, whose bin choice the partition bench
checks against the model bit for bit on its own cases only. The SSS search
was measured at 7 and 8.5 kHz of residual (W3), not at 9.48 kHz.
