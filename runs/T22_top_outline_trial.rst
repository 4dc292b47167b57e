==============================================
T22: Revised top outline, trial global route
==============================================

T22 judges the revised top outline at placement and at a trial global
route (CUGR, ideal clocks, ``make top-grt``) before any tree is built.
The slice is S14's, read from an abstract written by the project's own
abstract step on S14's global-route database (pins and outline are those
of the routed slice, since the pins are placed by script) with S13's
timing views, in a variant of its own (``TOP_VARIANT=trial``). Trial (a)
has the RTL of freeze and 10-um channels.

Outline
=======

The floorplan stage reports (``2_outline.txt``):

::

  whole content       49881.6 um2
  die                 694.008 x 140.940 um, 97813.5 um2
  middle block        166.040 um wide
  aspect ratio           4.92
  die utilization        51.0 %
  top utilization        40.1 % (die less slice footprints)

Both goals of the outline are met (die area 96,700 to 104,300 um2,
aspect 4.5 to 5.5). After placement the top's own area is at 41.6% and
setup at SS +0.5 ps with ideal clocks (hold -223.8 ps before any tree).

Trial global route (a)
======================

CUGR ended with 2,406 of overflow (``Total wire overflow``), against
6,041 on T20's route. Summed by region and layer
(``5_1_grt_trial_overflow.txt``):

::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     461     582     159    1333      45     2580
  u_slice0 band              0       8       4       6      17       4       39
  u_slice0 outside           0      20     123      16      30       6      195
  u_slice1 band              0       0       8       1      75       4       88
  u_slice1 outside           0       0     204      14      19       7      244

The corridor over slices 0 to 3 is used at 30.1%, 59.0%, 30.3% and 0% of
its 1,120 free M6 tracks. Summed over the gcell columns of each part of
the strip, 1,306 of the overflow lies in the channel between slices 0 and
1 (M3, M5 and M6, from the corridor up to the pin band), 1,113 in the
middle block with its two channels (M6 where the corridor enters, and M4
under the ingress pins in the north half, where placement packed the
west half and left the east part nearly empty), 567 over slices 0 and 1
(the corridor's ends and the margins), 123 in the channel between slices
2 and 3 and 40 in the west strip. Each slice's 332 nets leave its pins,
90.5 to 138.2 um above the slice's south edge, and drop through the
10-um channel beside them to the corridor below 86.2 um. At 0.25 of
adjustment the channel's M3, M5 and M7 hold about 480 vertical tracks for
them and for the channel's own repeaters and feeds.

Setup on the trial route reads -397.0 ps at SS, on nets that the router
detoured round the full channels (62.6 fF at ``place9548/Y``, 715 ps of
slew at ``u_distributor.req_data[1]``); it follows from the overflow and
is not judged here.

Fixes for the next trial
========================

The channels take the plan's upper bound of 12 um, and the target
density goes from 0.20 to 0.15 above the average fill, so that the
middle block spreads east under the ingress pins. Trial (b) also takes
the revised RTL (region gates and group gates), so that its tree can be
built on the same placement.
