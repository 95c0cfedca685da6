.. ===========================================================================
.. check_flat_timing.rst : flat timing of both levels
.. ===========================================================================

=========================================
Flat timing of both levels
=========================================

``make flat-timing`` times the top with the four partitions inside it as one
design, which neither level's sign-off does. Each level's netlist is written
from its last finished stage, the top is linked with its hierarchy kept, the
top's SPEF is read, and the partition's SPEF is read once for each copy with
``-path u_chanN``. A stage before extraction gets its placement estimate
instead, and the summary prints which. The top's functional and shift
constraints are read in one session for each mode and corner, at
slow_1p08V_125C and fast_1p32V_m40C. The check fails on negative setup,
recovery or hold slack, on a net without parasitics (tie cells aside) and on
a named SPEF that does not exist. It also gives the clock arrival at the
registers on the top's ports, on each partition's ports and on both sides of
each partition's pins.

Since release 1.2 a routed stage is extracted again in the open tools, as
sign-off extracts it, and each corner's copy is scaled as sign-off scales
it. The flow's own extraction, which the check read before, gave the worst
path of release 1.2 0.042 ns less slack (runs record
signoff_kit_liberty).

To see that it can fail on a missing input, it was run with
``SPEF_cse_channel`` naming a file that does not exist::

    flat_timing: no parasitics for u_chan0: build/checks/bad/no_such.spef

The check first failed in shift mode by 0.304 ns on ``rst_n`` into
``u_chan3``, which a share of the 6.0 ns reset bound for each level fixed
(Ocalyn-CSE Design Review, Section 4, finding B6). In the release run at
commit aa92d45 (run release_1_0) the worst of these reset paths has +1.068 ns.

The release run judged the final, extracted layouts of both levels and
passed::

    flat-timing: cse_channel at final (extracted), ocalyn_cse at final (extracted)
    flat-timing: PASS

Its results are given below (slack in ns). The worst functional setup path
at the slow corner runs from ``rpt_tready`` to ``u_report.rpt_tdata[57]``.

======  ===============  =========  =========  ========  ========
Mode    Corner           Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ===============  =========  =========  ========  ========
func    slow_1p08V_125C  +0.149     0          +0.240    0
func    fast_1p32V_m40C  +1.420     0          +0.084    0
shift   slow_1p08V_125C  +1.068     0          +0.240    0
shift   fast_1p32V_m40C  +3.986     0          +0.084    0
======  ===============  =========  =========  ========  ========

The clock arrival at the port and boundary registers is given below, as the
range of the register groups' mean arrival and the widest spread within one
group (ns, functional mode).

===============  ========  ==============  ======  ===================================
Corner           Clock     Mean arrival    Spread  Widest group
===============  ========  ==============  ======  ===================================
slow_1p08V_125C  clk       2.341 to 2.438  0.118   both sides of u_chan0's pins
slow_1p08V_125C  ring_clk  1.348 to 1.372  0.036   top's ports
fast_1p32V_m40C  clk       0.929 to 0.981  0.070   top's ports
fast_1p32V_m40C  ring_clk  0.542 to 0.560  0.025   top's ports
===============  ========  ==============  ======  ===================================

Every net was annotated in all four sessions. The four sessions take about
20 s with 4 threads. The typical corner is not timed.
