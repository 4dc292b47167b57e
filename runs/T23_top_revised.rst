====================================================
T23: Revised top on S14's views, to the global route
====================================================

T23 builds the revised top with its committed flow (commit ``85c6a40``
and the insertion delay of ``f406b98``) on S14's own abstract and timing
views, copied into a folder of their own (``TOP_SLICE_RESULTS``), since
the slice's tree-stage inputs changed after S14 (the guard in
``flow/common/cts_balance.tcl``) and ``make`` would have built the slice
again first: ``make top-route-grt
TOP_SLICE_RESULTS=build/slice_s14``. It is the first run of the revised
RTL with the flow's run-time Liberty, which times the registers behind
the held-open gates.

Placement
=========

The outline is T22's (694.44 x 140.94 um, 97,874 um2, 4.93:1). The
floorplan check reported 2 unconstrained endpoints, against 569 on T22's
trial (b) with the kit's Liberty (DR-21). After placement the top's own
area is at 41.8%, and setup at SS -2.4 ps with ideal clocks (TNS
-4.2 ps), at FF +15.4 ps. ``runs/top_placed.png`` is this placement.

Tree
====

The stage took 25.8 minutes. Lines from its log::

  Branches of core_clk, pass 1: 182 branches, slow 474.8 to 712.9 ps (target 609.8), fast 290.9 to 463.4 ps (target 401.0), 392 delay cells
  Branches of core_clk after balance, slow: 598.5 to 712.9 ps; registers: 5% at 599.7, 50% at 618.4, 95% at 634.6 ps
  Branches of core_clk after balance, fast: 367.2 to 463.4 ps; registers: 5% at 371.1, 50% at 388.1, 95% at 404.4 ps
  Delay cells on the branches of core_clk: 433
  Clock reg_clk delayed at its root by 22 buffers, 12.2 ps from core_clk between the corners
      final |      22 |     632 |      109 |      7 |    45 |    +0.0% | -268.106 |   -45564.9 |    -2370.0 |    128 | u_middle_gate.u_cell/ENA
  [INFO RSZ-0032] Inserted 5966 hold buffers.

The clock report after the repair (``4_clock_skew.txt``) gives the
macros' clock pins against the registers' mean (643.6 ps at SS, 418.7 ps
at FF):

===================  ==================  ==================
Pins                 SS (ps)             FF (ps)
===================  ==================  ==================
slices 0 to 3        +24.8, +31.2,       -10.9, -14.9,
                     +43.7, +38.3        -25.5, -20.4
key store SRAMs      -218.0 to -130.4    -145.7 to -84.6
export register      -72.5 to +42.2      -26.9 to +63.1
files
===================  ==================  ==================

The padding stands behind the group gates (433 cells). The tree leaves
three faults, as on T22's trial: the setup repair stops at the middle
block's region gate enable (-268.1 ps, DR-28), the key store's SRAMs hang
130 to 218 ps early at SS on their own gates, which the branch balance
does not see, and slices 1 to 3 sit 31 to 44 ps late at SS on the tree's
estimate.

Tree again, SRAMs in the branch balance
=======================================

The branch balance read the registers' clock pins only, so the SRAMs,
each on a gate of its own, were never padded. With the SRAM buffer step
moved ahead of the balance and the SRAMs' clock pins among the branches
(``flow/hla_top/cts_post.tcl``, ``cts_groups.tcl``), the tree stage was
run again on T23's placement (``make top-cts`` with the same settings,
26 minutes):

::

  Branches of core_clk, pass 1: 190 branches, slow 409.0 to 712.9 ps (target 609.9), fast 244.7 to 463.4 ps (target 401.0), 420 delay cells
  Delay cells on the branches of core_clk: 465
  [INFO RSZ-0032] Inserted 6455 hold buffers.

===================  ==================  ==================
Pins                 SS (ps)             FF (ps)
===================  ==================  ==================
key store SRAMs      -5.2 to +10.4       -20.9 to -1.8
export register      -0.2 to +42.2       +15.2 to +63.1
files
===================  ==================  ==================

The registers and the slices read as in the first tree, and the setup
repair stops at the same -268.1 ps on the middle block's region gate
enable. The global route below was made on the first tree, before this
change.

Global route
============

CUGR ended with 2,069 of overflow on its first route and 2,723 after the
full route (``5_1_grt_overflow.txt``), against 6,041 on T20's:

::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     430     420     174    1217      19     2260
  u_slice0 band              0       5      28       3      10       0       46
  u_slice0 outside           0       8      84       2      14       0      108
  u_slice1 band              0       0      15       0     143       0      158
  u_slice1 outside           0       0     110      35       6       0      151
  total                                                                    2723

The slices' feeds, set again on the route (``grt_post.tcl``), came to
+30.5, -2.2, +2.2 and +16.2 ps from the registers' mean between the
corners. The setup repair then started at -514.8 ps on the global route's
parasitics, at the middle block's region gate enable (648 endpoints),
and OpenROAD stopped inside it after 10.7 minutes of the stage::

     350* |       0 |     251 |       35 |      3 |    29 |    +0.0% | -514.786 |   -58866.2 |    -8887.0 |    648 | u_middle_gate.u_cell/ENA
  Signal 11 received
   3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
  13# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
  15# rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char) in /usr/local/bin/openroad.bin

The crash is in the router's pin access, called by the repair's update
of the routes that it changed. It was not studied further in this run,
and the stage left no database. The global route of the second tree
(SRAMs balanced) ended with 2,235 of overflow on its first route and
2,935 after the full route, its feeds came to +20.2, -8.8, -7.0 and
+31.3 ps, and OpenROAD stopped at the same place in the setup repair
(795 endpoints, signal 11 in ``drt::FlexGCWorker::Impl::initDesign``).

Not checked here
================

No hold figure on the route, no detailed route, final database or
sign-off run. The overflow is not zero, so no detailed route would have
been started in any case.
