=========================================================
S16, T38 to T40: the repaired sweeper and TAP laid out
=========================================================

These runs lay out the RTL after the sweeper, distributor and TAP repairs
and the top's constraint changes (``scan_en`` timed in shift, 30 ps of
pin skew between ``core_clk`` and ``reg_clk``). The build folder was
empty, so the slice was built again from its committed files first.

S16: the slice from a clean build folder
========================================

``make slice-abstract`` with the flow of commit ``1e745b2`` (six threads,
eight for the router) rebuilt the slice from synthesis in 1 h 41 min. The
slice's RTL and SDC are those of S15, and the chain-cutting step that it
shares with the top (flow/common/cts_balance.tcl) now cuts in passes
until none is cut, with three passes at most where the setting is unset,
as at the slice. The four views came out identical, byte for byte, to
the ones that S15 wrote and that are committed under ``views/``
(``cmp``), and the whole sign-off run passed again:

::

  SIGNOFF PASS hla_slice: 29 passed; not applicable: frozen, antenna,
  levels, goals, faults
  setup_slack_func_SS_ns 0.033951   hold_slack_func_FF_ns 0.004245
  router_violations 0  drc_violations 0  ir_drop_pct 0.282

``runs/S16_signoff.txt`` holds the run's check lines.

T38: six top flops without a group gate
=======================================

T38 placed and built the tree of the top on S16's views with the RTL of
commit ``97f2ebc``. Its tree came out 200 ps late in the middle block:

::

  Branches of core_clk, pass 1: 194 branches, slow 466.8 to 787.4 ps (target 773.2), ... 1282 delay cells
  Branches of core_clk, pass 2: 194 branches, slow 730.6 to 977.6 ps (target 773.2), ... 25 delay cells
  Branches of core_clk after balance, slow: 760.8 to 1001.7 ps; registers: 5% at 771.3, 50% at 982.5, 95% at 996.4 ps

The repaired sweeper held six flops that synthesis left without a gate
of their own: the four flush flags ``remaining[s]``, each a single flop
with its own enable, and the two bits of the slot wait count, which have
no enable. They sat on the middle block's region clock, one gate level
early against every other top register. The branch step
(flow/hla_top/cts_groups.tcl) walks up from a register to the first
clock gate and pads behind it, so it took the region gate as these
flops' branch and put its delay cells on the region gate's output, ahead
of every group gate of the middle block. Setup after the tree's repair
read -694.3 ps (TNS -218.2 ns). Commit ``f39f71c`` puts the six flops
behind the sweeper's group gate; the early netlist then clocks all of
them from ``u_sweeper.group_clk``. The branch step still trusts the
RTL's rule that every top register stands behind two gates and does not
check it.

T38 was carried through the route stage to try the repair session's new
parasitics (flow/hla_top/grt_repair.tcl), then stopped at the start of
its detailed route. On T37 the session had stopped with RSZ-0074, a net
split by the repair whose old global route reached one of its pins. The
session now keeps the route's parasitics for the nets that the repair
leaves alone and estimates a changed net from its Steiner tree, as the
ECO does, and routes nothing until its second phase. On T38 it ran to
its end (14 minutes) and wrote its database:

================================  ============  ==========  ===========
Step (T38)                        Setup at SS   Hold at FF  Overflow
================================  ============  ==========  ===========
after the tree's repair           -694.3 ps     not read    n/a
end of the stage's own part       -441.5 ps     -62.8 ps    2,773
repair phase, fresh full route    -494.1 ps     -113.3 ps   3,011
route phase, repaired netlist     -409.0 ps     -203.4 ps   3,004
================================  ============  ==========  ===========

The overflow is the sum of every gcell's excess; CUGR's own totals were
1,653, 1,736 and 1,786. The hold figure of the route phase is the full
route's, against the stage's placement estimate, and the ECO stage
repairs hold on the routed top's extraction. All of it rests on T38's
late middle block.

T39: the six flops behind the group gate, to the detailed route
===============================================================

T39 built the top again from synthesis with the RTL and flow of commit
``f39f71c`` on S16's views. The tree put the registers within 41 ps of
each other at SS, but the feed step overshot slice 2 by 296 ps: it
measured the delay of one buffer ahead of the feed, put in the whole
count that it implied at once, and never took one out.

::

  Branches of core_clk after balance, slow: 771.0 to 847.6 ps; registers: 5% at 778.4, 50% at 806.2, 95% at 819.7 ps
  Slice u_slice3: 17 delay buffers, skew 5.6 ps between the corners
  Slice u_slice2: 36 delay buffers, skew 296.1 ps between the corners

================================  ============  ==========  ===========
Step (T39)                        Setup at SS   Hold at FF  Overflow
================================  ============  ==========  ===========
after the tree's repair           -218.2 ps     -64.1 ps    n/a
end of the stage's own part       -313.1 ps     -32.3 ps    3,454
repair phase, fresh full route    -303.1 ps     -146.7 ps   3,461
route phase, repaired netlist     -336.6 ps     -145.1 ps   3,600
routed, own extraction (ECO)      -421.6 ps     -106.0 ps   n/a
ECO repair, before its route      -237.0 ps     +5.0 ps     n/a
================================  ============  ==========  ===========

The overflow is the sum of every gcell's excess (CUGR's own 1,667, 1,694
and 1,762), 1,714 of it on M4 in the top's own area. The worst setup path
on the route runs from ``u_csr.cfg_bin_shift`` on ``reg_clk`` into the
distributor's queue entries, and on the routed top into
``u_distributor.req_data[8]``. The repair session's gain (-303.1 to
-234.2 ps at its end) was lost again in the full route of the repaired
netlist.

The detailed route (twelve threads, rounds 0 to 4) ran despite the
overflow, in 104 minutes with a peak of 30.4 GB:

=====  ==========
Round  Violations
=====  ==========
0      14,843
1      1,961
2      1,335
3      586
4      512
=====  ==========

The 512 left lie in the channel between slices 0 and 1 (x 140 to 180 um,
y 80 to 120 um), 370 of them against the slices' own obstructions, most
of them shorts (151 on M6, about 70 on each of M2 to M5). The ECO stage
then repaired the routed top on its own extraction: 507 buffers for 778
slew misses, setup from -421.6 to -237.0 ps at SS (653 endpoints, 569
left), 797 hold buffers, 3,063 cells new or changed and 13,092 nets to
route again. Its detailed route, on four threads, had reached 80% of its
first round with 18,655 violations after 67 minutes when the session
ended and stopped it, so T39 has no final database.

T39's sign-off run
==================

To read the revised top's sign-off figures while T41 ran, T39's route
database was copied to the ECO stage's output name by hand and the final
stage's commands were run on it (extraction, reports and GDS, 7
minutes), so this final database has no ECO and is not what ``make``
builds. The whole sign-off run (``signoff run signoff/hla_top.toml -j 5``)
took 65 minutes, 50 of them in the DRC deck, and ended ``SIGNOFF FAIL``
with 20 checks passed (``runs/T39_signoff.txt``):

=====================  ==========================================================
Check                  T39 (RTL ``f39f71c``, route without ECO)
=====================  ==========================================================
drc, goals             pass: the deck finds nothing beyond a stock block's, and
                       the outline goals are met, so both pending rows go
grid, ir, power        pass, IR drop 0.98%
equiv, gatesim, rtl    pass
structure              fail: a second lockup latch (``scan_lockup_1``)
crossings              fail: 1,029 crossings from ``rst_n`` in shift
slack                  setup -421.6 ps at SS (701 endpoints,
                       ``u_csr.cfg_sweep_interval[6]`` to
                       ``u_distributor.req_data[8]``), hold -106.0 ps at FF
clocks                 port skew 107.0 ps at SS, clock slew 61.6 ps at TT
electrical             801 pins over the slew limit at SS
routing, lvs           558 router violations and 10 shorts, all in the
                       channel between slices 0 and 1
levels                 open: the build held no sign-off run of the slice
=====================  ==========================================================

The two new failures come from the repairs. The leaf-ordered chains
cross between ``reg_clk`` and ``core_clk`` in two places on T39's
placement, and with ``scan_en`` timed in shift rather than held, the
reset synchronizers' test bypass hands ``rst_n`` to the capture paths.
The top's sign-off configuration now allows every ``scan_lockup_*``
latch and lists ``rst_n`` in shift as a test-mode crossing; run again on
T39 with only those two checks, both passed.

T40: the slice feeds in rounds
==============================

T40 built the tree again on T39's placement with the feeds padded in
rounds, in a form that was not committed; commit ``8616777`` holds the
committed form (rounds of half the count that the last round measured),
which T41 is the first run of. Every feed then stood within 9.5 ps of
the registers' mean (slice 2: 20 delay buffers, -9.5 ps), and hold on
the stage's own route improved. Setup did not:

================================  ============  ==========  ===========
Step (T40)                        Setup at SS   Hold at FF  Overflow
================================  ============  ==========  ===========
end of the stage's own part       -278.5 ps     -25.4 ps    3,368
repair phase, fresh full route    -293.0 ps     -90.1 ps    n/a
route phase, repaired netlist     -346.4 ps     -26.6 ps    3,383
================================  ============  ==========  ===========

CUGR's own total after the stage's route was 1,702. T40 was stopped
before its detailed route, so that T39's could have the memory.

What is open after T39 and T40
==============================

- The overflow (3,383 to 3,600) is higher than T28's 2,116 on the same
  outline. The detailed route still ends with 512 violations, all in the
  channel between slices 0 and 1, which no trial so far has cleared.
- The route session's repair does not survive its own full route
  (DR-33): the repaired netlist's new route reads 30 to 50 ps worse than
  the session's estimate.
- The ECO stage's detailed route of some 13,000 nets took over an hour in
  its first round on four threads; it now runs on the router's twelve.
