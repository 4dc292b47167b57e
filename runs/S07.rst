==============================================
S07: Slice with scan, through global route
==============================================

The slice was built again from its floorplan with scan flops, eight
chains stitched by location, a buffer beside the clock port and the tree
balance of S06. Figures are at SS with 943 ps and rest on the SRAMs'
typical-only Liberty.

Placement
=========

All 4,073 flops became SDFH scan flops and 21 inferred clock gates took
``scan_en`` on SE. The chains hold 509 or 510 flops each. Placement met
setup with room to spare::

  detailed place report_worst_slack
  worst slack max 40.29
  Design area 9050 um^2 54% utilization.

Hold on the chains
==================

Ordered by location alone, the chains crossed the tree's skew at every
step, and repair after the tree added 3,553 hold buffers, first on SI
pins::

  [INFO RSZ-0046] Found 2305 endpoints with hold violations.
        0 |  ... | -79.885 | -20045.195 | u_return_buffer.alloc_index[0]$_SDFFE_PN0P_/SI

With those buffers the global route did not converge (2,252, 2,466 and
2,854 congested gcells at rounds 10, 20 and 30) and was stopped. The
chains are now stitched again once the tree is built, from late to early
clock arrivals in bands of 20 ps, so that a shift path always runs toward
an earlier clock. Repair then added 2,045 buffers on 1,659 endpoints, led
by SRAM write data rather than SI pins (TNS -6,175 ps before repair).

Global route
============

At the slice's layer adjustment of 0.20 the route still grew (2,108,
2,319 and 2,415 congested gcells at rounds 10 to 30), almost all of it
horizontal, in a strip 80 to 90 um from the west edge above the SRAM row.
At 0.10, for the global route only, it fell from 995 to 791 between
rounds 10 and 20, about 20 a round. The route is now allowed to end after
30 rounds with the remaining congestion left to the detailed router.

===========================  =====================  ==================
Setting                      Round 10               Round 20
===========================  =====================  ==================
0.20, chains by location     2,252                  2,466
0.20, chains by arrival      2,108                  2,319
0.10, chains by arrival      995                    791
===========================  =====================  ==================

Allowed to end with congestion, the router did not end: it ran its 30
rounds again and again (143 rounds in 70 minutes), with 611 and then 726
congested gcells at rounds 10 and 20 of its last cycle, all horizontal and
all in the same strip, 80 to 90 um from the west edge and 70 to 130 um
up. The run was stopped before detailed routing. The strip is where the
east-west traffic between the sketch banks and the east logic passes over
the third bank's macro edge; the next run has to relieve it in the
floorplan (a wider band there, or less traffic through it) or try CUGR,
which counted the top's capacity correctly (T05), rather than route
through it again. A scratch run of CUGR on the same database ended in 7 s
with a total wire overflow of 14,732, so it is no
quick cure either.

Not checked here: clock slew at the leaves, and the port skew after
routing. The slice's area grew by 3.4% from S05 with scan and hold
buffers; the outline was not enlarged.
