.. ===========================================================================
.. constraints_exceptions.rst : endpoints under each timing exception
.. ===========================================================================

====================================
Timing Exceptions of Both Levels
====================================

Sign-off counts 9,952 of the partition's 29,945 timed endpoints as excepted,
and 1,214 of the top's 17,615. This record lists every exception of the four
constraint files, in each mode, with the endpoints that it covers, and says
why it covers that many.

Method
======

``make exceptions`` (``scripts/exceptions.tcl``) times each level alone, in
each mode, at slow_1p08V_125C, as sign-off does. It reads the level's final
netlist, written from its DEF, and the flow's extracted SPEF of run
margins_2, and at the top the partition's LEF and slow timing view. Every
exception is recorded with its line as the constraints set it. A path exception covers
the endpoints of the paths between its points. A hold-only false path is
counted on the setup paths between the same points, because an unclocked
reset port has no hold paths to count. A case analysis is lifted for the
count: an endpoint that then gains a path from the held ports, or through a
cell arc that the constants disabled, loses at least one path to it, and one
that gains its only check is untimed while the case analysis holds.
``scripts/exceptions_table.py`` writes the table below from the four
sessions. The whole target took 15 s with 4 threads.

The counts of all 24 path exceptions equal those that sign-off's timing
audit gives for each exception (``build/signoff/LEVEL/timing/MODE/
slow_1p08V_125C``), and the sums that the target prints reproduce its two
figures::

    cse_channel: 9,952 endpoints under path exceptions, summed over exceptions and modes, of 29,945 timed
    ocalyn_cse: 1,214 endpoints under path exceptions, summed over exceptions and modes, of 17,615 timed

Sign-off's excepted endpoints are therefore the path exceptions' endpoints
summed over exceptions and modes, so an endpoint under both a maximum delay
and a hold false path counts twice, and its timed endpoints are summed over
the two modes. Sign-off gives no count for a case analysis, so those counts
and every group of pins are the script's alone.

Exceptions
==========

The table below is the output of ``make exceptions`` on the layouts of run
margins_2, copied unchanged. Line is the line in the level's constraint file
for the mode. Pins are grouped by the kind of cell and pin, and a pin that
the exception leaves with no check at all is marked untimed.

===========  =====  ====  ===========================================  =========  ==========================================================================================================================
Level        Mode   Line  Exception                                    Endpoints  Pins covered
===========  =====  ====  ===========================================  =========  ==========================================================================================================================
cse_channel  func   38    set_case_analysis 0 scan_en test_mode        9,733      register SCE 4,973 untimed, register RESET_B 4,757, register D 2, clock gate SCE 1 untimed
cse_channel  func   129   set_max_delay 6.0 -from rst_n ring_rst_n     10         register RESET_B 6, sg13g2_mux2_2 A1 3, register D 1
cse_channel  func   130   set_false_path -hold -from rst_n ring_rst_n  10         register RESET_B 6, sg13g2_mux2_2 A1 3, register D 1
cse_channel  func   139   set_max_delay 6.0 -from clk -to ring_clk     49         register D 49
cse_channel  func   140   set_max_delay 6.0 -from ring_clk -to clk     52         register D 52
cse_channel  func   141   set_false_path -hold -from clk -to ring_clk  49         register D 49
cse_channel  func   142   set_false_path -hold -from ring_clk -to clk  52         register D 52
cse_channel  shift  36    set_case_analysis 1 scan_en test_mode        9,733      register SCE 4,973 untimed, register RESET_B 4,757, register D 2, clock gate SCE 1 untimed
cse_channel  shift  88    set_max_delay 4.0 -from rst_n ring_rst_n     4,766      register RESET_B 4,763, register D 3
cse_channel  shift  89    set_false_path -hold -from rst_n ring_rst_n  4,766      register RESET_B 4,763, register D 3
cse_channel  shift  97    set_max_delay 6.0 -from clk -to ring_clk     48         register D 48
cse_channel  shift  98    set_max_delay 6.0 -from ring_clk -to clk     51         register D 51
cse_channel  shift  99    set_false_path -hold -from clk -to ring_clk  48         register D 48
cse_channel  shift  100   set_false_path -hold -from ring_clk -to clk  51         register D 51
ocalyn_cse   func   38    set_case_analysis 0 scan_en test_mode        4,415      register SCE 3,967 untimed, register RESET_B 438, partition scan_en 4 untimed, partition test_mode 4 untimed, register D 2
ocalyn_cse   func   109   set_max_delay 6.0 -from rst_n ring_rst_n     27         sg13g2_antennanp A 9, register RESET_B 6, partition rst_n 4, partition ring_rst_n 4, sg13g2_mux2_2 A1 3, register D 1
ocalyn_cse   func   110   set_false_path -hold -from rst_n ring_rst_n  27         sg13g2_antennanp A 9, register RESET_B 6, partition rst_n 4, partition ring_rst_n 4, sg13g2_mux2_2 A1 3, register D 1
ocalyn_cse   func   119   set_max_delay 6.0 -from clk -to ring_clk     51         register D 51
ocalyn_cse   func   120   set_max_delay 6.0 -from ring_clk -to clk     8          register D 8
ocalyn_cse   func   121   set_false_path -hold -from clk -to ring_clk  51         register D 51
ocalyn_cse   func   122   set_false_path -hold -from ring_clk -to clk  8          register D 8
ocalyn_cse   shift  36    set_case_analysis 1 scan_en test_mode        4,415      register SCE 3,967 untimed, register RESET_B 438, partition scan_en 4 untimed, partition test_mode 4 untimed, register D 2
ocalyn_cse   shift  81    set_max_delay 6.0 -from rst_n ring_rst_n     464        register RESET_B 444, sg13g2_antennanp A 9, partition rst_n 4, partition ring_rst_n 4, register D 3
ocalyn_cse   shift  82    set_false_path -hold -from rst_n ring_rst_n  464        register RESET_B 444, sg13g2_antennanp A 9, partition rst_n 4, partition ring_rst_n 4, register D 3
ocalyn_cse   shift  90    set_max_delay 6.0 -from clk -to ring_clk     50         register D 50
ocalyn_cse   shift  91    set_max_delay 6.0 -from ring_clk -to clk     7          register D 7
ocalyn_cse   shift  92    set_false_path -hold -from clk -to ring_clk  50         register D 50
ocalyn_cse   shift  93    set_false_path -hold -from ring_clk -to clk  7          register D 7
===========  =====  ====  ===========================================  =========  ==========================================================================================================================

Why That Many
=============

The counts follow from the design as given below. The partition has 4,763
registers with an asynchronous reset and the top 444. The partition's other
210 registers have none: the 64 output registers of the two SRAMs and 146
registers of the ring node, which are cleared synchronously or never.

=============================  ===========  ====================================================
Exceptions                     Endpoints    Reason for the count
=============================  ===========  ====================================================
Case analysis, partition,      9,733        The scan enable is held, so the SCE pins of the 4,973
func and shift                              scan flip-flops and of the delay line's clock gate
                                            lose their only check. Test mode selects one input
                                            of each of the three reset bypass muxes, which ends
                                            the other input's paths to the 4,757 reset pins
                                            behind them and to the D pins of ``u_core_held`` and
                                            ``u_ring_running``, which sample a reset as data. In
                                            func the paths from the reset pins end, in shift
                                            those from the synchronizers.
Case analysis, top,            4,415        The same at the top: 3,967 SCE pins, 438 reset pins
func and shift                              and the same 2 D pins, and the ``scan_en`` and
                                            ``test_mode`` pins of the four partitions, which the
                                            partition's timing view checks.
Reset bound and hold false     10           The reset pins reach the two flip-flops of each of
path, partition, func                       the three reset synchronizers (6 reset pins), the D
                                            pin of ``u_ring_hold``, which samples ``ring_rst_n``
                                            in the ring domain, and the bypass mux inputs (3),
                                            where the case analysis ends the path.
Reset bound and hold false     27           The same 10, the ``rst_n`` and ``ring_rst_n`` pins
path, top, func                             of the four partitions (8) and 9 antenna diodes on
                                            the reset nets, whose inputs the timer ends paths
                                            at.
Reset bound and hold false     4,766        With the bypass set both reset pins reach every
path, partition, shift                      register with a reset (4,763) and the three
                                            synchronizers that sample a reset as data
                                            (``u_ring_hold``, ``u_core_held``,
                                            ``u_ring_running``).
Reset bound and hold false     464          The top's 444 reset pins, the same 3 D pins, the
path, top, shift                            partitions' 8 reset pins and the 9 antenna diodes.
Crossing clk to ring_clk,      49 and 48    The 46 ring-side status copies (GAIN, CAND_DROPS,
partition                                   OVERRUNS and the 24-bit count), the two acknowledge
                                            synchronizers and, in func only, the core-in-reset
                                            synchronizer ``u_core_held``, which in shift takes
                                            ``rst_n`` through the bypass.
Crossing ring_clk to clk,      52 and 51    The 49 shadow registers (CTRL to GAIN_INIT), the two
partition                                   request synchronizers and, in func only,
                                            ``u_ring_running``, which in shift takes
                                            ``ring_rst_n`` through the bypass.
Crossing clk to ring_clk, top  51 and 50    The 48 status copies (PSS_LOST0 to LATE), the two
                                            acknowledge synchronizers and, in func,
                                            ``u_core_held``.
Crossing ring_clk to clk, top  8 and 7      The 5 shadow bits of CTRL, the two request
                                            synchronizers and, in func, ``u_ring_running``.
=============================  ===========  ====================================================

Each hold false path has the same points as one of the maximum delays, and
covers the same endpoints. The shift bound of 4.0 ns on the partition's reset
pins, against 6.0 ns at the top, is the share of the 6 ns from the top's pins
that the partition keeps.

Narrowing
=========

No exception covers a path outside the registers and pins that its reason
names, so no constraint line was changed and the layouts need no rebuild for
this record. Every crossing endpoint is a synchronizer, a shadow register or
a status copy of the ring node. No exception is a multicycle or false path
within one clock, so none needs a proof or a testbench assertion: the false
paths are hold-only, between the two asynchronous clocks or from the
unclocked reset ports.

Two reasons name less than their exception covers, without a path that is
wrongly excepted. The shift-mode reset bound (partition line 88, top line
81) names every register's reset pin, and it also bounds the D pins of the
three synchronizers that sample a reset as data. In shift those pins are fed
only from the reset ports through the bypass, so a bound narrowed to the
reset pins would leave them unconstrained, which sign-off fails, and a bound
on an asynchronous input into a synchronizer is the treatment that the
functional reason gives. At the top both reset bounds also end at the
partitions' reset pins, which lead to the partitions' own synchronizers, and
at nine antenna diodes.

Checks and Limits
=================

The script stops with an error, and ``make exceptions`` fails, on a missing
input, on an exception whose line it cannot find, on an option or a command
that it does not count (``set_clock_groups`` and ``set_disable_timing``,
which the constraints do not use) and on a full false path, whose setup
paths it cannot see. To see it fail, it was run with a netlist that does not
exist, with its work folder outside ``build/``::

    $ make exceptions CHECKS=/var/cache/ocalyn/exc/checks_bad \
        NETLIST_cse_channel=/var/cache/ocalyn/exc/checks_bad/no_such.v
    Error: exceptions.tcl, 17 exceptions: missing input /var/cache/ocalyn/exc/checks_bad/no_such.v
    make: *** [scripts/checks.mk:211: exceptions] Error 1

The counts were taken at the slow corner only. Which paths an exception
selects does not depend on the corner. The fast and typical sessions of
sign-off were not compared.
