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
outline is derived in the floorplan scripts from the synthesized content
of each level, so that it follows the RTL.

The slice height is fixed by the strip at 129.06 um (a whole number of
rows plus margins), and its width follows from its content at 55%, but
never less than the macro row with its three pin channels:

====================================  ==================
Item                                  Slice
====================================  ==================
standard cells (synthesized)          2,393 um2
SRAMs (4 x 256x128, 2 x 128x64)       6,340 um2
width from area at 55%                127.3 um
width from the macro row and channels 135.0 um (binding)
die                                   139.32 x 129.06 um
core utilization                      51.9%
====================================  ==================

The macro row sets the width, so the slice sits a little below its
planned 55%. The die is the whole content over 0.53, figured from the
synthesized content; after placement and repair (run T02) it reads:

====================================  ==================
Item                                  Die
====================================  ==================
one slice's content (placed)          8,752 um2
top's own cells, taps and SRAMs      12,971 um2
die                                   690.39 x 129.60 um
aspect ratio                          5.33
die utilization                       53.6%
top's own utilization                 73.9%
====================================  ==================

The top's own figure (the die less the slice footprints, channels
included) is above the planned 49% because its logic is twice the
estimate.

Placement along the strip
=========================

From west to east the strip holds a 6-um west strip, slice 0, slice 1,
the middle block, slice 2 and slice 3, with 8-um channels between them.
Slices 0 and 1 are placed R0 and slices 2 and 3 MY, so that every
slice's signal pins, on its east edge, face the middle block.

Inside the slice the six SRAMs form a row along the south edge, mirrored
in pairs so that each pair's pin edges face a shared channel. Each sketch
bank's read-modify-write logic is held in its own pin channel by a
placement region, so that only the old row and a few controls leave the
channel. The flow-table pair's channel opens into the logic above its
short macros. Logic and pins lie in the northern part.

The middle block holds the ingress and front end to the north, under the
``ing_`` pins, and the key-store row of four ``fakeram_256x128`` and the
four ``fakeregfile_64x64`` to the south. ``exp_``, ``csr_``, ``reg_clk``
and the TAP pins are on the west edge; ``core_clk``, ``rst_n`` and the
scan ports on the north edge.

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
