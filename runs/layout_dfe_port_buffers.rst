.. ===========================================================================
.. layout_dfe_port_buffers.rst : top port buffers beside the DFE pins
.. ===========================================================================

=========================================
DFE port buffers at the top
=========================================

The first top placement, from a trial synthesis of the RTL as it stood, missed
by 4.0 ns on the DFE ports::

    dfe3_gain[4] (output)      2.05    6.07   -4.02 (VIOLATED)
    u_chan3/dfe_q[0] (cse_channel)   5.30    9.11   -3.82 (VIOLATED)

Every port gets a buffer, and the only rows were those of the top's strip at
the east edge, so each DFE buffer stood 3 mm from its pin and its partition
pin, on nets of 0.6 pF. The core now reaches to 7.68 um of the west edge, and
the rows between the DFE pins and the partitions form an exclusive region that
takes only the DFE port buffers. Without the fence the placer spread the
scheduler's logic into those rows, 3 mm from the rest of it (-5.94 ns).

The remaining misses ran from scan_en and test_mode to the partitions' pins,
timed at the main clock because the layout leaves the scan controls free for
repair. Setup repair and the reports now hold them low, as the functional
constraints do, once repair_design has buffered their nets.

The results are given below (trial netlists, top die widened to 3,660 um to
take a 3,035 um partition).

===================================  =========  =========
Top                                  WNS (ns)   TNS (ns)
===================================  =========  =========
DFE buffers in the strip             -4.019     -328.9
Rows west of the partitions, open    -5.936     -465.5
Rows fenced for the DFE buffers      -0.633     -1.421
Scan controls held in setup repair   -0.260     -0.288
===================================  =========  =========

The remaining miss at the partitions' rst_n pins is described in
runs record *First placement of both levels*.
