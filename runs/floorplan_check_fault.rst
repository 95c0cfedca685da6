.. ===========================================================================
.. floorplan_check_fault.rst : the floorplan check on a damaged layout
.. ===========================================================================

=========================================
Floorplan check on a damaged layout
=========================================

flow/check_floorplan.tcl holds a placed DEF and the layout settings to the
floorplan and scan targets. To see that it can fail, it was run on a copy of a
placed partition in which the queue SRAM was turned to R180 and dfe_i[0]
moved to the east edge. It exits with 1::

    FAIL  cse_channel  u_queue.u_sram orientation: R180
    FAIL  cse_channel  pin sides: 1 ports, such as dfe_i[0] on east
    check_floorplan: cse_channel fails 2 checks

The chain trace failed the same way on a first version of the check, which
followed buffers but not the inverter pairs that repair puts into scan
connections (7 chains broken, 1,271 of 3,824 flops reached). It now follows
both and rejects an inverted link.

On the undamaged layouts both levels pass every item.

The frozen outline was added to the check with the RTL freeze. Run on the
placed partition with the check's outline set to 2,300.16 x 567.00 µm in a
copy of the script, it exits with 1::

    FAIL  cse_channel  frozen outline 2300.16 567.00 um: die 2355.84 567.00 um

With the outline of the Ocalyn-CSE Design Specification, Section 7.2, both
levels pass it.
