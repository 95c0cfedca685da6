.. ===========================================================================
.. signoff_drc_extra.rst : the kit's extra DRC rules and density deck
.. ===========================================================================

=====================================
 Extra DRC Rules and Density, Record
=====================================

Both sign-off configurations leave out the kit's extra DRC rules, as a
release of a block of over 10,000 cells does. The extra rules are run from a
copy of each configuration, ``signoff/cse_channel_extra.toml`` and
``signoff/ocalyn_cse_extra.toml``, which sets ``extra_rules = true`` and is
otherwise the level's own, with the same locked limits. A configuration that
includes the level's and changes only that key is refused by ``signoff
validate``, here one kept outside the repository::

    SIGNOFF ERROR: /var/cache/ocalyn/exc/cfg/cse_channel_extra.toml: decks.extra_rules is
    already set, to another value, by an included file

``make drc-extra`` first checks that each copy still equals its level's
configuration but for the banner and the block that sets the extra rules,
and then runs the drc check alone from it, one level at a time, into
``build/signoff/LEVEL.drc_extra``. ``make signoff`` runs it after the
sign-off of both levels. The comparison was seen to fail against a top
configuration with one block more (an ``[[extra_bench]]``) than its copy::

    signoff/ocalyn_cse_extra.toml differs from signoff/ocalyn_cse.toml in more than its extra rules

Extra Rules
===========

The two ``signoff`` commands of the target were run on the final layouts of
run margins_2, whose GDS files are those that the sign-off at commit 53949e2
passed (sha256 4215e0c1 for the partition and a30b165d for the top), with
four workers::

    signoff run signoff/cse_channel_extra.toml --only drc -j 4 --out build/signoff/cse_channel.drc_extra
    signoff run signoff/ocalyn_cse_extra.toml --only drc -j 4 --out build/signoff/ocalyn_cse.drc_extra

Both passed. Their verdict lines are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1069 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cse_channel_extra (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

   PASS  drc          3 of 3 items passed, 619 s
           note: black boxes, not checked inside: cse_channel (passed in /var/cache/ocalyn/build/signoff/cse_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ocalyn_cse_extra (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The figures of the two runs are given below, with the partition's deck in
the main sign-off for comparison. The check's time is that of its report.

===========  ====================  ========  =========  ==========  ===========
Level        Deck                  Rules     Markers    drc check   Whole run
===========  ====================  ========  =========  ==========  ===========
cse_channel  main (sign-off)       590       0          348 s
cse_channel  main and extra        862       0          1,069 s     17 min 51 s
ocalyn_cse   main and extra        862       0          619 s       10 min 21 s
===========  ====================  ========  =========  ==========  ===========

The SRAMs are the kit's and are checked only at their pins and against the
metal around them. At the top the partitions are black boxes too. Their
inside is checked by the partition's own runs of the same GDS, the main
sign-off and the extra rules above. The machine was shared with other jobs
during both runs.

Release Run
===========

In the release run at commit aa92d45 (run release_1_0), ``make signoff`` ran
``make drc-extra`` in a clean clone after the sign-off of both levels had
passed, on the final layouts that those runs signed off (GDS sha256
395abdda for the partition and 1a49b5e0 for the top). Both levels passed
again. Their verdict lines are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1022 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cse_channel_extra (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

   PASS  drc          3 of 3 items passed, 717 s
           note: black boxes, not checked inside: cse_channel (passed in build/signoff/cse_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ocalyn_cse_extra (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The figures of both runs are given below beside those of the main deck in
the same release run. The whole run is timed from the start of the
``signoff`` command to its report.

===========  ====================  ========  =========  ==========  ===========
Level        Deck                  Rules     Markers    drc check   Whole run
===========  ====================  ========  =========  ==========  ===========
cse_channel  main (sign-off)       590       0          340 s
ocalyn_cse   main (sign-off)       590       0          432 s
cse_channel  main and extra        862       0          1,022 s     17 min 1 s
ocalyn_cse   main and extra        862       0          717 s       11 min 57 s
===========  ====================  ========  =========  ==========  ===========

Density
=======

The sign-off does not run the kit's density rules, since the layouts carry
filler cells but no metal or Activ fill. To tell the chip team how far the
block is from them, the kit's density deck was run alone on the same
unfilled GDS files, outside the sign-off::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build/layout/ocalyn_cse/final.gds --topcell=ocalyn_cse \
        --density_only --density_thr=4 --run_dir=DIR

It took 663 s for the top and 135 s for the partition, and failed as
expected. The top's densities are given below, over its whole outline of
6.905 mm², with the window rules over 800 x 800 µm that failed.

==========  ========  ===========  ==============  ============================
Layer       Density   Global rule  Global limits   Windows failing
==========  ========  ===========  ==============  ============================
Activ       35.46%    AFil.g       35% to 55%      none (AFil.g2, AFil.g3)
GatPoly     20.68%    GFil.g       at least 15%
Metal1      29.35%    M1.j         35% to 60%      none (M1Fil.h, M1Fil.k)
Metal2      10.52%    M2.j         35% to 60%      35 (M2Fil.h, 25% minimum)
Metal3      13.96%    M3.j         35% to 60%      35 (M3Fil.h)
Metal4      10.12%    M4.j         35% to 60%      35 (M4Fil.h)
Metal5       9.32%    M5.j         35% to 60%      35 (M5Fil.h)
TopMetal1    5.72%    TM1.c        25% to 70%
TopMetal2   15.48%    TM2.c        25% to 70%
==========  ========  ===========  ==============  ============================

The top fails M1.j to M5.j, TM1.c and TM2.c, and M2Fil.h to M5Fil.h in every
one of its 35 windows. The partition alone fails the same global rules, with
Metal1 at 31.18%, TopMetal1 at 5.79% and no TopMetal2. Its outline is less
than one window high. The chip's fill over the block, and what it means
for timing, is described in the Ocalyn-CSE Integration Notes, Section 9.
