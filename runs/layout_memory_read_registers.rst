.. ===========================================================================
.. layout_memory_read_registers.rst : tone memory read registers at their pins
.. ===========================================================================

==========================================
 Tone Memory Read Registers at Their Pins
==========================================

1 Finding
=========

The first layout of the release 1.3 RTL (run read_regs_first, the sector
test still planned in CTRL) ended the top's flow at -0.026 ns of setup
slack at the slow corner. Every worst path was a tone memory's read data::

    Startpoint: u_tone_mem.g_macro[2].u_sram.u_macro
    Endpoint:   u_tone_mem.g_macro[2].data_q[13]$_DFF_P_
      2.546  A_CLK
      5.460  8.006 ^ .../A_DOUT[13] (RM_IHPSG13_1P_256x32_c2_bm_bist)
      0.152  8.158 ^ max_cap17383/X (sg13g2_buf_16)
      0.213  8.371 ^ rebuffer5373/X (sg13g2_buf_16)
      0.086  8.457 ^ .../data_q[13]$_DFF_P_/D
     -0.026  slack (VIOLATED)

The memory's pins face north at y = 1,839.8 um, but its read register
stood at y = 2,165.9 um, in the band of the other bank pair (g_macro 0 and
1), past two memories. Placement kept the read registers where the first
global placement had put them, which the settings had asked for so that
timing-driven placement would not draw them across their memory. The first
placement itself had no reason to keep each register in the band that its
pins face, and the wire of 0.36 pF took two buf_16 of repair.

2 Fix
=====

Placement now puts each register behind a read pin (A_DOUT) into the band
of rows that the pin faces, centred under the pin, and alternates between
the two rows next to the memory's halo, since neighbouring pins lie 11.24 um
apart and a register is 17.28 um wide. The registers hold these places
(FIRM) through timing-driven placement, and detailed placement legalises
them with the rest. The partition's memories are placed as before.

3 Result
========

The runs are listed below. Each is the flow's final figure at the slow
corner, and the last is also timed by ``signoff run --only timing`` and
measured by ``make rc-report``.

====================  ========  ========  =====================================
Run                   Top WNS   Sign-off  Worst path
====================  ========  ========  =====================================
read_regs_first       -0.026    not run   tone memory 2 read, two buf_16
read_regs_placed      +0.030    not run   rpt_tready to the report register
layout_1_3            +0.252    +0.217    rpt_tready to the report register
====================  ========  ========  =====================================

Run read_regs_placed is the RTL of read_regs_first with the fix, and
layout_1_3 the RTL of commit 8e0f707 (SECTOR_RATIO in its own register)
with the fix. In layout_1_3 every stage lies within its margin at both
levels (top 0.669, 0.256, 0.039 and 0.065 ns against 0.83, 0.62, 0.18 and
0.07 ns, partition 0.351, 0.177, 0.013 and 0.004 ns against 0.44, 0.25, 0.10
and 0.06 ns), and 500 of the 500 worst setup paths lie within 5% in delay at
both levels. The top's margin after detailed routing holds with 0.005 ns to
spare, on ``u_report.rpt_tdata[16]``. The layouts of release 1.2.2 and of
release 1.0's RTL were not built again with the fix.
