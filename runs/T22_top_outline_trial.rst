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

Fixes for trial (b)
===================

The channels take the plan's upper bound of 12 um, and the target
density goes from 0.20 to 0.15 above the average fill, so that the
middle block spreads east under the ingress pins. Trial (b) also takes
the revised RTL (region gates and group gates), so that its tree can be
built on the same placement.

Trial global route (b)
======================

The die is 694.44 x 140.94 um (97,874 um2, 4.93:1), with a middle block
of 158.48 um, and placement ended at -4.5 ps at SS. CUGR ended with 1,721
of overflow (``Total wire overflow``). Summed by part of the strip, the
channel between slices 0 and 1 holds 971 (M6 535, M3 298), the middle
block with its two channels 961 (M6 614, M4 251), slices 0 and 1 286 and
the channel between slices 2 and 3 101. In that first channel the
vertical layers are full at the corridor's top (M3 4,183 of 4,081 at 80
to 90 um), and the M6 overflow is spread over the corridor's height in
gcells that hold one or two tracks too many while the layer stands at 45
to 63% on average. Zero overflow is not reached.

Tree on trial (b)
=================

``make top-cts`` on trial (b)'s placement first stopped twice in the
flow's own steps, both mended before the tree of T23:

- ``integer value too large to represent`` in the tree balance, on a
  delay chain whose span read nothing (``flow/common/cts_balance.tcl``);
- ``invalid command name "NULL"``: a branch key made from a gate name
  with brackets (the kept ``hla_slice_reset`` modules) lost its
  backslashes (``flow/hla_top/cts_groups.tcl``);
- ``Signal 11`` in ``sta::Search::seedInputDelayArrival`` during the
  repair, with the SDC read before the scan stitch, which replaces the
  lockup latches that a port delay may refer to; the SDC is now read
  after the stitch (``flow/hla_top/cts_post.tcl``).

The third run ended (29.8 minutes). Lines from its log::

  Branches of core_clk, pass 1: 182 branches, slow 443.3 to 614.8 ps (target 607.0), fast 269.4 to 404.0 ps (target 396.0), 591 delay cells
  Branches of core_clk after balance, slow: 590.8 to 634.6 ps; registers: 5% at 592.3, 50% at 615.5, 95% at 629.1 ps
  Branches of core_clk after balance, fast: 364.1 to 408.5 ps; registers: 5% at 363.5, 50% at 381.3, 95% at 400.5 ps
  SRAM clocks: 4 buffers beside their pins, behind their gates
  Clock reg_clk delayed at its root by 22 buffers, 5.3 ps from core_clk between the corners
      final |      13 |     953 |      106 |     12 |    42 |    +0.0% | -251.799 |   -46534.2 |    -2383.7 |    164 | u_middle_gate.u_cell/ENA
  [INFO RSZ-0032] Inserted 5353 hold buffers.

The table compares the tree with T20's.

=======================  ===========================  ===========================
Item                     T20                          T22 (b)
=======================  ===========================  ===========================
branches before padding  3 to 25 delay cells a sink   443.3 to 614.8 ps at SS
registers, 5% to 95%     626.4 to 666.4 ps at SS      592.3 to 629.1 ps at SS,
                                                      363.5 to 400.5 ps at FF
branch delay cells       ahead of the gates (697)     behind the group gates
                                                      (644)
slice feeds              padded on the route          3 to 9 delay buffers each;
                                                      +18.8 to +29.4 ps at SS,
                                                      -6.8 to -28.1 ps at FF
SRAM clocks              on the register tree         63 to 240 ps early at SS
setup after repair       -14.4 ps                     -251.8 ps at the middle
                                                      block's region gate enable
hold buffers             see T19                      5,353
=======================  ===========================  ===========================

The slice feeds sit within the 30 ps budget at both corners on the tree's
estimate, with the padding behind the group gates. Three faults remain, each at
its cause: the region gates' enables are timed against a clock that
reaches the gates far earlier than the registers that launch them (the
review's DR-25 case, now measured at -251.8 ps), the SRAMs hang early on
their own gates since the branch balance leaves macros out, and
``reg_clk``'s tree takes 22 delay buffers at its root to meet
``core_clk``'s mean. Where the 5,353 hold buffers sit was not read.

The worst enable path, read again on the tree's database with its SDC
and placement parasitics (``report_checks -to u_middle_gate.u_cell/ENA``)::

  917.7 ^ u_ingress.wake$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 1493.5   data arrival time
 1133.9 ^ u_middle_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
 -410.0   slack (VIOLATED)

The launching register hangs behind the steady gate, a group gate and
four branch delay cells, 726.8 ps deeper in the tree than the region gate
that its enable controls (DR-28).

Not checked here
================

No detailed route, final database or sign-off run was made on trial
(b); its slices' timing views are S13's. T23 builds the same flow on
S14's own views.
