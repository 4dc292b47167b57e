=========================================================
S16, T38 and T39: the repaired sweeper and TAP laid out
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
