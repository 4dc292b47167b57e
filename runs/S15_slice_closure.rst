=============================================================
S15: Slice rebuilt with a faster tree and clean SRAM pin edges
=============================================================

S15 rebuilt the slice from synthesis with the flow of commits
``d601e83`` and ``8cbb5cf``, to its views, its insertion delay and a whole
sign-off run; the ECO stages of commit ``c00e7ac`` then ran twice more on
the same routed slice (S15a, S15b and S15c below). It fixes the four misses of S14 (hold at FF, static IR
drop, the shorts at bank 2's pin edge and the ECO's extra violations) and
the items owed at the slice: a clock-path slew limit in the SDC, a tree
that is shallow from the root gate, and an outline that counts flops at
their scan twins (DR-23). The stages ran on the flow's pinned threads,
one at a time, beside the top's runs.

Outline
=======

The outline script now counts each flop at the width of the scan twin
that replaces it after the floorplan. The twins add 297.1 um2, and the
outline is sized at 57% so that the routed slice lands near 60%. The
height, the four SRAM columns, the pin order and the pins' positions along
the edge are unchanged; the die is 5.78 um wider, and both pin channels
gain 2.9 um. The floorplan stage reports:

::

  Slice outline: cells 2679.9 um2 (297.1 um2 of it for scan twins), macros 6340.2 um2 in 4 columns
  Slice outline: die 120.64 x 140.40 um, core 116.32 x 136.08 um, utilization 57.0%
  SRAM columns: 4 banks, 2 ways stacked, channels of 25.218 24.138 um
  Slice pins: 332 on M4 from 90.540 to 138.240 um, 3 tracks apart

The layout figures script (``scripts/figures.tcl``, the slice half of
``make figures``) reads 60.4% on the final database, within the bar of
55% to 61% (S14: 63%).

Clock tree
==========

S14's tree was read at SS on its final database. Every 512-register gate
sat behind six buffer levels and two gates: three H-tree levels from the
root gate to the 29 clock gates and six SRAM clocks (clustered four to a
leaf), each gate an ``ICGx1`` that drove its branch at up to 111 ps of
slew and 50 ps of delay, and three more levels below it with leaves of 16
registers. The tree builder then padded every shallower branch up to that
depth with 65 delay buffers, among them 15 ahead of the root gate for the
seven ungated port registers, so the port registers sat at 375.4 ps.

The gates are now swapped for ``ICGx8DC`` before the tree
(``flow/hla_slice/cts_gates.tcl``), leaves take 24 registers with
``BUFx12``, branches are ``BUFx16f``, and the tree builder's delay buffers
are made ``BUFx8`` before the balance. After the balance, tree buffers
whose loads exceed 55 ps are sized up, and nets that stay over are split
between the driver and a twin of it (``flow/common/cts_sizing.tcl``):

::

  Delay buffers removed: 27
  Tree buffers sized up: 11, split: 4; 0 clock nets still over 55 ps, worst 54.3 ps

The levels are unchanged: a 512-register group still sits three buffer
levels below the root gate and three below its own gate, and a
64-register group two below its gate. Each level is faster, and the
padding is shorter, 4 delay buffers for the 128 ungated port registers
behind the root gate (7 in S14) and 10 ahead of it (15). On S14's
placement the tree builder's macro clustering options left the three
levels above the gates as they were, and a clustering size of 40 stopped
it in its sink clustering, so those levels remain. The routed figures
(``make slice-insertion``) are as follows.

==============================  ==================  ==================
Port registers (327)            S14                 S15
==============================  ==================  ==================
median at SS                    375.4 ps            275.8 ps
range at SS                     366.8 to 415.7 ps   265.2 to 307.3 ps
median at FF                    204.1 ps            166.3 ps
range at FF                     195.5 to 236.6 ps   157.8 to 187.7 ps
==============================  ==================  ==================

The SDC now limits clock paths to 60 ps. On S14's final database
``scripts/clock_slew.tcl`` found 40 tree pins over it at SS, the worst
at 111.3 ps (``clkbuf_0__13014_/A``, behind an ``ICGx1``). S15's figures
are given after the ECO below.

Bank 2's pin edge
=================

S14's 38 shorts lay between x = 74.29 and 74.66 um, inside bank 2, on
the ``rows`` nets of its own read port. The routed DEF shows the pattern
on ``rows[331]``: an M5 run over the macro at x = 74.316 um, reached from
the channel by an M4 jog through the macro's M4 obstruction and across
its VSS rail. Bank 2's pin edge stood at 74.662 um, 8 nm short of the
global router's gcell boundary at 74.670 um, so the gcell that held its
267 pins lay 99% over the macro, and its M5 tracks there counted as
capacity that only an M4 jog inside the macro could reach. The other pin
edges fall 70 to 160 nm into their channels' gcells.

M5 is now closed over a band of 1.14 um (two gcells) inside every SRAM's
pin edge, between the supply straps (``flow/hla_slice/pin_edges.tcl``,
10 obstructions). The global route again had no overflow (M5 at 9.1% of
its resources, setup +25.1 ps, hold +4.0 ps on the route's estimate), and
the detailed router's count after each round fell to zero:

::

  route stage:  9,783  1,775  1,427  63  5  2  2  0
  ECO's route:  9,841  1,928  1,441  41  2  2  0

The ECO's new route now may run as many rounds as the route stage; both
stopped at zero on their own, in 33 minutes each.

IR drop
=======

S14's worst drop (5.89 mV on VDD) sat at the west end of the top row in
the west channel, under three of the tree's delay buffers. That row
begins at bank 0's keep-out, and its rails ran 4.2 um to their first M2
to M5 via stack, since the M5 straps stood at the kit's 5.4 um pitch.
The M5 straps are now at 2.7 um, and the delay buffers are fewer and
smaller. Sign-off reads, from the same 26 M6 pin shapes per rail:

::

  pass drop/VSS: 0.22857 % (at most 0.5), 1.6 mV at u_flow_table.g_way[1].u_sram.u_macro (52.478, 98.976)
  pass drop/VDD: 0.28257 % (at most 0.5), 1.98 mV at delaybuf_27_core_clk (42.66, 109.89)

Hold at FF
==========

S14's misses were inputs into ``u_request.edge_data`` at FF, where the
flow's own extraction read +3.7 ps. These ungated port registers sit
behind delay buffers, which gain less speed from SS to FF than the gated
branches that they match at SS, so at FF they are clocked about 25 ps
after the port registers' mean, from which the inputs' minimum delay
counts. A hold margin of 15 ps on every register would have taken 3,669
hold buffers at the tree (``RSZ-0060``, the first tree of this run), so
the ECO now puts delay cells before the registers on paths from the
inputs only, until each has its own margin at FF
(``SLICE_ECO_INPUT_HOLD_MARGIN``).

At 15 ps (S15a) the ECO added 44 cells. The new route after them took
at least 11 ps from ``req_data[23]``, which the flow's extraction then read
at +3.5 ps, and sign-off found it at -1.0 ps:

::

  fail hold/func/FF: -0.000996 ns (at least 0), req_data[23] to u_request.edge_data[23]$_DFF_P_/D; 1 of 8880 endpoints miss

Its path report shows the capture register at 184.8 ps and the reference
register at 159.8 ps at FF. The margin was raised to 25 ps, and the ECO
stage ran again on the same routed slice (S15b).

At 25 ps (S15b) the ECO added 155 cells and its new route again reached
zero violations (9,445, 1,794, 1,334, 66, 3, 0). Its extraction read
setup +34.0 ps and hold +4.1 ps, and sign-off's worst hold at FF was a
scan path (+4.1 ps, ``u_return_buffer.entry_rows[2725]`` into
``entry_rows[2213]``), with every input path above it.

Clock slew after the new route
==============================

The new route moves clock wires too. On S15b's final database three
register clock pins behind ``clkbuf_1_0__f__13014_`` read 62.1 ps at SS
(``scripts/clock_slew.tcl`` with sign-off's parasitics), although the
ECO's own count of slew faults was zero. A clock ECO stage after the ECO
(``flow/hla_slice/eco_clock.tcl``, S15c) times the routed slice on the
ECO's extraction and gives each tree cell that drives a clock pin over
57 ps at SS the next faster threshold of the same cell, whose layout is
the same, so no wire changes:

::

  ECO clock: 4 drivers of clock pins over 57 ps, worst 62.1 ps
  ECO clock: 4 drivers swapped, worst clock pin 58.1 ps at SS

The port registers' insertion did not move (275.8 ps at SS, 166.3 ps at
FF). The slew at every tree pin, in every mode:

::

  clock slew hla_slice  SS  func   core_clk    5266 pins  worst   58.1 ps  bar  60.0 ps (make)  over     0  pass
  clock slew hla_slice  FF  func   core_clk    5266 pins  worst   53.1 ps  bar  60.0 ps (make)  over     0  pass
  clock slew hla_slice  TT  func   core_clk    5266 pins  worst   52.8 ps  bar  60.0 ps (make)  over     0  pass

Sign-off
========

Each database was judged by a whole run of ``signoff run
signoff/hla_slice.toml -j 4 --record``. On S15a's it failed on the hold
miss above and on four pending rows under which nothing failed any more
(routing, LVS, IR drop, record). On S15b's it failed on the same rows and
the slack row; with the slice's five rows taken out of
``signoff/pending`` it ended ``SIGNOFF PASS``. The last run, on S15c's
final database, wrote ``runs/signoff.csv``. Lines from its report::

  PASS  lvs          7 of 7 items passed, 74 s
  PASS  slack        54 of 54 items passed, 506 s
  PASS  routing      6 of 6 items passed, 541 s
  PASS  clocks       15 of 15 items passed, 683 s
  PASS  ir           2 of 2 items passed, 804 s
  PASS  drc          3 of 3 items passed, 1050 s
  SIGNOFF PASS hla_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

The table compares the final figures with S14's. Timing, clocks and IR
drop are sign-off's, from its own extraction; utilization and clock slew
at every tree pin are the project's scripts on the final database.

====================  ===============================  ===============================
Figure                S14                              S15
====================  ===============================  ===============================
die                   114.86 x 140.40 um               120.64 x 140.40 um
utilization           58.0% floorplan, 63% routed      57.0% floorplan, 60.4% routed
insertion at SS, FF   375.4 ps, 204.1 ps               275.8 ps, 166.3 ps
clock slew at SS      111.3 ps, 40 pins over 60 ps     58.1 ps, none over
global route          no overflow                      no overflow
router violations     41 (route), 54 (ECO)             0 (route), 0 (ECO)
shorts                21, one VDD to VSS               0
setup at SS           +6.2 ps                          +34.0 ps
hold at FF            -5.6 ps, 14 endpoints            +4.2 ps
port skew at SS       within 47.15 ps                  24.5 ps
IR drop, VDD and VSS  0.84%, 0.80%                     0.28%, 0.23%
sign-off              FAIL, 23 checks passed           PASS, 28 checks passed
====================  ===============================  ===============================

The views, the placed database, the GDS and the scan chain report of
S15c were handed to the top's build.

Not checked here
================

``make figures`` and ``make flat-timing`` need the top's final database,
which does not exist on the revised outline, so only their slice halves
were run (utilization, SLVT share, gated flops, clock slew). The power
ratios (``make power-ratios``) were not run on S15; the seven ungated
port registers still sit behind a chain of BUFx8 delay buffers ahead of
the root gate, which the slices' ungated clock budget does not allow for.
One delay buffer inside a bank's hierarchy (``g_bank[1].u_bank/``) kept
the root cell, since the swap matches top-level names.

The scan shift simulation (``make scan-shift``, Icarus) first stopped at
elaboration, since ``scripts/sim/hla_icg_cells.v`` had no model of the
new gate cell. With ``ICGx8DC`` added there, it passes through all eight
chains of the final netlist (509 and 510 flops). The other netlist
simulations of ``make sim-checks`` were not run on S15.

The landing checks were run on S15's placement: the flow's CI checks and
the floorplan check pass with their planted faults caught, and ``signoff
run --early`` passes. The scan check fails its chain comparison, as on
S14's build, because the tree stage stitches the chains again and writes
the chain report after the placement that the check reads; CI runs it on
a placement alone.

.. image:: slice_routed_s15.png

The routed slice after its ECO (``runs/slice_routed_s15.png``, drawn by
``flow/common/picture.tcl`` from the final database and scaled to 1,000
pixels with ImageMagick).
