=======================================================
T41: the top with every repair, laid out from synthesis
=======================================================

T41 lays out the top from synthesis with the RTL and flow of commit
``03d35c7`` on S16's views: the sweeper, distributor and TAP repairs,
an operation sent only to a slice with four credits, the top's
constraint changes (``scan_en`` timed in shift, 30 ps of pin skew between
``core_clk`` and ``reg_clk``), the slice feeds padded in rounds, and the
ECO stage's detailed route on twelve threads. The slice's stages were
kept, since none of their inputs changed.

Tree
====

The committed feed padding measures the delay a buffer after each round
and puts in half the count that it implies. Every feed came within
7.3 ps of the registers' mean, where T39's one-shot count had left
slice 2 296 ps late:

::

  Branches of core_clk after balance, slow: 796.9 to 848.4 ps; registers: 5% at 803.5, 50% at 828.2, 95% at 843.0 ps
  Slice u_slice3: 18 delay buffers in 6 rounds, 19.1 ps each, skew 4.3 ps between the corners
  Slice u_slice2: 21 delay buffers in 5 rounds, 19.1 ps each, skew -7.3 ps between the corners
  Slice u_slice1: 19 delay buffers in 5 rounds, 19.1 ps each, skew -0.3 ps between the corners
  Slice u_slice0: 16 delay buffers in 6 rounds, 19.1 ps each, skew 3.6 ps between the corners

The tree stage took 53.0 minutes. Its setup repair ended at -261.4 ps
(a gate enable, ``_63466_/ENA``), against T39's -218.2 ps.

Global route
============

================================  ============  ==========  ==================
Step (T41)                        Setup at SS   Hold at FF  Overflow (CUGR)
================================  ============  ==========  ==================
end of the stage's own part       -379.0 ps     -37.1 ps    2,122 (958)
repair phase, fresh full route    -562.4 ps     -61.7 ps    2,133 (963)
repair phase, end of its repair   -291.7 ps     not read    n/a
route phase, repaired netlist     -543.5 ps     -48.9 ps    2,263 (1,022)
================================  ============  ==========  ==================

The overflow is two thirds of T39's (3,600) on the same outline and
flow; the placement alone differs. Of the 2,263, 1,950 lie in the top's
own area, 1,203 of them on M4 in the middle block, and 313 beside slices
0 and 1. The worst setup path on the route runs from
``u_counters.amount_held[8]`` into the enables of a gate's region copies
(``_63404__region0`` and ``_63404__region2``), whose enable net crosses
the middle block with a slew of 474 ps at SS on its detoured route:

::

  u_counters.amount_held[8]$_SDFFE_PN0P_/CLK                978.2
  place10812/Y (BUFx16f_ASAP7_75t_SL)          230.9       1598.6
  _37283_/Y (OR4x1_ASAP7_75t_SL)               250.1       1848.7
  _63404__region0/ENA (ICGx1_ASAP7_75t_R)      157.9       2152.9
  data required time                                       1609.4
  slack (VIOLATED)                                         -543.5

The same path misses at FF as well (-174.4 ps), so the route's detours
set it, not the corner. The repair's gain in the repair phase (-562.4 to
-291.7 ps) was lost again in the full route of the repaired netlist, as
on T39 and T40 (DR-33).

Detailed route
==============

The detailed route (twelve threads, rounds 0 to 4) ran on the overflow
above and ended every round with fewer violations than T39's:

=====  ==========  ==========
Round  T41         T39
=====  ==========  ==========
0      14,689      14,843
1      1,499       1,961
2      895         1,335
3      306         586
4      284         512
=====  ==========  ==========

Of the 284 left, 261 are shorts (43 or 44 on each of M2 to M5, 79 on
M6, 9 on M7), and 275 lie in the channel between slices 0 and 1 (x 140 to 180 um,
y 80 to 120 um), 230 of them against the slices' own obstructions. The
channel is the same one that held all of T39's violations, and that no
trial of T26 to T36 cleared.

ECO stage
=========

The ECO stage read the routed top's own extraction and repaired it:

==========================  ============  ==========  ==============
Step (T41)                  Setup at SS   Hold at FF  Slew pins (SS)
==========================  ============  ==========  ==============
routed, own extraction      -686.8 ps     -56.3 ps    775
after the ECO's repair      -494.0 ps     +3.6 ps     169
==========================  ============  ==========  ==============

Setup at FF read -315.4 ps before the repair and +8.9 ps after it. The
repair changed 2,154 cells and left 9,593 nets to route again (3,870
with new or moved pins and 5,723 beside them). Its detailed route, on
twelve threads, ended its first round with 22,021 violations after
about 30 minutes (more than the full route's first round), and it had
not ended when these figures were written, so T41 has no final database
and no sign-off run. Running ``make top-final`` in T41's build again starts at
the ECO stage.

What is open after T41
======================

- The channel between slices 0 and 1 keeps every router violation.
- The routed top misses setup by 494 ps after the ECO's repair, on a
  counter's enable into a clock gate's region copies and on the CSR's
  configuration registers into the distributor's request data. Both
  need a change of logic or placement, not more repair.
- The ECO's route, the final database and the top's sign-off run.

``runs/top_routed_t41.png`` shows the routed top and
``runs/top_congestion_t41.png`` its routing congestion, both drawn from
the route stage's database (``flow/hla_top/images.tcl``).
