.. ===========================================================================
.. layout_stack_column.rst : width of the top's logic beside the memory stack
.. ===========================================================================

=========================================
Column beside the tone memory stack
=========================================

With the tone memories at the north end (runs record *Tone memory stack and the 7 mm2 outline*), the top's
logic at its width by area, 477 um, leaves a column of 50 um between the
partitions and the stack. The first routed runs of both levels routed there
once, with a miss of 0.028 ns, and then, after a change of repair margins,
the global route after the timing repair failed: 468 nets had to cross the stack's south edge, where the router counted 316
tracks at the layer adjustments of the flow (Metal2 0.65, Metal3 0.5, 0.15
above). The crossing wires can only use the column, the 30 um margin east of
the stack and the gaps between the memories' supply stripes on Metal4.

A count of the placed nets across the stack's south edge found 418 before
the repair: 119 from u_chan3's pins to its channel interface, which stands
south of the stack, and most of the rest from the bands' logic to the FFT's
registers. The demand follows from the floorplan, since every memory and
u_chan3 lie north of the edge and the FFT, scheduler and report unit south
of it.

Two ways to leave the column to these wires failed. A placement blockage
that held the column's cells to 30% or 50% density pushed the channel
interfaces and the FFT's cells south, and their nets then crossed the edge
too (551 and 619 nets), so that global routing failed before any repair. A
lower Metal2 adjustment over the column gave the router no more tracks
there. A wider strip did route, and 510 um was kept, a column of 83 um.
Beyond that the placer filled the extra width with logic, and the column
stayed as crowded.

The results are given below (same netlists; congested gcells are those
over the adjusted capacity, all of which kept free tracks; the route's WNS
is on extracted wires at slow_1p08V_125C).

===========  ===========  ============  ========================  ==========
Strip (um)   Die (mm2)    Congested     Global route              Route WNS
                          gcells                                  (ns)
===========  ===========  ============  ========================  ==========
477          6.801        806           routed                    -0.028
477          6.801        --            failed after repair       --
477, 30%     6.801        --            failed before repair      --
477, 50%     6.801        --            failed before repair      --
510          6.880        488           routed                    +0.177
530          6.926        449           routed                    -0.061
550          6.973        896           routed                    -0.489
===========  ===========  ============  ========================  ==========

The misses at 530 and 550 um are on the paths from rpt_tready to the report
registers, which vary with the placement of the report unit (see
runs record *First routed layouts of both levels*). The die is 2,926.08 x 2,351.16 um, 6.880 mm2 with
an aspect of 1.24.
