.. ===========================================================================
.. signoff_ocalyn_cse.rst : sign-off of the top level, excerpt
.. ===========================================================================

=======================
 Top Sign-off, Excerpt
=======================

The whole sign-off of ``ocalyn_cse`` was run by ``make signoff`` in a clean
clone of commit 53949e2, after the partition's run had passed on the same GDS
and RTL, and gave SIGNOFF PASS. Its record check compared the run's figures
with those of ``runs/signoff.csv`` and all matched. The kit's extra DRC rules
were left out, as at a release. A run of the drc check alone with them, from a
copy of the configuration that sets ``extra_rules``, passed in 13 minutes on
the GDS built in the working tree from the same flow inputs at commit 019d214,
whose DEF equals that of the clean run. The verdict lines are given below,
with the notes that say what was left out.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
           note: cells inside cse_channel are not counted
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 25 s
   PASS  crossings    9 of 9 items passed, 50 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  electrical   19 of 19 items passed, 60 s
   PASS  corners      12 of 12 items passed, 60 s
   PASS  slack        45 of 45 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 110 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  constrained  19 of 19 items passed, 172 s
   PASS  clocks       16 of 16 items passed, 174 s
   PASS  exceptions   3 of 3 items passed, 176 s
   PASS  sdc          23 of 23 items passed, 177 s
   PASS  macros       11 of 11 items passed, 214 s
   PASS  routing      6 of 6 items passed, 233 s
   PASS  rtl          7 of 7 items passed, 234 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 88 of 12783 compare points rest on 20000 random cycles (u_fft.ii[10], u_fft.ii[11], u_fft.ii[12] and 85 more)
   PASS  bench        16 of 16 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 251 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        4 of 4 items passed, 278 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 336 s
           note: static, with ideal supplies: VDD over its 135 pin shapes on TopMetal2; VSS over its 138 pin shapes on TopMetal2
   PASS  gatesim      24 of 24 items passed, 338 s
   PASS  lvs          11 of 11 items passed, 349 s
           note: black boxes, not checked inside: cse_channel (passed in build/signoff/cse_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 399 s
           note: black boxes, not checked inside: cse_channel (passed in build/signoff/cse_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 654 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the run are kept in ``runs/signoff.csv``.
