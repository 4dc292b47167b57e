==============================================
T14: Top clock-gate branches and final views
==============================================

T14 rebuilt the top from synthesis on the routed slice's views (S11) and
changed its clock tree step. The stages are ``make top-place`` and ``make
top-cts``, then the global route.

Cause
=====

T12's record gave 348 hold buffers for the tree's repair, the count that
the repair's last message printed, while its progress table restarted its
buffer column several times. The database of T12 holds 10,948 hold
buffers (``hold*``, BUFx2), against 1,324 tree buffers, and
they are what overflowed the global route of T13. With the parasitics
estimated from placement, the top's overflow was 4,466 on the placed
database and 36,384 after the tree, 23,746 of it on M4 in the middle
block's east half (x = 380 to 440 um), where the cells' area in 20-um
bins rose from 77% to 97% of the free sites.

With the hold buffers taken out again, 4,242 endpoints had less than the
flow's 5 ps of hold slack at FF, 2,779 of them between the top's own
registers. The mean clock arrival of each gate's registers at FF spread
from 336 to 537 ps. The following table gives the registers by the mean
of their gate's branch:

==============================  =========  ========================
Branch mean at FF (ps)          Registers  Where
==============================  =========  ========================
320 to 360                      1,262      middle block
360 to 420                      7,884      middle block, channels
420 to 500                      986        mixed
500 to 540                      1,308      west strip
==============================  =========  ========================

The tree builder balances the registers behind each gate among
themselves but not the gates against each other, and the west strip is
reached over slices 0 and 1. Three gates also clock registers in two
regions (``_63543_``: 6 in the west strip and 256 in the middle block),
whose own trees then cross a slice; the worst hold path ran between two of
them, with capture 122 ps after launch at FF.

Fix
===

- Each clock gate whose registers lie in more than one stretch of core
  between slices gets a copy in each further stretch, with the same
  clock, enable and test enable, before the tree is built
  (``flow/hla_top/cts_clone.tcl``).
- After the tree, every gate's branch that is early against the 98th
  percentile of the registers' latency (mean of SS and FF) gets delay
  cells ahead of its gate, in three passes; ungated registers get them on
  their own leaf net (``flow/hla_top/cts_groups.tcl``).
- The SDC is read with the tree built only after the branches, SRAMs and
  slices have their final latency, since OpenSTA can't replace a port
  delay whose reference pin was chosen earlier.
- The slices' insertion delay is the routed slice's median port-register
  latency (364 ps at SS, 201 ps at FF), in place of 404 and 242 from the
  development views.

A trial of the branch balance alone on T12's database (hold buffers
removed, no gate copies) brought the branches to 680 to 705 ps (mean of
the corners), but at FF the registers still spread from 500 to 571 ps
(5th to 95th percentile), because the gates that span two regions kept
their own spread.

Placement on the routed slice's views
=====================================

Synthesis, floorplan and placement ran again, since the top reads the
slice's LEF and Liberty. The die came out at 735.80 x 129.60 um (aspect
5.68, 53.1% of the die in cells, SRAMs and slice content). The stock
timing-driven global placement diverged after its second timing round,
whose repair it kept: the overflow rose from 0.195 to 0.98 and stayed
there for over 8,000 iterations, and the run was stopped. With the repair
inside global placement only estimated (``GPL_KEEP_OVERFLOW = 0``) the
placement converged at iteration 3,487, but the buffers that the stage's
repair then put in had not been spread with the rest, and the reset tree
from ``u_core_reset`` came out as a chain of 28 buffers, 1.84 ns at SS. The
repair after placement reached::

  slow   setup WNS   -280.4 ps  TNS   -82265.6 ps  hold WNS     10.8 ps
  fast   setup WNS   -136.6 ps  TNS     -418.9 ps  hold WNS    -99.1 ps

against -1.6 ps in T11, with the worst path from slice 3's ``scan_out[0]``
to the port ``scan_out[8]``, an unbuffered net across the die (1,079 ps of
slew). The placement stage took 58.7 minutes.

Tree
====

Three clock gates had registers in two regions, and four copies took 45
registers. The branch balance then gave, as the mean of SS and FF:

==========  ===============  =============  ==============
Pass        Branches (ps)    Target (ps)    Delay cells
==========  ===============  =============  ==============
1           381.0 to 588.5   540.0          760
2           494.5 to 574.9   575.2          385
3           563.1 to 597.1   594.5          142
after       586.5 to 606.3                  1,287 in all
==========  ===============  =============  ==============

The registers then lay between 586.1 and 605.2 ps (5th to 95th
percentile). The register tree needed no delay at its root, the slices
took 8, 12, 15 and 11 delay buffers ahead of their feeds (slices 0 to 3,
within 7.1 ps between the corners), the SRAMs came within 5.6 to 17.2 ps
of the mean as estimated, and ``reg_clk`` took 23 buffers at its root.

Timing after the tree
=====================

The repair after the tree started at -319.4 ps of setup on 2,882
endpoints (``scan_out[8]``, the unbuffered net of placement) and ended at
-319.4 ps with 333 endpoints left (TNS -34,286.8 ps). Hold then started
with 9,897 endpoints under the flow's 5 ps margin (worst -115.3 ps, TNS
-119,881.5 ps, ``u_latency.hop_depths[72]/SI``), against 6,202 in T12.
The branches were balanced on the mean of the two corners, but the delay
cells that pad the middle block's branches are about 1.5 times slower at
SS than at FF, while the west strip's branches are mostly wire, whose
delay the corners share. At FF the padded branches therefore arrive
early: the trial on T12's database had the registers at 500 to 571 ps at
FF (5th to 95th percentile) and 815 to 887 ps at SS, with 27 ps between
the same percentiles on the mean of the corners.

The hold repair put in 10,698 buffers (+0.9% area), reached -85.8 ps
(TNS -20,295.2 ps) and then stopped the stage::

  final |  1 | 10698 | 0 | +0.9% | -85.768 | -20295.150 | u_latency.hop_depths[72]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 10698 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The stage took 1 hour 44 minutes and wrote no database, so no global
route followed.

Result
======

The following table compares T12 with this run:

===============================  ==================  ==================
Figure                           T12                 T14
===============================  ==================  ==================
Slice views                      development         routed slice (S11)
Setup after placement (SS)       -1.6 ps (T11)       -280.4 ps
Gates over two regions           3 (not copied)      3, 4 copies
Branch spread, mean of corners   not measured        586.5 to 606.3 ps
Delay cells ahead of branches    0                   1,287
Setup after the tree's repair    -143.1 ps           -319.4 ps
Hold endpoints before repair     6,202               9,897
Hold buffers                     10,948              10,698, then RSZ-0060
Stage result                     database            stopped
===============================  ==================  ==================

Failed or unchecked
===================

- The top has no clock tree database on the routed slice's views, and no
  global route, detailed route, GDS or sign-off run.
- Balancing the branches on the mean of the corners leaves them apart at
  FF. A scratch trial on T12's database (hold buffers removed, no gate
  copies, slices and SRAMs not balanced again) padded the branches on
  their FF latency instead: 1,779 delay cells brought the registers to
  550 to 572 ps at FF (5th to 95th percentile), but spread them from 806
  to 974 ps at SS, and 6,986 register-to-register endpoints still missed
  hold at one corner or the other (worst -229.0 ps). Padding with cells
  cannot match a branch that is mostly wire at both corners. The next
  tree needs less padding, for instance a west strip trunk over slices 0
  and 1 whose delay is mostly in repeaters.
- Placement lost 279 ps of setup against T11 when its repair was taken
  out of global placement; the unbuffered scan output of slice 3 and the
  reset tree were not repaired.
- The per-corner spread of this run's registers was not written, since
  the stage stopped before its clock report.
