======================================
S11: Slice final stage and sign-off
======================================

S11 took the routed slice of S10 (detailed route capped at rounds 0 to 10,
1,356 violations) through the final stage, the abstract and the timing
views, and ran ``signoff run signoff/hla_slice.toml`` on it in every mode
and corner. The stages are ``make slice-final`` and ``make
slice-abstract``; the sign-off run used 8 threads.

Repair on the routed database
=============================

The final stage was first run with a timing repair on the extracted routed
layout ahead of the final report. The repair itself worked: setup went
from -35.4 ps to +0.4 ps (8 cells resized, 7 of them to another threshold
voltage) and hold from -16.3 ps to -12.1 ps (209 buffers, one scan input
left). The incremental route of the changed nets did not::

  Try 1  nets of changed cells and of every cell within 2 um    10,362 nets
         round 0: 205,030 violations at 80% of the slice
  Try 2  nets of changed cells only                                438 nets
         round 0: 390,621 violations at 30% of the slice

In both tries the global router wrote guides for every net (216,758, as
many as the full route's 213,603). A third try in a scratch session
removed the guides of every untouched net (212,194), so that the router
read 4,564 guides and assigned tracks to about 3,700 wires only, yet it
still reported 387,155 violations 30% into round 0, against 1,356 left by
the route. The violations therefore come from the wires that the database
kept, as the router reads them back, and not from nets routed twice; the
cause was not found. All three tries were stopped. The final stage now
takes the routed slice as it is, and the timing misses below stand.

Final stage and views
=====================

The final stage took 4.0 minutes and the abstract stage 1.3 minutes. The
views were written one corner a session from the extracted slice, from an
SDC without a driving cell, and are committed under ``views/``. The port
registers' clock latency on the routed slice gives the top its insertion
figures, which replace those read from the development views:

==========  =================  ===================  ==================
Corner      Port registers     Median latency (ps)  Range (ps)
==========  =================  ===================  ==================
SS          1,266              363.6                336.2 to 416.8
FF          1,266              200.6                177.2 to 232.5
==========  =================  ===================  ==================

Sign-off
========

The whole run ended ``SIGNOFF FAIL`` with 8 checks passed. The following
table gives the main figures of the run:

=============================  ======================  ====================
Figure                         Result                  Bar
=============================  ======================  ====================
Setup slack, func SS           -35.4 ps, 6 endpoints   at least 0
Hold slack, func FF            -8.5 ps, 52 endpoints   at least 0
Setup slack, shift SS          +3,015.7 ps             at least 0
Clock slew                     46.9 ps                 at most 60 ps
Port skew                      44.4 ps                 5% of the period
Clock latency, SS              380.3 ps                none
IR drop                        3.45 mV (0.49%)         see limits
Utilization                    55.4%                   see limits
Router violations              1,278                   0
Shorts (lvs)                   83                      0
Deck violations (drc)          37                      0
Slew over 320 ps, SS           503 pins, worst 520 ps  0
Mutants                        24 of 30 (80%)          85%
=============================  ======================  ====================

Checks that passed or passed where the earlier list held them open:
``design``, ``bench``, ``coverage``, ``exceptions``, ``constrained``,
``sdc``, ``size``, ``lock``, and ``gatesim``, ``equiv``, ``rtl``,
``crossings``, ``placement``, ``macros``, ``grid``, ``antenna``,
``power``, ``ir``, ``corners``, ``parasitics`` and ``clocks``, whose rows
the run reported as having nothing left to fail. ``structure`` failed only
on ``test_mode``, which has no load in the slice; it is now listed under
``[[allow]]`` with its reason, and ``rebuilt`` failed because no view was
listed, which the committed views now are. Neither change has been run
yet.

The worst setup path runs from ``u_return_buffer.head_index[0]`` to
``u_return_buffer.rsp_ret_data[167]``. The worst hold miss is the port
``req_data[60]`` into ``u_request.edge_data[60]``. The slew misses, the
shorts and the deck markers lie where cells pile against the band over the
last bank and against the east edge of the first row region, as in S10::

  fail rules/Cut_Short/V5: 7 ... net2030 and net2590 at 96.684 86.288 um
  fail rule/M4.S.1: 8 of 'Min. vertical spacing between M4 : 24nm'
       at (99.66, 88.54) in hla_slice ...
  fail slew/func/SS: 503 pins over; worst g_bank[3].u_bank/_1210_/D
       0.5201 ns (at most 0.32)

The project's scan shift check (``make scan-shift``) ran on sign-off's
final netlist of the slice and shifted two loads through all eight chains
at their reported lengths (509 and 510 flops)::

  PASS: all 8 chains of hla_slice shift two loads with the reported lengths

Failed or unchecked
===================

- The slice is not signed off. Routing, DRC, LVS shorts, slew and the
  timing misses all come from the capped route in the two piles, which
  needs a floorplan change and a new route (about 3.7 hours on 14
  threads).
- Six mutants survived in the whole run (24 of 30). The bench then gained
  two checks (a second flow that saturates bins 4 to 7, and a BIST run
  that must end within one March C- pass), and a mutant run of the slice
  afterwards caught 26 of 30 and 20 of 20 in control. The four left are
  the request unit's reset copy stuck at 1 (two) and the root gate's
  enable and test enable held open (power only).
- No repair on the routed database: the detailed router, started on the
  routed slice, reports hundreds of thousands of violations against the
  kept wires, with or without guides for the untouched nets.
- The committed views and the ``[[allow]]`` entry were added after the
  run.

Placement study for the piles
=============================

A study on the placement of S10, judged at placement and global route
only, found the cause of both piles in the density target. The row
regions hold 36% (``rows_1``) and 41% (``rows_0``) of their area in cells,
while the target is 0.62, so the global placer packs each region against
one wall and stops with its 10% overflow on that wall. Legalization then
drops 180 cells from the band's holder cells onto its east edge, and the
repair, tree and hold buffers land in the same place. The following table
compares the base with a target of 0.45, cell area in 2-um bins:

=============================  ====================  ====================
Figure                         Base                  Density 0.45
=============================  ====================  ====================
Band's east column, placement  82% mean, 94% max     67% mean, 88% max
rows_0 edge, placement         78% mean, 87% max     64% mean, 83% max
Bins over 80%, global route    250                   55
Global route overflow          0 (15 rounds)         0 (10 rounds)
Setup / hold after repair      +1.9 / -6.3 ps        +6.3 / +5.0 ps
Cell area                      2,980.8 um2           3,027.7 um2
=============================  ====================  ====================

At 0.45 the timing-driven placement stopped with RSZ-2008 while buffering
``scan_en`` (4,106 loads), as S08 had at 0.50, and the trial held that net
untouched until global placement ended. A detailed route of the trial's
global route, on 8 threads, converged far faster than the base's:

=========  ===========  ==============
Round      Base (S10)   Density 0.45
=========  ===========  ==============
0          15,570       11,589
1          4,937        2,335
2          4,496        1,935
3          2,577        361
4          2,059        203
5          1,876        195
6          1,743        140
7          1,675        126
8          1,590        125
9          1,556        101
10         1,356        68
=========  ===========  ==============

The trial's route took 1 hour 59 minutes on 8 threads, against 3 hours
43 minutes on 14 for the base.

The flow takes the study's placement from commit ``92a4c25`` on (density
0.45, ``scan_en`` held until global placement ends). The figures of this
record and the committed views come from the earlier floorplan; the slice
must be routed from the committed flow, its views written again and its
sign-off run again.

.. image:: slice_routed_s11.png
