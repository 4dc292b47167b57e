=======================================================
T25: Top on S15's outline and views, to the global route
=======================================================

T25 builds the top from synthesis to the global route on the routed
views of S15's first pass, written before its last ECO round
(``make top-route-grt TOP_VARIANT=t25
TOP_SLICE_RESULTS=build/slice_s15``), with the flow and RTL of commit
``ced60fa``: the top on M2 to M7, the slices' insertion from S15
(277 ps at SS, 168 ps at FF), the slice reset registers and the region
gates with their enable registers moved beside their loads after global
placement, and the group gates that a data port enables padded ahead of
themselves. The sweep lead of DR-29 is not in it.

Floorplan and placement
=======================

The die follows the engine's content at 51%, as before. S15's slice is
5.8 um wider than S14's at the same content (120.64 x 140.40 um), so the
middle block narrows from 158.8 to 135.6 um at the same die
(``2_outline.txt``):

::

  die                 694.656 x 140.940 um, 97904.8 um2
  middle block        135.582 um wide
  aspect ratio           4.93
  top utilization        44.5 % (die less slice footprints)

After placement the top's own area is at 46.7%, and setup reads -79.3 ps
at SS with ideal clocks (T24: -3.4 ps). The moves after global placement
reported::

  Slice reset registers: 16 cells moved beside the slices' reset pins
  Region gate u_middle_gate.u_cell: 13 cells moved to 330.3 85.0 um
  Region gate u_west_gate.u_cell: 6 cells moved to 14.2 54.1 um

Tree
====

The stage took 24.2 minutes. Four port-enabled group gates took their
padding ahead of themselves (``_64231_`` 6 and 1 delay cells in two
passes)::

  Branches of core_clk, pass 1: 189 branches, slow 504.0 to 776.6 ps (target 689.9), fast 328.2 to 504.6 ps (target 428.7), 380 delay cells
  Branches of core_clk after balance, slow: 651.9 to 776.6 ps; registers: 5% at 668.8, 50% at 687.2, 95% at 701.6 ps
  Branches of core_clk after balance, fast: 410.8 to 504.6 ps; registers: 5% at 409.8, 50% at 426.0, 95% at 444.7 ps
      final | 15 | 1321 | 70 | 28 | 39 | +0.0% | -154.165 | -34758.0 | -41238.7 | 771 | u_export.row_held\[255\]$_SDFFCE_PN0P_/D

S15's lower insertion does not make the top's tree shallower: the target
is the top's own latest branches (776.6 ps at SS), and the registers sit
30 ps later than on T24's tree. The clock report after the tree gives:

===================  ==================  ==================
Pins                 SS (ps)             FF (ps)
===================  ==================  ==================
slices 0, 1, 3       +18.0 to +32.4      -4.6 to +12.5
slice 2              +161.4              +68.2
key store SRAMs      -18.7 to +16.9      -14.2 to +5.2
export register      +1.3 to +12.1       +16.4 to +78.2
files
===================  ==================  ==================

With the west strip's region gate in the west strip, the export register
files sit within 12.1 ps of the registers' mean at SS (T24: up to
+63.6 ps), but two of them stay 71 to 78 ps late at FF. Slice 2's feed
is late again, as on T24's tree (20 delay buffers), and the route stage
sets it to +7.5 ps.

Global route
============

CUGR's overflow after the full route was 3,302 (first route 2,417):

::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     583     598     186    1064       1     2432
  u_slice0 band              0       5      11       0      15       3       34
  u_slice0 outside           0       9      91       1      11       0      112
  u_slice1 band              0       0      19       0     557       0      576
  u_slice1 outside           0       0     146       0       2       0      148

From the gcell map, 1,766 lies in the channel between slices 0 and 1
(138 to 170 um) and 459 where the corridor turns into the middle block
(270 to 300 um), as on T24, and slice 1's corridor is full on M6 along its
upper edge (60 um). The narrower middle block did not move the hot spots.

The stage took 25.4 minutes. The repair on placement parasitics ended at
-147.8 ps at ``u_export.row_held[146]`` (1,037 endpoints) and put in 483
hold buffers, and the route's own parasitics read the figures below at
the end of the stage (``5_1_grt_timing.txt``), with 1,928 hold-chain
cells on the route:

===============================  ==============  ==============
Figure                           T24             T25
===============================  ==============  ==============
overflow after the full route    3,249           3,302
setup at SS (route parasitics)   -553.4 ps       -342.4 ps
hold at FF (route parasitics)    -133.9 ps       -160.5 ps
hold-named cells at the route    5,049           6,766
top instances at the route       57,791          59,780
===============================  ==============  ==============

Repair on the route's parasitics
================================

After the stage, a session of its own read ``5_1_grt.odb``, routed it
again in full with CUGR (2,949 of overflow) and ran the setup repair on
that route's parasitics, which on T23's routes had stopped OpenROAD twice
(``repair_timing -setup -skip_buffer_removal``, no hold repair, nothing
written back). It ran to its end without a stop::

  FRESH before: setup -920.2163512433414 hold -163.82889554926334
      final |       0 |     889 |       71 |     11 |    66 |    +0.0% | -373.858 |   -58934.8 |  -132035.7 |   1346 | u_distributor.req_data\[4\]$_DFFE_PP_/D

Setup went from -920.2 to -373.9 ps at SS. A guide file cannot stand in
for the route there: ``read_guides`` gives no parasitics (GRT-0008), and
the stage's guides predate its feeds (GRT-0234).

Not checked here
================

No detailed route, since the overflow is not zero. The repair on the
route's own parasitics (DR-33) and the sweep lead of DR-29 were not in
this run. Where the late hold and setup paths on the route lie was not
read, beyond the worst endpoint.
