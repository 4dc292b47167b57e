====================================================================
T17: Clock gates drive their trees' first buffers from beside them
====================================================================

T17 took T16's placed database through the tree, global and detailed
route with the flow of commit ``7a7225e``, whose tree step moves each
clock gate's single tree buffer back beside the gate (T16's cause of
hold misses). The stages were run as the stages' own ORFS commands in a
variant of their own (``FLOW_VARIANT = t17``), on a copy of T16's
``3_place.odb``; the tree and global route on 6 threads at a lower
priority, beside T16's router and the slice's ECO, the router on 10.

T18 is a study on T17's tree database: the global route stage with the
setup repair run on a route with overflow (``flow/hla_top/grt_post.tcl``
of the commit that adds this record).

Tree
====

The step moved the first buffer of 168 gated trees back beside its gate.

=====================================  =====================  =====================
Figure                                 T16                    T17
=====================================  =====================  =====================
Slew repair after the tree             545 buffers, 311 nets  548 buffers, 313 nets
Delay cells ahead of branches          662                    789
Registers, SS (5% to 95%)              658.9 to 695.7 ps      648.7 to 688.2 ps
Registers, FF (5% to 95%)              386.7 to 438.1 ps      391.6 to 437.4 ps
Setup after repair (SS)                -37.3 ps               -16.3 ps
Hold after repair                      -75.3 ps (142 bufs)    -68.0 ps (67 bufs)
Stage time                             36.5 minutes           47.2 minutes
=====================================  =====================  =====================

Global route
============

::

  T16  slow   setup WNS   -341.1 ps  TNS   -31861.9 ps  hold WNS   -138.4 ps  TNS   -14427.4 ps
       fast   setup WNS     37.7 ps  TNS        0.0 ps  hold WNS    -64.5 ps  TNS   -10827.1 ps
  T17  slow   setup WNS   -332.9 ps  TNS   -40066.7 ps  hold WNS    -71.7 ps  TNS     -421.0 ps
       fast   setup WNS     11.5 ps  TNS        0.0 ps  hold WNS    -45.3 ps  TNS    -1122.1 ps
  T18  slow   setup WNS    -79.4 ps  TNS   -20447.6 ps  hold WNS    -71.7 ps  TNS     -421.0 ps
       fast   setup WNS    187.9 ps  TNS        0.0 ps  hold WNS    -45.3 ps  TNS    -1877.6 ps

CUGR's overflow was 5,320 (T16: 5,521). With the gates' buffers beside
them, hold at SS went from -138.4 to -71.7 ps and its TNS from -14.4 ns
to -0.4 ns. Setup stayed where the long wires put it without repair.
The slices' port registers sat +67.0, +10.4, +12.2 and -9.1 ps from the
registers' mean at SS (slices 0 to 3) and +52.6, -6.4, -23.1 and
-25.3 ps at FF: slice 0's feed came 67 ps late on this route (T16: -22.6
ps), which is open.

T18's repair on the same route took setup from -332.9 to -79.0 ps and
then stopped with RSZ-0074 ("failed to build tree from global routes for
pin ``_62374_/Y`` and net ``hop_bins[0]``: found route to 1 pins,
expected 2"), on a net whose global route was incomplete. Its first run
stopped the stage there; the step now keeps what the repair changed and
goes on, and its incremental route after the repair ran on the
congested route without stopping. The stage then read -79.4 ps. T18 was
not routed in detail.

Detailed route
==============

T17's rounds 0 and 1 on 10 threads took 67.0 minutes: 16,331 and 1,511
router violations (T16: 16,137 and 1,547).
