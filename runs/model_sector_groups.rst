.. ===========================================================================
.. model_sector_groups.rst : co-sited sectors of different N_ID_1
.. ===========================================================================

==========================================
Co-sited Sectors of Different N_ID_1
==========================================

1 Runs
======

The co-sited figures of the Design Specification, Sections 2.3 and 3.3,
come from the model runs sector_ratio, sector_table and site_table. Each of
them draws one N_ID_1 for the three sectors of a site, and the documents
did not say so. The README, the integration notes and the release notes of
release 1.0 read as if every sector of any such site were found on one
path. Nothing in the standard ties the sectors of a site to one N_ID_1, and
a scanner meets sites whose sectors carry different N_ID_1.

The search of a weak sector correlates the SSS tones of the whole site with
each N_ID_1 of its own N_ID_2. The SSS of another sector adds to that sum.
Against the weak sector's right N_ID_1 it sums to -1 of 127 where the two
sectors share N_ID_1, since the product of the two sequences is then a
shift of one m-sequence. Where they do not, the product is a Gold sequence,
and the sum is -17, -1 or +15. A stronger sector of another N_ID_1 can so
lower the right hypothesis as well as raise a wrong one, and it stands 3 or
6 dB above the weakest sector.

The model run ``python3 model/sector_groups.py --workers 14`` (commit of
this record) prints those sums over every pair of N_ID_1 and N_ID_2 and
then takes 20,000 sites through the partition model and the search for
each of two draws. The draw is that of model run sector_table at a bin
centre on one path: sectors at 0, -3 and -6 dB, the strongest 18 dB over
noise of 3 units, a random bin centre, random N_ID_1 and phases, registers
at reset but for the AGC, which is off. The two rows differ only in N_ID_1,
one for all three sectors or three different values drawn for each site.
The run took 32 s in 14 worker processes, and its seeds are fixed.

2 Result
========

The output of the run is given below.

::

    another sector's SSS against the right N_ID_1, of 127: shared N_ID_1 [-1], different N_ID_1 [-17, -1, 15]
    N_ID_1 of the sectors    sector  missing  no PCI  wrong
    one for all three           0dB        0       0      0
    one for all three          -3dB        0       0      0
    one for all three          -6dB        0       0      0
    drawn for each sector       0dB        0       0      0
    drawn for each sector      -3dB        0       0      0
    drawn for each sector      -6dB        0      71     71
    20000 sites a row, one path, strongest sector 18 dB over noise of 3 units, cells at a bin centre

Every sector was in its candidate. With N_ID_1 drawn for each sector, 71
of the 20,000 sectors at -6 dB (0.36%) got a wrong PCI in the place of the
right one. With one N_ID_1 for the site, none did.

3 Outcome
=========

The Design Specification, Section 3.3, says that the sites of its tables
share one N_ID_1 and gives the 0.36% of this run as a limit that stays
open. Section 2.3, the README, the integration notes and the release notes
of release 1.0 point to Section 3.3. The design is unchanged.

Not checked: sites of different N_ID_1 through two paths, away from a bin
centre or at other levels were not run. No such site was simulated on the
RTL, and every co-sited site of the bench cases shares one N_ID_1. The
model's search is the reference that the top bench checks bit for bit on
its own cases only.
