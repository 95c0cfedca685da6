.. ===========================================================================
.. layout_partition_height.rst : partition height chosen for the die's aspect
.. ===========================================================================

=========================================
Partition height and the die's aspect
=========================================

With the tone memories at the north end of the strip
(runs record *Tone memory stack and the 7 mm2 outline*), the die of 6.807 mm2 met the area limit, but its
aspect of 1.41 missed the specification's rectangle of about 1.2:1. The
partition's area is fixed by its netlist at 62%, so its height trades against
its width, and the strip, which no longer needs room for wires past the
memories, narrows as the die grows taller. The area then hardly moves, and
the aspect follows the height.

The partition was made 150 rows (567 um) high in place of 140 rows
(529.2 um). It became 2,344 um wide, and the die 2,891.52 x 2,351.16 um. A
height of 159 rows would give an aspect of 1.10 for the same area.

The results are given below (same netlists, placement with ideal clocks,
global route of the placed cells without layer adjustments).

==================  ==========  =======  ===========  ==========  =============  ==========
Partition height    Die (mm2)   Aspect   Top WNS      Top         Partition      Partition
                                         (ns)         congested   WNS (ns)       congested
                                                      gcells                     gcells
==================  ==========  =======  ===========  ==========  =============  ==========
529.2 um            6.807       1.41     +0.277       0           +0.440         0
567.0 um            6.798       1.23     +0.307       0           +0.341         0
==================  ==========  =======  ===========  ==========  =============  ==========

After placement the partition's worst path ends at the history memory's read
register at 529.2 um, and at a lane's product at 567 um. Its DFE pins, at 170
to 250 um from the south edge, and its east pins, at 15 to 390 um, were left
where they were.
