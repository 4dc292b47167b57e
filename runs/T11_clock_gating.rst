=================================================
T11: Flops with a reset and an enable are gated
=================================================

On the synthesized netlists the idle and quarter-load power ratios failed
(20.2% and 43.4% of full load against 15% and 40%). Per-instance power of
the three workload runs showed about 1 mW of the top's flops burning the
same power at every load: 935 flops on ``core_clk`` had no clock gate,
549 of them in the event counters. Yosys ``clockgate`` gates only flops
whose enable is the only condition, so the 584 flops that have a
synchronous reset beside their enable ran free, and some counters were
written every cycle with no enable at all.

Changes
=======

- Synthesis maps each flop with a synchronous reset and an enable to a
  plain enable flop, with the reset moved into D and the enable, and
  merges the enable nets before ``clockgate`` (the map is
  ``flow/common/reset_enable_map.v``). The mapping is exact: Yosys
  ``equiv_induct`` proved the mapped and unmapped counters and sweeper
  equal in a scratch run.
- Groups of two and three flops get a gate (``CLOCKGATE_MIN_FLOPS`` 4 to
  2). A two-flop group saves about 2.6 uW at idle against 0.4 uW for its
  gate.
- RTL: the export queue's indices and counts, the distributor's credits
  and trails, the sweeper's flush count and the counters' held amounts
  load only when they change.

Both levels take the synthesis change; the slice was built again for its
route (S09).

Results
=======

The power ratios come from ``make power-ratios`` on the two synthesized
netlists (no clock trees, no parasitics, typical corner), with the
sweeper at 1,024 cycles::

  workload total 69.339 mW, 32 SRAMs 61.796 mW, standard cells 7.543 mW
  quarter  total 59.784 mW, 32 SRAMs 57.015 mW, standard cells 2.769 mW
  idle     total 39.712 mW, 32 SRAMs 38.861 mW, standard cells 0.851 mW
  idle     11.3% of full load, limit 15%, pass
  quarter  36.7% of full load, limit 40%, pass

The top was placed again on the same development copy of the slice views
as T08 to T10::

  slow   setup WNS     -1.6 ps  TNS       -1.6 ps  hold WNS     10.7 ps
  fast   setup WNS    242.1 ps  TNS        0.0 ps  hold WNS    -89.6 ps
  Startpoint: u_counters.amount_held[6]$_SDFFE_PN0P_ (core_clk)
  Endpoint:   _63541_/ENA (ICGx1_ASAP7_75t_R), clock gating check

==========================  ===============  ===============
Figure                      T10              T11
==========================  ===============  ===============
Top clock gates             90               167
Slice clock gates           22               30
Idle power ratio            20.2% (a)        11.3%
Quarter-load power ratio    43.4% (a)        36.7%
Setup WNS, slow (ps)        -4.1             -1.6
Setup TNS, slow (ps)        -15.7            -1.6
Top cells                   41,794           40,780
Die (um)                    718.31 x 129.60  717.93 x 129.60
==========================  ===============  ===============

(a) Measured on the netlists of the previous session; the RTL of T10
changed only the export queue's read count.

The bench passes (17 of 17 items), the mutant check passes with the same
four survivors, and coverage passes. ``make mbist-gates`` on the same two
synthesized netlists passes (the memory BIST through the TAP, in traffic,
with aborts and with ``trst_n`` during a run).

Open
====

- The ratios are estimates on netlists without clock trees. The top's
  clock tree will add an always-on trunk; a rough estimate puts it at
  several points of the idle ratio.
- The bench's random ``ing_tdata`` between beats adds about 0.7 points
  at idle, which a quieter source in the power runs would remove.
- The configuration and counter-enable paths read -307.7 ps on the
  trial route's wires (below).

Trial route
===========

The trial route (CUGR) of this placement, without repair::

  slow   setup WNS   -307.7 ps  TNS    -8291.5 ps  hold WNS     11.3 ps
  fast   setup WNS     67.4 ps  TNS        0.0 ps  hold WNS    -89.5 ps
  Startpoint: u_counters.amount_held[11]$_SDFFE_PN0P_ (core_clk)
  Endpoint:   _63541_ (clock gating check)

  slice          nets   tracks  use_%
  u_slice0        337     1120   30.1
  u_slice1        671     1120   59.9
  u_slice2        335     1120   29.9
  u_slice3          0     1120    0.0

Overflow is 5,121 (4,613 in the top's own area), against 5,773 in T10,
and the setup TNS on the trial wires fell from -73,359 ps to -8,292 ps.
