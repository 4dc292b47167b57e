==============================================
T15: Top placement and tree on the slice views
==============================================

T15 rebuilt the top from synthesis on the routed slice's views of S11
(a copy of S11's results, since the slice was being routed again for
S12), with the fixes below in placement, the tree step and the global
route. The stages are ``make top-place``, ``make top-cts`` and ``make
top-route-grt`` with ``TOP_SLICE_RESULTS`` naming that copy. Each stage
used 6 threads.

Placement
=========

Cause
-----

T14's placement ended at -280.4 ps. Its worst paths, read on its
database:

- ``u_slice3/scan_out[0]`` to the port ``scan_out[8]``: the stage's
  clocks are ideal, but a slice's timing view counts the slice's own
  insertion delay (about 364 ps at SS) into every arc from its clock pin,
  so every path out of a slice read that much late. The net itself had
  no buffer: the chain stitch connects the port straight to the chain's
  last net, and the slice's view gives its pins no slew limit, so nothing
  asked for repair (1,079 ps of slew at the port).
- ``tdo``: its port buffer stood by the TAP, over 400 um from its pin
  (990 ps of slew at the port).
- The reset from ``u_core_reset`` to ``u_sweeper.pending``: -203 ps.

Fix
---

- Until the tree is built, the flow's SDC gives the slices' clock pins
  an ideal latency of minus the slow corner's insertion
  (``constraints/hla_top.sdc``, flow mode only), as the tree will feed
  them that much early. The tree step takes it off again.
- After the stitch, every output port that switches gets a buffer at its
  pin unless one already stands within 20 um
  (``flow/hla_top/place_resize_pre.tcl``): 18 added (scan outputs and
  ``tdo``), 297 kept. On a scratch copy of T14's global placement the
  ports' slew fell to 44 ps and ``scan_out[8]`` met with +186 ps.

Result
------

::

  slow   setup WNS    -69.1 ps  TNS    -3224.2 ps
  fast   setup WNS    -32.2 ps  TNS      -60.3 ps

The worst paths are the reset to ``u_sweeper.pending`` (-69.1 ps), the
configuration to slice 3 (``cfg_age_limit``, -55.3 ps) and counters
(-34 ps). Hold is not read before the tree. The stage took 59.4 minutes.

A study in a scratch variant (``place2``) placed the same floorplan with
the repair inside global placement kept, as the stock flow does (T14
had taken it out). Global placement diverged near its end and went back
to its snapshot at overflow 0.213 by itself, and placement ended at
-18.1 ps (TNS -51.3 ps), with an average legalizing move of 1.5 um
against 2.4 um. The flow takes that setting from this run on; T15 itself
was placed without it.

Tree
====

Two scratch trials on T14's placement compared the branch balance
before the change below (T14's, on the mean of SS and FF, targets taken
again each pass) with per-corner targets:

==========================  ================  ================  ==============
Trial                       SS 5% to 95%      FF 5% to 95%      Hold endpoints
==========================  ================  ================  ==============
T14's balance               769.9 to 816.7    460.7 to 503.2    8,932
Per corner, targets again   745.2 to 785.7    445.9 to 489.1    8,806
==========================  ================  ================  ==============

(Hold endpoints under 0 ps at either corner, before any hold repair.)
Before any padding the west strip sat 100 ps early at SS and level at FF
against the middle block, whose tree is deeper in cells. Retaking the
targets each pass let them creep up with the padding's overshoot (by
30 ps at SS and 48 ps at FF in three passes), and the whole tree with
them. The tree step now:

- brings each branch nearest to the 98th percentile at both corners at
  once, with a delay cell's delay at each corner from the library
  (27 ps at SS, 16 ps at FF), against targets taken once
  (``flow/hla_top/cts_groups.tcl``);
- pads the slices' feeds by measuring one buffer and putting in the
  rest at once;
- lets the hold repair use the platform's delay cells (``HB*xp67``),
  which the flow's list of barred cells keeps out elsewhere;
- keeps the database when the hold repair stops early.

T15's tree:

=====================================  ==================================
Figure                                 T15
=====================================  ==================================
Branches, SS (5% to 95% of registers)  622.4 to 670.4 ps (median 654.0)
Branches, FF (5% to 95% of registers)  367.8 to 409.7 ps (median 382.6)
Delay cells ahead of branches          797 (T14: 1,287)
Slice feed delay buffers               4, 8, 10, 6 (slices 0 to 3)
reg_clk root delay                     20 buffers
Setup after repair (SS)                -116.3 ps, 113 endpoints
Hold endpoints before repair           9,114
Hold buffers                           9,160 (9,157 HB4xp67, 3 BUFx2)
Hold after repair                      -76.8 ps, TNS -144.0 ps
Stage time                             64.6 minutes (T14: stopped at 1 h 44)
=====================================  ==================================

The hold repair took 7 minutes. Its last message reads "Inserted 67 hold
buffers", the last pass's count; the figure above is counted in the
database (cells named ``hold*``). The worst setup path after the repair
is ``scan_out[8]``: the func budget of the scan outputs claimed 566 ps
outside the top, for a port that carries no data outside shift. From
this run on, the scan outputs claim no outside time in func and mbist
(``constraints/hla_top.sdc``).

At the tree the slices' port registers sat -4.1, +21.6, +12.1 and -8.3 ps
from the registers' mean at SS (slices 0 to 3), and the export queue's
register files 42.6 to 61.3 ps late at FF.

Global route
============

CUGR's route of the tree's database left 5,110 of wire overflow (T13,
with 10,948 BUFx2 hold buffers: 25,635). A scratch map of the same
route (usage over capacity summed over its gcells on M2 to M7: 7,177)
puts nearly all of it in three places:

=============================================  ========  ====================
Where                                          Overflow  Layers
=============================================  ========  ====================
Channel between slices 0 and 1 (x 160-180 um)  2,003     M3 to M7, M6 665
West edge of the middle block (x 300-340 um)   2,219     M4 1,280, M6 846
Middle block over the key store (x 360-460)    2,529     M4 1,881, M6 635
=============================================  ========  ====================

More than half of it (4,186) lies between y = 80 and 100 um, the rows just above
the key store's SRAMs, where every net to the west strip and the slices
turns into the M6 band. The flow's own overflow report read 0 after
the stage's global route, because the gcell usage that it reads was not
filled by that route; the stage therefore ran its setup repair and
incremental route as on a route without overflow. That check is wrong for
this router and is open.

The first run of the stage also cut the tree builder's delay chains back
to the routed mean (the shared step of the slice). At the top that moved
the registers' mean at SS from 698.5 ps to 614.6 ps while the slices'
feeds stayed as padded, so the slices' port registers came 73 to 126 ps
late, and setup read -331.9 ps. The top's step no longer cuts, and the
stage was run again on the same tree:

::

  slow   setup WNS   -104.1 ps  TNS   -16944.2 ps  hold WNS   -149.5 ps  TNS   -15376.1 ps
  fast   setup WNS    181.8 ps  TNS        0.0 ps  hold WNS   -110.3 ps  TNS   -12109.1 ps

The worst setup paths end at clock-gate enables (``_63470_``,
``_63542_``), whose gates are clocked a branch earlier than their
registers. The slices' port registers sat +17.1, +1.5, -22.8 and
-42.8 ps from the registers' mean at SS and +25.4, -5.0, -39.6 and
-40.6 ps at FF (slices 0 to 3): slices 2 and 3 are outside the 30 ps of
the review's budget. The stage took 30.1 minutes.

Detailed route
==============

The stage's route of rounds 0 to 3 on 7 threads, beside the slice's
sign-off run, stood at 60% of round 0 with 8,482 violations after 50
minutes, and was stopped. A further run of ``make top-final`` then
started again from synthesis, since the flow's inputs of the earlier
stages (the SDC's scan outputs, the placement and tree settings) had
moved on for the next run while T15 was under way; it was stopped in
synthesis. The route and final stage of T15 were therefore run as the
stage's own ORFS command, on the same database and with the same
variables, without the stage keys: rounds 0 and 1
(``DETAILED_ROUTE_END_ITERATION = 1``) on 10 threads. Round 0 ended
after 50 minutes with 18,946 violations and round 1, after 1 hour 20
minutes more, with 3,567. The final stage then extracted the top,
reported and wrote the GDS with S11's slice merged (6_final.gds,
117 MB); the flow's own final report reads setup -255.4 ps (TNS
-62,766.2 ps) on its extraction, and a design area of 87,820 um2. The
top's first sign-off run, with a copy of the configuration that names
S11's slice files (on which T15 was built; the committed configuration
names the slice of S12, whose pins stand elsewhere), was started as this
was written and has no result in this record.

.. image:: top_routed.png

The routed top (``runs/top_routed.png``, drawn by
``flow/common/picture.tcl`` from the final database, the slices shown as
their abstracts): the nets to the west strip and the slices run on M6
across slices 0 to 2, and the middle block and the channel between
slices 0 and 1 are the densest parts.

Overflow check
==============

In a scratch session on T15's tree database the overflow report read
6,756 right after CUGR's route and 0 after the incremental route pair
that the stock global route step runs after it (its power recovery),
and a second full route in the same session stopped with GRT-0076. The
top's global route hook now wraps the route command and writes the
report right after the first full route (``flow/hla_top/grt_pre.tcl``),
and the stage's post step reads that figure and stops if it is missing;
in the same scratch check the wrapped route kept 6,756 through the
incremental pair. No stage has run with it yet.

Sign-off run (first results)
============================

The first checks of the top's sign-off run failed on T15's final
netlist: Yosys stopped reading it (``ir``: "Cannot add cell
`\branch_delay...`"), because ``insert_buffer``, given one name for a
buffer and its net, numbered both and gave buffer ``branch_delay24841``
the name of the net that drives it, which a Verilog netlist cannot hold.
Every check that reads the final netlist is hit. The tree step now names
the nets apart (commit ``8c5337c``); T15's database keeps the clash.

The run's results when this was written (``--only`` every check but
``drc``, which ran in a run of its own, 8 and 4 threads; neither had
ended)::

  PASS   lock, rebuilt, placement, size, design, grid, corners, coverage,
         bench, macros
  ERROR  rtl, structure, crossings, equiv, power, ir, gatesim (the netlist)
  FAIL   parasitics  830 of 57,287 loaded nets without parasitics
                     (branch_delay24841 and others)
  FAIL   electrical  1,459 pins over the slew limit at SS, worst 1.331 ns
                     at _63543__region0/SE (a copied clock gate's test
                     enable); 15 over the capacitance limit
  FAIL   slack       func SS setup -344.1 ps (scan_in[0] to
                     u_csr.csr_bvalid/SI, 1,327 endpoints), hold
                     -109.8 ps (197); TT setup -291.7 ps (8), hold
                     -116.0 ps (223)
  FAIL   lvs         108 shorts (the router's leftovers)
