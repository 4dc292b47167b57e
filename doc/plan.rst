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
channels. The slice's width then follows from its content, and the
columns with their channels (93.96 um) no longer bind. Each flop is
counted at the width of its scan twin, which replaces it after the
floorplan (DR-23). From that content S14 grew by 454 um2 to its routed
content (taps, tree, repair and hold buffers), so the outline is sized at
57% to land near 60%, inside the bar of 55% to 61% (run S15):

====================================  ==================
Item                                  Slice (S15)
====================================  ==================
standard cells, flops as scan twins   2,680 um2
SRAMs (4 x 256x128, 2 x 128x64)       6,340 um2
width from area at 57%                116.29 um
width from the columns and channels   93.96 um
die                                   120.64 x 140.40 um
core utilization                      57.0% (60.4% routed)
pin channels, west and east           25.22 and 24.14 um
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
(``flow/hla_top/size.tcl``, run T22 with 12-um channels):

====================================  ==================
Item                                  Die
====================================  ==================
top's cells (synthesized)             6,848 um2
top's SRAMs                           6,554 um2
one slice's content (placed)          9,128 um2
whole content                         49,915 um2
die                                   694.44 x 140.94 um
die area                              97,874 um2 (goal 96,700 to 104,300)
aspect ratio                          4.93 (goal 4.5 to 5.5)
west strip                            20.0 um and the queue column
channels                              12.0 um, four
middle block                          158.48 um
top's own utilization (floorplan)     40.2%
====================================  ==================

The west strip held 1,881 um2 at T20's placement, queue included, so its
28.4 um place it at 47%. The middle block held 11,706 um2 with the key
store, which its 158.5 um place at 52.6%, and T20's growth from
placement to route (+14%) would take it near 60%. The die goal and the
slices' 58% leave the top's own area near 47% at T20's routed content,
so the top's own bar and the die's leave little room between them, and
the hold buffers decide where the top lands (DR-23).

Placement along the strip
=========================

From west to east the strip holds the west strip, slice 0, slice 1, the
middle block, slice 2 and slice 3, with 12-um channels between them.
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
only, as the requirements set. Each slice keeps M6 free of its own signal
routing over its SRAM row, and its abstract, written by the project's own
step, shows that corridor open. The top's long buses cross the slices
there, with their repeaters in the channels, the middle block and the
west strip, so that no unbuffered run is longer than one slice. The top's
global route uses its own M6 adjustment of 0.2.

A track that is free over a slice must stay free through the channels,
the west strip and the middle block, so the top's M6 straps stand on the
slices' M6 strap tracks: the power grid reads their offset from the
placed slices. At the kit's own offset the two sets stood 2.016 um apart,
and T26's trial route lost most of the channels' M6 to them (2,344 of
overflow, 1,424 with the straps aligned in T28).

What remains lies in two places. In the channel between slices 0 and 1,
every net that leaves slice 0's pin band for the corridor turns down
inside 12 um, where the vertical layers carry about 516 tracks at the
corridor's top edge; global placement also puts slice 0's interface
registers there, and their fanout crosses that edge on its own branches.
In the middle block, the front end above the key store is congested on
M4 by short nets. T26 to T36 (their record) tried the outer slices
turned over, logic and registers moved out of the channel or down into
the corridor's height, the slice's capture registers moved to their
loads, a lower placement density, a padding of one site and a larger
die; none took the overflow clearly below T28's (1,384 with the padding,
within the spread of these runs). With the tree and the stage's repair,
T28's global route keeps 2,116.

Power
=====

Each slice has M1 and M2 rails, M5 straps every 2.7 um and M6 straps
every 5.4 um, with its supply pins on M6. At the kit's 5.4 um the M5
straps left a channel row that begins at a macro's keep-out up to 4.2 um
of rail before its first via stack, and S14's worst drop sat on such a
rail end.
The top's grid is an M8 and M9 mesh fed from bumps on a 50-um grid over
the strip, VDD and VSS alternating in a checkerboard, with M7 straps that
land on the slices' M6 straps.

Static drop scales with current, so the limit of 3% per rail at 1.25
times full-load power is 2.4% at the full-load workload. It is shared as
0.5% in the slice, measured from its M6 pins, and 1.9% in the top,
measured from the bumps. SRAM power is taken as 2.0 mW per 256x128 and
1.0 mW per other macro.

Power budget
============

The idle and quarter-load runs may draw at most 15% and 40% of the
full-load run's standard-cell power (the specification, section Clock
gating and power). The power ratios check (``make power-ratios``) also
splits each run's standard-cell power by level, the top's own cells and
the four slices together, into the contributors below, and holds each
contributor to a budget. A cell's dynamic power goes to the first
contributor in the table that it matches, and its leakage to its
threshold voltage.

==================  ======================================================
Contributor         Cells
==================  ======================================================
``ungated_clock``   clock buffers, clock gates and registers that a clock
                    port reaches through no clock gate
``gated_clock``     clock buffers and clock gates behind a clock gate
``hold_buffer``     hold buffers (``hold*``)
``sweeper``         the top's ``u_sweeper`` registers
``counters``        the top's ``u_counters`` registers
``other``           all other cells (logic, port buffers, gated registers)
``leakage_L``       leakage of every LVT cell, and likewise ``leakage_R``
                    for RVT and ``leakage_SL`` for SLVT
==================  ======================================================

A clock gate whose enable or test enable is tied high passes every edge
and is traced as a buffer. The sweeper's and the counters' logic counts
as other cells, because the top's netlist is flat and only their
registers keep their names. Power is read at the typical corner (0.7 V,
25 C) with the parasitics that sign-off extracts for each level at that
corner, and with every pin's activity from the netlist bench's SAIF. The
check fails when fewer than 99% of either level's nets carry parasitics,
where a driver without a load has no net to count. Standard-cell power
is the sum of OpenSTA's sequential, combinational and clock rows,
because its total row is summed in single precision with the SRAMs in it
and read 0.021 mW low on T20's quarter-load run.

On T20's final netlists, with the parasitics of T20's top and S13's
slice on every net that has a load, the check (commit ``5e8e0f2``,
sweeper interval 1,024 cycles) reads the figures below, in mW. The standard cells draw
19.6942 mW at full load, 9.2685 mW at quarter load (47.1%) and 5.3671 mW
idle (27.3%), and each column adds up to its total within the rounding
of its rows. On pin capacitance alone the same netlists read 15.4263,
7.7015 and 4.7855 mW (49.9% and 31.0%), so the wires add 28% at full
load, 20% at quarter load and 12% idle.

======  =================  ========  ========  ========
Level   Contributor        Full      Quarter   Idle
======  =================  ========  ========  ========
top     ``ungated_clock``    4.1028    4.0481    4.0262
top     ``gated_clock``      1.2855    0.3215    0.0029
top     ``hold_buffer``      0.6577    0.4069    0.3196
top     ``sweeper``          0.0003    0.0002    0.0002
top     ``counters``         0.0426    0.0149    0.0000
top     ``other``            7.5464    2.1174    0.2241
top     ``leakage_L``        0.0515    0.0525    0.0533
top     ``leakage_R``        0.0031    0.0035    0.0041
top     ``leakage_SL``       0.0703    0.0828    0.0880
slices  ``ungated_clock``    0.3894    0.3854    0.3825
slices  ``gated_clock``      2.1774    0.7820    0.0204
slices  ``hold_buffer``      0.1875    0.0486    0.0004
slices  ``other``            2.9740    0.7941    0.0102
slices  ``leakage_L``        0.0648    0.0655    0.0680
slices  ``leakage_R``        0.0051    0.0052    0.0061
slices  ``leakage_SL``       0.1366    0.1401    0.1609
======  =================  ========  ========  ========

The ungated clocks draw 4.4087 mW of the idle run's 5.3671 mW. The check
gives their make-up by kind of cell, in mW, as follows. The delay cells
are the tree builder's delay buffers, the top's branch delay cells and
the slice feeds' delay cells. The top's ungated registers include 30 of
the sweeper's and 19 of the counters'.

======  ===================  =====  ========  ========  ========
Level   Kind                 Cells  Full      Quarter   Idle
======  ===================  =====  ========  ========  ========
top     clock delay cells      912    3.0923    3.0923    3.0923
top     SRAM clock buffers       8    0.2054    0.2054    0.2054
top     other clock buffers     22    0.3267    0.3267    0.3267
top     clock gates            169    0.0983    0.0756    0.0647
top     registers              275    0.3802    0.3482    0.3372
slices  clock delay cells       60    0.3028    0.3028    0.3028
slices  clock buffers            4    0.0400    0.0400    0.0400
slices  root clock gates         4    0.0084    0.0046    0.0017
slices  registers               28    0.0382    0.0379    0.0379
======  ===================  =====  ========  ========  ========

Most of the top's other power at idle is in its port buffers (0.1354 mW),
because the idle run keeps ``ing_tdata`` toggling while ``ing_tvalid`` is
low.

The budgets are targets for the next netlists, which T20's miss. They
assume the revision of the clock structure and nothing else. The top's
clock delay cells go, since its branches are equal by construction. Region
clock gates ahead of the top's clock gates also stop its SRAM clock
buffers and the clock pins of its clock gates. The slice's clock delay
cells move from ahead of its root gate to behind it. A slice's root gate
is open about 75% of the time at full load, 29% at quarter load and 1%
idle (the specification, section Clock gating and power). A region gate
that serves the whole engine sees at quarter load a record every 8
cycles, as a root gate does at full load, so it is taken as open 75% of
the time at quarter load, always at full load, and 4% idle, when the
sweeper opens it for each of the four slices. Every other figure is
T20's for the same run.

At full load the next netlists then draw 16.5262 mW (19.6942 - 3.0923 -
0.25 x 0.3028), which puts the limits at 2.4789 mW idle and 6.6105 mW at
quarter load. The top's ungated clock loses its delay cells, SRAM clock
buffers and clock gates, and its gated clock gains the buffers and gates
while the region gates are open. The slices' ungated clock loses its
delay cells, and their gated clock gains them while the root gates are
open. These four projections are reckoned as follows, in mW.

========================  =================================  =================================
Contributor               Idle projection                    Quarter projection
========================  =================================  =================================
top ``ungated_clock``     4.0262 - 3.0923 - 0.2054 - 0.0647  4.0481 - 3.0923 - 0.2054 - 0.0756
top ``gated_clock``       0.0029 + 0.04 x (0.2054 + 0.0647)  0.3215 + 0.75 x (0.2054 + 0.0756)
slices ``ungated_clock``  0.3825 - 0.3028                    0.3854 - 0.3028
slices ``gated_clock``    0.0204 + 0.01 x 0.3028             0.7820 + 0.29 x 0.3028
========================  =================================  =================================

The next netlists would then draw 1.7155 mW idle (10.4% of full load) and
5.8912 mW at quarter load (35.6%). Each idle budget is its projection
plus 10%, and each quarter-load budget its projection plus 2%, both
rounded up to the microwatt and never under 1 uW. The ungated clocks and
the leakage, which do not follow the load, are budgeted idle only. The
quarter-load allowance is the smaller one because the revision takes out
always-running power alone, which leaves that run 4.4 points under its
limit against the idle run's 4.6. The budgets are as follows, in mW, and
``POWER_BUDGET_IDLE`` and ``POWER_BUDGET_QUARTER`` in
``scripts/sim/sim.mk`` pass them to the check.

======  =================  ==========  ======  ==========  =======
Level   Contributor        Idle        Idle    Quarter     Quarter
                           projection  budget  projection  budget
======  =================  ==========  ======  ==========  =======
top     ``ungated_clock``      0.6638   0.731      0.6748
top     ``gated_clock``        0.0137   0.016      0.5323    0.543
top     ``hold_buffer``        0.3196   0.352      0.4069    0.416
top     ``sweeper``            0.0002   0.001      0.0002    0.001
top     ``counters``           0.0000   0.001      0.0149    0.016
top     ``other``              0.2241   0.247      2.1174    2.160
top     ``leakage_L``          0.0533   0.059      0.0525
top     ``leakage_R``          0.0041   0.005      0.0035
top     ``leakage_SL``         0.0880   0.097      0.0828
slices  ``ungated_clock``      0.0797   0.088      0.0826
slices  ``gated_clock``        0.0234   0.026      0.8698    0.888
slices  ``hold_buffer``        0.0004   0.001      0.0486    0.050
slices  ``other``              0.0102   0.012      0.7941    0.810
slices  ``leakage_L``          0.0680   0.075      0.0655
slices  ``leakage_R``          0.0061   0.007      0.0052
slices  ``leakage_SL``         0.1609   0.177      0.1401
======  =================  ==========  ======  ==========  =======

With every contributor at its budget, the idle run reads 1.571 mW (12.5%
of full load, 0.309 mW under its limit) and the quarter-load run
4.805 mW (38.3%, 0.208 mW under), its ungated clocks and leakage taken at
their idle budgets. The always-running part, the ungated clocks and the
leakage, is then 1.097 mW, or 8.8% of full load, within the 10% that the
specification leaves it. Delay kept on the top's trunk counts under its
ungated clock, whose budget leaves 0.0545 mW over the projection, about 17
of T20's delay cells at their mean of 3.10 uW (2.8239 mW over 912 cells).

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
get hold repair too. In ``shift`` the top holds ``test_mode`` at 1, and
both levels leave ``scan_en`` free and time it to 60% of the 10 ns shift
cycle (6 ns), so that the switch between shift and capture is checked at
sign-off.

``reg_clk`` is ``core_clk`` divided by 2 in the chip's clock controller,
so its path to the engine's pin holds a divider flop and repeaters that
the path of ``core_clk`` does not. The chip balances the two pins, and the
skew it leaves is taken as 30 ps, either clock leading, at every corner.
The unshared part of each path is about 250 ps at SS (the divider's
clock-to-output of about 50 ps and about six repeaters), and 5% of
on-chip variation on each side gives 25 ps. The other 5 ps covers the
balance itself. The top's SDC adds the 30 ps to the uncertainty of every path
between the two clocks, in both directions and in every mode (setup
58 ps, hold 38 ps), and the integration notes give it to the chip as a
requirement. It costs the register file's paths into the core 30 ps of
setup, and the hold repair pads the paths that leave a ``reg_clk``
register for a ``core_clk`` one through a single gate.

Clock trees
===========

Every pin of a clock tree (buffers, delay cells, gates, muxes and the
clock pins of registers, SRAMs and slices) is held to 60 ps of slew at
every corner, the limit that sign-off sets at the registers' clock pins.
A faster edge anywhere in the tree buys nothing at the registers, and a
slower one is where T20's tree lost its corners' tracking: slice 1's feed
reached 369.6 ps at SS on a wire that no cell drove within the limit. The
top's SDC states the limit with ``set_max_transition -clock_path``, and
``make figures`` reads the slew at every tree pin of both levels at SS,
TT and FF in every mode (``FIGURES_CLOCK_SLEW_MAX_PS``). The slice's SDC
has the same line.

The top's registers stand behind two gate levels, a region gate and a
group gate, so that every branch has the same cells from the trunk to the
register. The delay that remains between the top's registers and the
slices' port registers is put on the trunk ahead of the region gates,
and the slices are fed from the root ahead of it (DR-18).
