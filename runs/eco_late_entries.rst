.. ===========================================================================
.. eco_late_entries.rst : late-entry change, design runs and layouts
.. ===========================================================================

=====================================
 Late-Entry Change, eco_late_entries
=====================================

1 Cause
=======

Release 1.0 forms one channel estimate per N_ID_2 over blocks of 16 tones,
from a window that ends at the candidate's peak p. An entry whose own peak
lies t samples after p turns by 2 pi t 16 / 128 across a block, so from
t = 5 the block sums cancel and the entry gets a wrong PCI (review finding
W4). The reference model run late_entries, written first, measured it on
the release 1.0 model, two cells of different N_ID_2 1 dB apart, 100 draws
at each offset::

    channel    delay found wrong lead wrong
    one path       5   100     9          0 FAIL
    one path       6   100    73          2 FAIL
    one path       9   100    97          2 FAIL
    two paths      4   100     4          0 FAIL
    two paths      9   100    81         17 FAIL
    required rows (delays 0 to 9) failing: 11

The new bench case late_entries failed on the release 1.0 RTL in the top
bench run test=windows (21 errors), for example::

    channel 0: PCI 640 where 622 (offset +6) was expected
    channel 2: PCI 178 where 266 was expected, PCI 1000 never reported

and the partition bench failed on every candidate with an offset, whose
upper 15 bits read 0.

2 Fix
=====

The partition passes each entry's offset from p in the candidate word
(48 bits). The top handles a candidate as one job for each distinct pair of
bin and offset, and the fetch writes each window rotated to the job's
offset, so that the transform sees the entry's own symbol. The samples moved
across the window's end are its cyclic prefix, taken 128 samples earlier, and
the first transform stage turns them by E^-128 through the twiddle of their
butterflies (Ocalyn-CSE Design Specification, Section 3.2). The model then
gave no wrong PCI at any offset from -15 to +15, on one path and two.

The first version gave each distinct offset a job of its own. The review
of the change (finding L2) showed that the sectors of a site whose timing
lies between two samples then split into two or three jobs, and an entry
within 2 samples of the lead's offset now joins its job. The figures below
are those of the final change.

A first version turned the moved samples in the fetch by (32 +/- 55j) / 64.
Its two constant multipliers took the top from 67.5% to 68.9% of its strip,
and the tone memory's write data, no longer six zero bits wide, added 780
cells at the memories. The turn in the twiddle costs four table entries.

3 Partition Area
================

The partition's outline was frozen at exactly 62.0% utilization, and the
first netlist with the offsets needed 62.9% of it, so the floorplan stopped.
Three registers that held copies of a candidate were removed, and the
netlists that followed gave these figures.

==========================================  ===========  ==========  ============
Netlist                                     Registers    Cells       Utilization
==========================================  ===========  ==========  ============
release 1.0                                 4,973        40,587      62.0%
offsets added                               5,093        41,117      62.9%
pushed word from the window's fields,       4,997        40,778      62.3%
copy register removed
window's formed fields and the queue's      4,897        40,551      61.7%
output register removed
==========================================  ===========  ==========  ============

The window now builds the pushed word from its kept fields, which hold for
at least 32 cycles after it closes. The queue writes a candidate into its
slot word as the copy starts, and keeps the two slot words in the order
presented, so that the first drives ``cand_data`` without a register of its
own.

4 Top Routing
=============

With the partition's new pins the top's global route failed,
with 623 to 1,800 gcell edges short of tracks where release 1.0 ended with
none. The congestion lay in the channel between the northern partition and
the tone-memory stack, which every wire between the memories, that
partition and the logic south of them must pass. Counted across that
channel 40 um above the stack's foot, 368 nets crossed in release 1.0 and
446 in the new layout. The nets from u_chan3's pins that crossed before
reaching any register rose from 90 to 146, since the placer had moved the
partition's output registers (``cse_chan_if``) south of the stack.

==========================================  ====================  ===========
Global route of the top                     Edges short, total    Verdict
                                            overflow (tracks)
==========================================  ====================  ===========
release 1.0                                 0, 6,191              routed
change, first placement                     623, 10,155           failed
cells beside the stack held to 30%          1,795, 9,487          failed
lowest memory turned to face south          536, 9,563            failed
Metal2 adjustment 0.50 in place of 0.65     694, 7,017            failed
each partition's output registers kept      0, 3,779              routed
within 80 um of its pins
==========================================  ====================  ===========

The last row is the fix. It places ``cse_chan_if`` beside each partition's
east edge, as the plan has it, through a placement region for each
partition (``partition_outputs`` in the top's settings). The other attempts
were dropped. Both levels then routed with no router violation or antenna
net.

==========================================  ============  ============
Flow figure (final stage)                   cse_channel   ocalyn_cse
==========================================  ============  ============
setup slack, release 1.0                    +0.248 ns     +0.189 ns
setup slack, change                         +0.263 ns     +0.170 ns
hold slack at fast, release 1.0             +0.095 ns     +0.084 ns
hold slack at fast, change                  +0.091 ns     +0.098 ns
cells, release 1.0                          47,403        42,015
cells, change                               48,657        43,060
utilization, release 1.0                    67.6%         77.8%
utilization, change                         68.1%         78.9%
==========================================  ============  ============

The top's worst setup path is still the one from ``rpt_tready`` through an
a22oi_1 to ``rpt_tdata[56]``, the path of the stage-margins entry of
``signoff/pending``.

5 Not Checked
=============

Early entries are rotated without a correction, since their moved samples
come from the next symbol. Offsets beyond 9 were measured in the model only.
