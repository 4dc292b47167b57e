==========================================================
T16: The top rebuilt from synthesis on the committed views
==========================================================

T16 rebuilt the top from synthesis with the committed flow of commit
``d340aa9`` (SDC: ``scan_in`` claims no outside time in func and mbist;
placement: slew and capacitance repaired with a fifth in hand; the tree
step: a slew repair after the tree, nets of inserted buffers named apart
from the buffers; the global route: the overflow read right after the
full route). The slice's views are the committed ones of S12
(``views/hla_slice``), copied with S12's placed database and chain report
into a folder that ``TOP_SLICE_RESULTS`` names, since the slice was
routed again beside it (S13); S13's placement and pins are S12's (its LEF
equals the committed one). The stages are ``make top-synth`` and ``make
top-final`` with that folder named. Every stage used 6 threads and the
router 10.

Stages
======

==========  =======  =======================================================
Stage       Minutes  Result
==========  =======  =======================================================
synth       1.3
floorplan   1.8
place       20.9     setup -1.7 ps at SS (TNS -5.4 ps), +51.2 ps at FF
cts         36.5     setup -37.3 ps after repair, hold -75.3 ps after 142
                     hold buffers (flow's figures)
route_grt   9.6      CUGR overflow 5,521; setup -341.1 ps, hold -138.4 ps
                     at SS and -64.5 ps at FF; no repair (see below)
route       71.2     rounds 0 and 1: 16,137 and 1,547 router violations
final       failed   the GDS merge found no slice GDS in the views folder;
                     the flow's final report had read setup -459.0 ps
                     (TNS -46,852.5 ps) and a design area of 87,221 um2
==========  =======  =======================================================

Placement
=========

With the repair inside global placement kept (T15's study) and the
slices' early ideal latency, placement ended at -1.7 ps at SS (T15:
-69.1 ps).

Tree
====

The slew repair after the tree inserted 545 buffers on 311 nets, the
clock-gate copies' enables among them. The branch balance took three
passes (500, 147 and 15 delay cells); the registers sat from 658.9 to
695.7 ps at SS and from 386.7 to 438.1 ps at FF (5% to 95%). The slices
took 5, 8, 11 and 7 feed delay buffers (slices 0 to 3), ``reg_clk`` 22 at
its root. The setup repair left -37.3 ps at a clock gate's enable
(``_63473_/ENA``), the hold repair 8,169 endpoints to -75.3 ps (TNS
-202.5 ps) with 142 buffers.

Global route
============

The overflow check, which now reads the figure right after CUGR's full
route, read 5,521 (5,191 of it outside the slices, on M4 3,165 and M6
1,775), so the stage's post step skipped the setup repair, as the flow
then prescribed::

  slow   setup WNS   -341.1 ps  TNS   -31861.9 ps  hold WNS   -138.4 ps  TNS   -14427.4 ps
  fast   setup WNS     37.7 ps  TNS        0.0 ps  hold WNS    -64.5 ps  TNS   -10827.1 ps

Cause of the hold misses, read on the route's database: the clock gates'
outputs. The tree relocation (``flow/common/cts_relocate.tcl``) moves
each gated tree's first buffer to the median of its loads, and the gate,
an ICGx1, then drives the wire between them. 73 of the top's 169 gates
had over 60 ps of slew at their output at SS; ``_63479_`` drove 31.2 fF
over 69 um with 494.9 ps of slew and 202.7 ps of delay, so the key
store's ``pending`` registers of slice 0 were clocked at 941 ps against
the export lists' 658 ps, and the scan path between them missed hold by
138.4 ps at SS.

Cause of the setup misses: long wires without repair, for instance a
BUFx3 (``place12707``) with 374 ps on a 47 fF net from ``u_csr`` to the
distributor, and a path from the top's BIST into an export register
file's write data (-341.1 ps). T15's stage had repaired setup on a route
with 5,110 of overflow, because its check read 0 there, and ended at
-104.1 ps; its incremental route did not stop.

Detailed route
==============

Rounds 0 and 1 on 10 threads, beside the slice's ECO: round 0 ended
with 16,137 violations after 28.5 minutes, round 1 with 1,547 after 38.0
more (T15: 18,946 and 3,567).
