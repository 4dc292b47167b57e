============================================
T13: Top global route with the clock tree
============================================

T13 routed the top of T12 (clock tree built, development slice views)
globally with CUGR, since FastRoute had halved M6 over the slices and was
stopped in T12. The stage is ``make top-route-grt``.

Result
======

CUGR ended in 53 seconds with far more overflow than the trial of the
same placement without a tree (T11, 5,121)::

  Nets: 55,676, clock nets 2,047
  Stage 3: Maze routing on sparsified graph.  Nets with overflow: 22,128.
  Total wire overflow:   25,635
  Min resource:          -14.39
  Bottleneck:            (3, 739, 193)

The stage then stopped in the flow's own parasitic estimate after the
route, on a net that CUGR had left open under congestion::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_export.g_slice\[3\].list_count\[0\]$_SDFF_PN0_/QN' and net '_05269_':
  found route to 2 pins, expected 3

So no database, overflow map or timing exists for this route.

What is known
=============

The tree adds about 2,000 clock nets, and its feeds to the slices and
SRAMs cross the slices, where only M6 runs east and west. The relocation
of T12 moved 1,834 tree buffers (16,314 um), and the tree's repair added
348 hold buffers (its last message; the database holds 10,948, T14). Which of these
takes the corridor's tracks was not measured. The top's own logic is
about twice its estimate (39,152 cells against 17,000), which already
gave the trial 4,613 of its overflow in the top's own area.

Not done
========

No detailed route, GDS or ``signoff`` run of the top exists. The next
run needs the overflow by region (``flow/hla_top/congestion.tcl`` writes
it on a finished stage), which needs the stage to end; the estimate after
the route must then be skipped or made on placement parasitics while the
route overflows.
