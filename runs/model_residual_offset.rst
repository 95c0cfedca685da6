.. ===========================================================================
.. model_residual_offset.rst : offset left by the bin choice
.. ===========================================================================

==========================================
Residual Offset after the Bin Choice
==========================================

1 Run
=====

The Ocalyn-CSE Design Specification, Section 3.2, gave at most 5 kHz of
residual offset once a candidate's bin frequency is removed, for a cell
within 20 kHz of the carrier. The bin choice of the Ocalyn-CSE Interface
Specification, Section 4.3, compares the approximate magnitude
max + min/2, which can lie 11.8% above the true one, so a cell can be
reported in a bin other than the nearest.

The model run ``python3 model/residual_offset.py`` (commit of this record)
places one clean PSS of each N_ID_2 alone, with no noise, at every 250 Hz
from -20 to +20 kHz, at 64 starting phases and at 5 amplitudes of 12 to 60
units RMS of the 8-bit input. Each cell goes through the model's own capture,
6-bit scaling, stored replicas and magnitude, and the bin is taken at the
sample of the cell's largest magnitude, as the partition takes it. The run
took 3 minutes on one core.

2 Result
========

Some lines of the output are given below.

::

    cells: 154560 (161 offsets, 3 N_ID_2, 64 phases, 5 amplitudes)
    largest residual: 9.00 kHz, a cell at -6.00 kHz reported in the -15 kHz bin
    residual over 5 kHz: 12302 cells, 8.0%

The largest residual for each cell offset is symmetric about 0 kHz. It is
9.0 kHz at -6 and +6 kHz (reported in the -15 and +15 kHz bins) and 8.5 kHz
at -3.5 and +3.5 kHz (reported in the +5 and -5 kHz bins). Cells from 3.75
to 5.75 kHz and from 12.75 to 20 kHz on either side, and cells at exactly
-10, 0 and +10 kHz, never keep more than 5 kHz.

3 Outcome
=========

The Design Specification, Section 3.2, now gives up to 9 kHz and the 8.0%,
Section 2.3 points to it, and finding W3 of the Ocalyn-CSE Design Review
gives the same bound. The design is unchanged. The SSS search was measured
at 7 and 8.5 kHz of residual (W3) and has not been measured at 9 kHz.
