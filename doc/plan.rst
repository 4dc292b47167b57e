==================================================
hannayite-int: Implementation Plan
==================================================

.. sectnum::

The engine is built as two hardened levels in ASAP7. The flow slice
``hla_slice`` is hardened once and placed four times in the shared top
``hla_top``. Both close at 943 ps at the SS corner (0.63 V, 100 C) with
setup uncertainty 28 ps, hold uncertainty 8 ps and 5% on-chip variation,
and 10% on the SRAM macros, whose Liberty is typical only. Every figure
below that depends on SRAM timing is therefore an estimate.

Sizing
======

``HOPS`` was set after the first synthesis of each value. The counts are
the mapped ASAP7 cells of the slice (run S01 in ``runs/``).

=====  ============  =========================  ==================
HOPS   Slice cells   Target                     Chosen
=====  ============  =========================  ==================
4      17,516        24,000 per slice           yes
3      14,738        24,000 per slice
=====  ============  =========================  ==================

Four hops come nearest the slice target. The top's own logic synthesizes
to 39,152 cells at the WC corner against the estimate of 17,000 (run T01),
within the 1.5 times 34,000 that the locked size allows a synthesized
netlist. Most of the excess is the export merger, which
holds for each slice a key list of seven entries and four 193-bit beat
buffers that absorb returned beats sent up to three cycles after
``rsp_ret_ready`` falls.

Outline
=======

Utilization counts standard cells, taps and macros over the core. The
outline is derived in the floorplan scripts from the measured content of
each level, so that it follows the RTL. The first full pass (T20) put the
slice's width at its six-macro row (139.32 um) and left the top's own rows
at 91.6% after routing, which no repair could route. The outline below
replaces it.

The die is the engine's content over 0.53. At RTL freeze the routed
content was 53,185 um2, so the die is about 100,000 um2, and at about 5:1
the strip is near 141 um high. The slice height is the strip's core, a
whole number of rows (504 of 0.27 um) plus a margin of 2.16 um at each
edge, 140.40 um. The top's die adds one row at each edge, 140.94 um.

Each flow-table way stands on the sketch bank of the same column, pins on
the same side, so the six SRAMs make four columns with two shared pin
channels. The slice's width then follows from its content at 58%, and the
columns with their channels (93.96 um) no longer bind (run S14):

====================================  ==================
Item                                  Slice (S14)
====================================  ==================
standard cells (synthesized)          2,383 um2
SRAMs (4 x 256x128, 2 x 128x64)       6,340 um2
width from area at 58%                110.52 um
width from the columns and channels   93.96 um
die                                   114.86 x 140.40 um
core utilization                      58.0% (60.5% placed)
pin channels, west and east           22.30 and 21.22 um
====================================  ==================

The east column is a single sketch bank, so the east edge has a band of
52 um above the macros for the slice's 332 signal pins, which take 47.7 um
at three M4 tracks apart (``flow/hla_slice/pins.tcl``, in a fixed order).
A way stacked on the east bank would have left 26.4 um, under the 31.9 um
that the pins need at two tracks.

The top's die follows from the synthesized top, its SRAMs and four placed
slices at 51%. T20 measured this content 6% under the routed content
(49,938 against 53,185 um2), so the routed die sits near 54%. The top's
own area is what the four slice footprints leave, and at T20's routed own
content (15,725 um2) it comes near 47%. The west strip and the channels
are set from T20's placed content, and the middle block takes the rest
(``flow/hla_top/size.tcl``, trial placement of the revised top):

====================================  ==================
Item                                  Die
====================================  ==================
top's cells (synthesized)             6,815 um2
top's SRAMs                           6,554 um2
one slice's content (placed)          9,128 um2
whole content                         49,882 um2
die                                   694.01 x 140.94 um
die area                              97,814 um2 (goal 96,700 to 104,300)
aspect ratio                          4.92 (goal 4.5 to 5.5)
west strip                            20.0 um and the queue column
channels                              10.0 um, four
middle block                          166.04 um
top's own utilization (floorplan)     40.1%
====================================  ==================

The west strip held 1,881 um2 at T20's placement, queue included, so its
28.4 um place it at 47%. The middle block held 11,706 um2 with the key
store, which its 166 um place at 50%.

Placement along the strip
=========================

From west to east the strip holds the west strip, slice 0, slice 1, the
middle block, slice 2 and slice 3, with 10-um channels between them.
Slices 0 and 1 are placed R0 and slices 2 and 3 MY, so that every slice's
signal pins, on its east edge, face the middle block.

Inside the slice the four SRAM columns stand on the south edge, mirrored
in pairs so that each pair's pin edges face a shared channel, and the
backs of the two pairs touch. Each sketch bank's read-modify-write logic
is held in its own half of the pin channel by a placement region, so that
only the old row and a few controls leave the channel. The other logic,
the flow table's among it, lies in the band above the columns, and the
pins lie in the band's east part. The flow table is read about 100 um
from the request registers, and that wire is carried by the stage ahead
of its read (placed setup +93.1 ps, S14).

The middle block holds the ingress and front end to the north, under the
``ing_`` pins, and the key-store row of four ``fakeram_256x128`` to the
south. The four ``fakeregfile_64x64`` of the export queue stand in a
column in the west strip, against slice 0. ``exp_``, ``csr_``,
``reg_clk`` and the TAP pins are on the west edge; ``core_clk``,
``rst_n`` and the scan ports on the north edge.

Routing over the slices
=======================

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. Each slice keeps M6 free of its own signal routing over its SRAM
row, and its abstract, written by the project's own step, shows that
corridor open. The top's long buses cross the slices there, with their
repeaters in the channels, the middle block and the west strip, so that no
unbuffered run is longer than one slice. The top's global route uses its
own M6 adjustment of 0.2.

Power
=====

Each slice has M1 rails and M2 to M6 straps, with its supply pins on M6.
The top's grid is an M8 and M9 mesh fed from bumps on a 50-um grid over
the strip, VDD and VSS alternating in a checkerboard, with M7 straps that
land on the slices' M6 straps.

Static drop scales with current, so the limit of 3% per rail at 1.25
times full-load power is 2.4% at the full-load workload. It is shared as
0.5% in the slice, measured from its M6 pins, and 1.9% in the top,
measured from the bumps. SRAM power is taken as 2.0 mW per 256x128 and
1.0 mW per other macro.

Timing across the levels
========================

A transfer between the middle block and a far slice has one cycle. The
slice keeps 40% of the period at each of its ports (377 ps), so its SDC
puts 60% (566 ps) outside every input and output, with a minimum input
delay of zero for hold. The top has the other 60% for launch, wire,
repeaters and setup. Every slice data port is registered at its edge,
and the top drives and captures the ``req_`` and ``rsp_`` buses straight
from and into registers.

The top's port budgets are those of the specification: 420 ps for
``ing_`` and 500 ps for ``exp_`` in both directions, 750 ps each way for
AXI4-Lite against ``reg_clk``, and 8 ns for the TAP against ``tck``.
They count from the mean clock arrival at the port registers.

The clock skew between the top's registers and the slices' port
registers is held to 30 ps: after the top's tree is built, each slice's
clock pin is fed from a tap that is early by the slice's own insertion
delay. The slices' timing views are written one corner per session, from
an SDC without ``set_driving_cell``.

Clocks and modes
================

``core_clk`` and ``reg_clk`` enter as ports and are timed together as
related clocks. ``tck`` is asynchronous; its only crossings are the
two-flop synchronizers of the MBIST handshake, bounded by
``set_max_delay`` with ``-ignore_clock_latency``. The three modes
(``func``, ``mbist``, ``shift``) use one SDC for each level, which sets
the mode from the sign-off tool's mode variable. The flow reads it with
no mode, so that ``scan_en`` and ``test_mode`` stay free and shift paths
get hold repair too.
