.. ===========================================================================
.. layout_tone_stack.rst : tone memories at the strip's north end
.. ===========================================================================

=========================================
Tone memory stack and the 7 mm2 outline
=========================================

The first placement needed a strip of 580 um for the top's own logic, and a
die of 7.22 mm2. Sized by area alone, at 60%, the strip is 498 um wide, and
its global route then overflowed on 2,450 gcells. The congestion report puts
nearly all of it on the vertical layers over the four tone memories and in
the 61 um column between them and the partitions, for example::

    violation type: Vertical congestion
        srcs: net:_00062_ net:_00097_ ... net:u_chan_if1.part_fetch_req net:u_tone_mem.g_macro\[1\].data_q\[1\]
        comment: capacity:18 usage:22 congestion:4
        bbox = (2548.8000, 1116.0000) - (2556.0000, 1123.2000) on Layer -

A memory's LEF closes Metal1, Metal2 and Metal3 over its whole area and
leaves 40 gaps of 3.33 um between the supply stripes on Metal4, a third of
that layer. Metal5 runs east to west and carries the supply straps. The stack
of four memories and their two bands stood at mid-height and took 437 of the
498 um with its keep-out, so it cut the strip in two. The placement put the
equalizer and SSS lanes 0 to 15 south of it, and the SSS maximum, the report
unit and lanes 16 to 27 north of it, while the channel interfaces of u_chan0
and u_chan1 were pulled north past it to the scheduler. A count of the placed
nets found 253 that span the whole stack and 644 more that leave the
memories' bands, all of them north to south.

The stack now stands at the north end of the strip, against the core's
north edge, with the same order and bands. Everything else in the strip lies
south of it in one piece, and only the channel interface of u_chan3 lies
beside it. The same netlist then placed with no overflow at the strip's area
width, and the routing demand fell by a fifth (208,435 against 265,722
tracks). The margins went from 37.8 um to 30.24 um on every side, and the
channels between partitions from 26.46 um to 7.56 um, since every partition
pin faces the strip or the west edge and no wire crosses a channel. The
global route of the placement gives::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Total          1587369        265722           16.74%             1 /  4 / 3498     (mid-height)
    Total          1533256        208435           13.59%             0 /  0 /  0       (north end)

The stack at the south end was tried too, and failed in placement: it covers
the south pins, and the ring node's input registers, held within 40 um of
their pins, found no free rows.

The results are given below (partition of 529.2 um, placement with ideal
clocks, global route of the placed cells without layer adjustments).

=======================  ===========  =======  ==========  ==========  ========
Top                      Die (mm2)    Aspect   Strip (um)  Congested   WNS (ns)
                                                           gcells
=======================  ===========  =======  ==========  ==========  ========
Mid-height, first        7.224        1.40     580         0           +0.219
Mid-height, by area      7.035        1.36     498         2,450       +0.304
Mid-height, narrower     6.807        1.41     497         2,570       +0.308
channels and margins
South end                6.807        1.41     497         placement   failed
North end                6.807        1.41     497         0           +0.277
=======================  ===========  =======  ==========  ==========  ========

The aspect was brought to 1.23 afterwards by a taller partition
(runs record *Partition height and the die's aspect*). Routing was judged at global route of the
placement here; the routed layouts are described in runs record *First routed layouts of both levels*.
