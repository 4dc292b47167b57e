====================================================
S14: Slice with stacked SRAM columns, 140.40 um high
====================================================

S14 rebuilds the slice on the revised outline. Each flow-table way
(``fakeram7_128x64``) stands on the sketch bank of the same column, so the
six SRAMs form four columns with two shared pin channels, and the width
follows the content at 58% instead of the six-macro row. The stacked pair
takes the west channel, and the east column is a single sketch bank, so
that the east edge keeps a band above the macros for the 332 signal pins.
The pins are placed by ``flow/hla_slice/pins.tcl`` in a fixed order, so the
abstract changes only when that script does. Synthesis was kept from S13,
since its inputs had not changed.

Outline
=======

The floorplan stage reports:

::

  Slice outline: cells 2382.8 um2, macros 6340.2 um2 in 4 columns
  Slice outline: width 110.52 um from area, 93.96 um from the macro columns
  Slice outline: die 114.86 x 140.40 um, core 110.54 x 136.08 um, utilization 58.0%
  SRAM columns: 4 banks, 2 ways stacked, channels of 22.302 21.222 um
  M6 corridor: 2.16 to 86.16 um, 33 obstructions between straps
  Slice pins: 332 on M4 from 90.540 to 138.240 um, 3 tracks apart

The table compares the outline with S13's.

====================  ========================  ========================
Item                  S13                       S14
====================  ========================  ========================
die                   139.32 x 129.06 um        114.86 x 140.40 um
core utilization      51.9% (floorplan)         58.0% (floorplan)
placed utilization    55.6% (routed)            60.5% (placed, CI check)
SRAM arrangement      row of six, 3 channels    four columns, 2 channels
pin span              82.9 um, pin placer       47.7 um, fixed order
====================  ========================  ========================

Global route
============

The first three placements kept the row-consumer regions of S13 (return
buffer rows and the flow-table bank registers, grouped by pair of banks
north of the macros). Each left overflow after the router's 30 rounds,
always in one gcell column at a region wall:

=====  =============================================  ========  =============
Try    Row regions                                    Overflow  Column (um)
=====  =============================================  ========  =============
a      32.4 um wide over each channel (62% full)      8         69.5
b      sized at 35% fill                              n/a       GPL-0301
c      sized at 45% fill                              12        52.4
d      none (bank regions in the channels only)       0         n/a
=====  =============================================  ========  =============

In (a) and (c) the congestion report names gcells such as::

  comment: capacity:22 usage:23 overflow:1
  bbox = (52.4400, 123.1200) - (53.0100, 123.6900) on Layer -

The global placer packs a region's cells against the wall that faces the
rest of their nets, and with the ways stacked the row consumers' other
ends lie on both sides, so every wall became a column of full gcells
(``runs/slice_grt_congestion_s14a.png``). In (b) the regions left too
little room for the other cells (``GPL-0301 Utilization 109.053 %
exceeds 100%``). Without the row regions the global route of (d) ended
with no overflow in 4.5 minutes (M6 at 33%, 19.8% of all resources), and
its congestion map (``runs/slice_grt_congestion.png``) is even over the
north band. Placed setup was +93.1 ps; after the global route's repair,
setup +12.9 ps and hold +5.0 ps on the flow's estimate.

Route, ECO and views
====================

``make slice-abstract`` then took try (d) to its views. The table gives
the stages of this build.

=========  =======  ==================================================
Stage      Minutes  Result
=========  =======  ==================================================
place      5.0      setup +93.1 ps (placement estimate)
cts        3.2
grt        4.5      no overflow; after the repair setup +12.9 ps, hold
                    +5.0 ps (flow's estimate)
route      80.6     41 router violations after round 15
eco        60.1     extraction before: setup -13.8 ps (TNS -335.3 ps),
                    hold -3.0 ps; after the repair and a new route of
                    every net: setup +6.2 ps, hold +3.7 ps, no pin over
                    the slew or capacitance limit, 54 router violations
                    after round 8
final      1.4      GDS, extracted parasitics; 9,474 um2, 63% of the core
abstract   0.8      LEF, slow, fast and typical views
=========  =======  ==================================================

The router's count after each round of the route stage, from round 0::

  8,778  1,582  1,279  155  96  78  70  54  53  52  52  42  42  41  41  41

and of the ECO's new route::

  8,861  1,669  1,266  159  95  71  68  68  54

The ECO's route stops after round 8 (``SLICE_ECO_ROUTE_END_ITERATION``),
since S13's fell only from 248 to 142 between rounds 5 and 15. The
abstract is the one written from the global-route database for the top's
trials (T22), byte for byte, since the pins are placed by script.

The port registers' clock latency on the final slice with its extracted
parasitics, one corner a session (``flow/hla_slice/insertion.tcl``):
median 375.4 ps at SS (366.8 to 415.7 ps over 326 registers) and 204.1 ps
at FF (195.5 to 236.6 ps), against S12's 345 and 186 ps. The tree was
built as in S13 and is not yet shallower.

Sign-off
========

``signoff run signoff/hla_slice.toml -j 4`` (15 minutes) ended
``SIGNOFF FAIL`` with 23 checks passed, among them the DRC deck, clocks,
electrical (no pin over slew or capacitance), equivalence, coverage,
mutants and the gate-level bench. Lines from its report::

  FAIL  ir           0 of 2 items passed, 632 s
          fail drop/VSS: 0.802 % (at most 0.5), 5.61 mV at delaybuf_31_core_clk (20.25, 85.86)
          fail drop/VDD: 0.84214 % (at most 0.5), 5.89 mV at delaybuf_30_core_clk (20.25, 85.59)
  OPEN  slack        51 of 54 items passed, 560 s
          fail hold/func/FF: -0.005612 ns (at least 0), req_data[13] to u_request.edge_data[13]$_DFF_P_/D; 14 of 8880 endpoints miss

The table compares it with S13's.

===========  ===============================  ===============================
Check        S13                              S14
===========  ===============================  ===============================
slack        setup -1.6 ps, hold -7.5 ps      setup passes (+6.2 ps), hold
                                              -5.6 ps at FF (14 endpoints)
electrical   7 pins over at FF                passes
routing      142 router violations            54; 51 M4 shorts at bank 2's
                                              pin edge
lvs          19 shorts                        21 shorts, one VDD to VSS
drc          passes                           passes
ir           passes (0.40% at S12)            VDD 0.84%, VSS 0.80% (0.5%)
===========  ===============================  ===============================

The worst drop sits at two of the tree's delay buffers in the west pin
channel, at the top of the corridor band (20.3, 85.9 um); its cause was
not studied in this run. The hold misses are inputs from the top's side
into the request registers at FF.

Not checked here
================

The scan-chain comparison of the CI check was not read on this build,
since the tree stage writes the chain report again after placement; CI
runs the check on a placement alone (it passed there on commit
``d0954db``). The slice's SDC does not yet limit clock slew.
