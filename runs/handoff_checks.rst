.. ===========================================================================
.. handoff_checks.rst : checks of the hand-off views
.. ===========================================================================

=========================================
Checks of the hand-off views
=========================================

``make handoff`` writes the views of ``ocalyn_cse`` and ``cse_channel`` from
the final layouts into one folder (``HANDOFF``, by default
``build/handoff``), runs one check for each kind of view on the files in that
folder, and writes ``manifest.txt`` only once every check has passed. The run
below was made on the final layouts of both levels, with the folder set
outside the build tree, and the manifest names commit
``e951f9ca2638-dirty``. Netlists and SPEF come from the final DEF in an
OpenROAD session that extracts as sign-off does, and all six SPEF files and
four netlists equal sign-off's own but for the date line of each SPEF.

Each check was run once on a damaged copy of the folder, by
``make handoff-check-NAME HANDOFF=COPY``, in which the files not named below
were the good ones.

Timing model
============

The top's model of each corner is timed alone in a wrapper with the block's
ports, under the committed functional constraints, and compared port by port
with flat timing of both netlists on their SPEF. The model has no register
to count port budgets from, so they are given against a clock outside the
block whose early and late latencies are the arrivals at the register that
the flat session's helper chose. The flat session also fails on a net
without parasitics. The resets, bounded only by a delay that ignores clock
latency, and the scan controls, held by case analysis, have no clock at the
port and are not compared.

In the damaged copy the fast model was the slow one, the error that a
session with several corners makes::

    fast_1p32V_m40C    setup     192   -2.7102   +0.7342  scan_out[6]        scan_in[6]
    fast_1p32V_m40C    hold      192   -0.9619   +2.2568  scan_in[6]         scan_out[6]
    fault    fast_1p32V_m40C: dfe0_gain[0] setup slack -0.4688 in the model, 1.5504 flat (-2.0192)
    fault    fast_1p32V_m40C: dfe0_i[0] hold slack -0.7652 in the model, 0.1327 flat (-0.8979)
    FAIL ocalyn_cse: 384 faults

In a second copy one net was taken out of the partition's slow SPEF, and the
flat session stopped before any slack was compared::

    Error: handoff_port_slack.tcl, 140 4 nets have no parasitics, such as
      u_chan0/u_ring_node.g_shadow\[28\].g_stored.value$_DFFE_PP1P_/Q

On the good folder, model slack minus flat slack in ns over the 192 compared
ports is given below.

===============  =====  =======  =======  ====================
Corner           Check  Lowest   Highest  Lowest port
===============  =====  =======  =======  ====================
slow_1p08V_125C  setup  -0.165   +0.011   ``dfe1_gain[0]``
slow_1p08V_125C  hold   -0.136   -0.008   ``dfe1_gain[5]``
typ_1p20V_25C    setup  -0.121   +0.008   ``dfe0_gain[5]``
typ_1p20V_25C    hold   -0.113   -0.005   ``dfe0_gain[5]``
fast_1p32V_m40C  setup  -0.102   +0.007   ``rpt_tdata[62]``
fast_1p32V_m40C  hold   -0.087   -0.002   ``rpt_tdata[63]``
===============  =====  =======  =======  ====================

The inputs agree within 11 ps. The outputs are pessimistic in the model, by
the reconvergence credit that flat timing gives on the clock path shared
with the reference register (0.04 to 0.10 ns on ``rpt_tdata``) and, on the
outputs that leave a partition (``dfeC_gain``, ``ring_out_``), by the second
5% derate that the top's session puts on the partition's already derated
arcs. The top's own timing with the partitions' views carries the second
derate too: at slow_1p08V_125C ``dfe1_gain[0]`` has 0.693 ns of setup slack
flat, 0.578 ns in the top's session and 0.528 ns in the model. The reference
register moves with the corner, from ``u_chan1`` at slow and ``u_chan0`` at
typical to ``u_report`` at fast.

In release 1.2 the check first failed on the layout of run coupling_per_level
(runs record layout_global_route_estimate): the setup slack of all 68 DFE
inputs lay up to 0.0214 ns above flat timing at slow_1p08V_125C, 30 ports
over the 0.020 ns allowed. The model takes the ``clk`` pin as one lumped
load and times the tree from an ideal edge there, while flat timing drives
the pin's wire through its resistance. The tree builder had left the top's
root buffer 571 µm from its pin and the partition's 607 µm from its own,
and the two pins gave 15.4 and 7.1 ps of the gap on ``dfe1_i[4]``. Interpolation
of the tables, which the allowance counted, gave about -2 ps. With each
clock's root buffer beside its pin (run root_at_pin) the model lay within
-0.191 to +0.007 ns of flat timing on every port and corner.

Abstracts against layouts
=========================

Every pin of each LEF must have a label of its name in the top cell of its
level's GDS, on the label datatype of each of its layers, lying on one of its
LEF rectangles and on a pin shape of the GDS. Every label must belong to a
LEF pin on its layer, the GDS outline must be the LEF's size, and the top
must place 4 partitions and 12 SRAMs (the partition 2). In the damaged copy
the top's LEF had ``rpt_tready`` moved 3 um north and no ``scan_in[7]``::

    pins     199 in the LEF (470 rectangles), 198 matched
    fault    rpt_tready: label at (2936.140, 1465.800) on Metal3 lies off the LEF pin
    fault    label scan_in[7] on Metal2 at (2517.600, 0.500) has no LEF pin there
    FAIL ocalyn_cse: 2 faults

On the good folder both levels pass: 200 pins of the top (198 signals, VDD
and VSS on TopMetal2 in 273 rectangles between them) and 192 of the
partition, each matched to its label, with outlines of 2,936.64 x 2,351.16
um and 2,355.84 x 567.00 um.

Constraints
===========

Each level's plain SDC of each mode is read in a fresh session, at the
typical corner, on the hand-off netlist (the top with the partition's views).
Outside braced names no line may source a file, set or read a variable,
compute a value, call the mean-arrival helper or name a library. Every name
that the file looks up must match an object, and any warning of the timer
fails the check. In the damaged copy the top's functional SDC sourced the
helper and named ``dfe0_i[8]``::

    [WARNING STA-0366] port 'dfe0_i[8]' not found.
    ports     198 of 199 names matched
    fault    line 1 is not plain: source /opt/signoff/sdc.tcl
    fault    get_ports dfe0_i[8] matches nothing
    FAIL ocalyn_cse func: 2 faults

The session read the helper's file without complaint, so only the text
check finds it. On the good folder all four files pass, with 198 ports of the
top and 190 of the partition, 2 reference pins, 2 clocks and 1 driving cell
matched in each mode. Timed on the final layouts, the plain files give the
committed files' worst slack within 2 ps at slow_1p08V_125C and
fast_1p32V_m40C, the difference being the one reference register that
serves all three corners.

Netlists
========

The netlist with supply pins must have the plain netlist's ports with VDD
and VSS added, the same instances on the same nets, and every instance on
both supplies. In the damaged copy one gate of the top lost its VSS pin and
had its output moved to another net::

    supplies ocalyn_cse_pg.v, 33 port names, 34322 instances, 34321 on both VDD and VSS
    fault    _18438_ (sg13g2_and2_2) lacks a connection to VDD or VSS
    fault    _18438_/X is on _00689_ in one netlist and on _00690_ in the other
    FAIL ocalyn_cse: 2 faults

On the good folder 47,233 instances of the partition and 34,322 of the top
are supplied and match.

Run time
========

From an empty folder ``make handoff`` took 1 minute 16 seconds with 4
threads: extraction and netlists 17 s (partition) and 12 s (top), the top's
models and abstract 5 s, the plain SDC files 5 s, and the checks 18 s
(timing model), 11 s (abstracts), 6 s (constraints) and 3 s (netlists). A
second call rewrites no view and took 41 s.

Not checked
===========

The partition's LEF and Liberty are copied from the views that the top was
built with, and are checked only by the abstract check and, inside the top's
model, by the model check. The GDS is checked at its pins, outline and
placements only, since sign-off's DRC and LVS judge the rest.
