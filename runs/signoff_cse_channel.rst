.. ===========================================================================
.. signoff_cse_channel.rst : sign-off of the partition, excerpt
.. ===========================================================================

=============================
 Partition Sign-off, Excerpt
=============================

The whole sign-off of ``cse_channel`` was run by ``make signoff`` in a clean
clone of commit 53949e2, which rebuilt both levels from synthesis to GDS
first, and gave SIGNOFF PASS. Its record check compared the run's figures with
those of ``runs/signoff.csv``, written by the run of the same layout with
``--record``, and all matched. The kit's extra DRC rules were left out, as at
a release. A run of the drc check alone with them, from a copy of the
configuration that sets ``extra_rules``, passed in 18 minutes on the GDS built
in the working tree from the same flow inputs at commit 019d214, whose DEF
equals that of the clean run. The verdict lines are given below, with the
notes that say what was left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 74 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  macros       7 of 7 items passed, 111 s
   PASS  bench        13 of 13 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  corners      12 of 12 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  exceptions   3 of 3 items passed, 176 s
   PASS  sdc          23 of 23 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  routing      6 of 6 items passed, 260 s
   PASS  lvs          10 of 10 items passed, 341 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   PASS  power        4 of 4 items passed, 346 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      18 of 18 items passed, 377 s
   PASS  drc          3 of 3 items passed, 387 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 422 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 738 of 15367 compare points rest on 20000 random cycles (g_lane[0].u_lane.accumulator_im[10], g_lane[0].u_lane.accumulator_im[11
   PASS  ir           2 of 2 items passed, 461 s
           note: static, with ideal supplies: VDD over its 93 pin shapes on TopMetal1; VSS over its 93 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults

The figures of the run are kept in ``runs/signoff.csv``.
