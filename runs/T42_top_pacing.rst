====================================================================
S18, S19, S20 and T42: the paced sweeper laid out from a clean build
====================================================================

These runs lay out the engine after the fifth RTL change, which paces
sweep and flush operations by the export merger's spare beats and arms
an operation only for a slice that owes no export (commits ``97c8315``
and ``a27165d``). The build folder was empty, so the slice was built
again from its committed files first, and the top from synthesis.

S18 to S20: the slice from a clean build folder
==============================================

``make slice-abstract`` at commit ``b56838e`` (the slice's files are
those of S16) rebuilt the slice in 2 h 33 min on six threads, eight for
the router, beside the bench, coverage and mutant runs of the RTL
change. The four views came out identical to the committed ones
(``cmp``). Stage times:

==========  ==========
Stage       Time (min)
==========  ==========
synth       1.5
floorplan   1.9
place       7.4
cts         4.9
grt         9.2
route       60.0
eco         63.8
eco_clock   0.7
final       2.5
abstract    1.2
==========  ==========

The slice's whole sign-off run (S18, ``runs/S18_signoff.txt``) judges
the slice with the engine's bench, so it read the paced top RTL of
``80d59d3``. It ended ``SIGNOFF FAIL`` with 27 checks passed. The
gate-level bench's ``test=sweep``, which runs at seed 2, failed on both
netlists with an export mismatch:

::

  ERROR 94958214 export: export mismatch
    seen     slice 0 slot {1,20} reason 1 ... age 0 ...
    expected slice 0 slot {1,20} reason 1 ... age 1 ...

The RTL failed the same run at most seeds, and passed at every seed
without the slice rule. The bench's model keeps 2,048 records per set to
place the sweeps that export nothing, and places them only once an
age-out shows the sweeper's pointer, four passes later at AGE_LIMIT 3.
Once the slice rule sent an evicting slice's sweeps later, the first
sweep of a busy set fell out of that history, and the model put each
sweep where the next one went. Commit ``76c3958`` keeps 8,192 records, four
passes at one record every two cycles:

=============================  =====================  ===========
Run                            2,048 records          8,192
=============================  =====================  ===========
``+test=sweep_evict``, 1-12     pass at seeds 3, 7     12 of 12
``+test=sweep``, seeds 1-6      pass at seeds 1, 3     6 of 6
=============================  =====================  ===========

S19, the whole run again with that bench, passed the gate-level bench
(24 of 25 items, the last one a pending row that no longer had a
failure). Its record check still read the slice's power at 24.302 mW
against the 26.464 mW that S15 recorded: the slice's netlist is S15's,
and the activity comes from the engine bench, whose sweeps the pacing
moved. The figure was recorded again with ``--only power --record``.

S20 is the slice's whole sign-off run once more, in the same build with
the bench of ``161489a`` and the power recorded after S19:
``SIGNOFF PASS``, 29 checks passed (``runs/S20_signoff.txt``). It is the
run that the top's check of its levels reads.

T42: the top from synthesis
===========================

T42 runs ``make top-final`` with the RTL and flow of ``177f600`` on the
views that S18 rebuilt. The tree stage took 102.7 minutes beside the
sign-off runs (T41: 53.0), 97 of them in the tree's own steps after the
build (``flow/hla_top/cts_post.tcl``). The feeds stand within 8.4 ps of
the registers' mean between the corners:

::

  Branches of core_clk after balance, slow: 798.2 to 884.1 ps; registers: 5% at 825.0, 50% at 843.7, 95% at 863.9 ps
  Slice u_slice3: 19 delay buffers in 6 rounds, 19.1 ps each, skew 4.7 ps between the corners
  Slice u_slice2: 22 delay buffers in 5 rounds, 19.1 ps each, skew -8.4 ps between the corners
  Slice u_slice1: 20 delay buffers in 5 rounds, 19.1 ps each, skew -3.3 ps between the corners
  Slice u_slice0: 17 delay buffers in 6 rounds, 19.1 ps each, skew 0.6 ps between the corners

==========================  ============  ===================
Step (T42)                  Setup at SS   Hold, worst corner
==========================  ============  ===================
placed, after its repair    -63.5 ps      -301.2 ps
after the tree's repair     -193.6 ps     -20.5 ps
==========================  ============  ===================

The placed die reads 51.6% utilization and the top's own area 46.6%.
After the tree's repair 562 endpoints miss setup, the worst at a clock
gate's enable (``_64581_/ENA``), and hold misses by 20.5 ps at
``u_export.ready_seen``. T41 read -261.4 ps at the same point.

Global route
============

The route stage took 42 minutes in its own part, 23 in its repair
phase, and its route phase was stopped by the end of a session after
four minutes. The phase was then run by itself with the stage's own
command (21 minutes), and the stage's key was written for it without
running the stage again: the key covers the stage's command, inputs and
settings, none of which had changed, so ``make`` takes the stage as done
just as if it had run whole.

==================================  ============  ==========  ==================
Step (T42)                          Setup at SS   Hold at FF  Overflow
==================================  ============  ==========  ==================
end of the stage's own part         -383.9 ps     -167.1 ps   4,010
repair phase, fresh full route      -466.5 ps     -140.0 ps   4,165
repair phase, end of its repair     -246.5 ps     not read    n/a
route phase, repaired netlist       -368.9 ps     -70.7 ps    4,383
==================================  ============  ==========  ==================

T41 read -379.0, -562.4, -291.7 and -543.5 ps at the same steps, with
overflow 2,122 to 2,263. T42's overflow is nearly twice T41's on the same
outline and flow. Of the 4,383, 2,913 lie in the top's own area (906 on
M3, 1,303 on M4) and 1,465 beside slices 0 and 1 (505 on M4 outside
slice 1, 309 on M6 in slice 1's band), against 1,950 and 313 on T41:

::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     906    1303     343     270      91     2913
  u_slice0 band              0      35      26      22       4      43      130
  u_slice0 outside           0      17     302      23      36      10      387
  u_slice1 band              0       0      23       3     309      34      369
  u_slice1 outside           0       0     505      27      31      16      579
  u_slice2 band              0       0       0       0       0       0        0
  u_slice2 outside           0       0       1       4       1       0        5
  total                                                                    4383

Slice 0's clock feed moved in the repair and route phases: at
the end of the stage's own part every feed stood within 28.5 ps of the
registers' mean at both corners, and after the route phase slice 0's
feed is 120.9 ps late at SS and 100.6 ps at FF (slices 1 to 3 within
31.4 ps). The feed's cells and their places are the same in both
databases (the stage's own part had taken two of its delay buffers out,
when it read 33.0 ps late), so its routed wires, whose last delay
buffers stand in the channel between slices 0 and 1 at x 150 um, are
what changed; the routes themselves were not read. The flow has no step
that pads the feeds again after the route stage's last full route.

The channel between slices 0 and 1
==================================

Two thirds of the route phase's overflow lie in one column: summed by
25 um of x from its gcell list (``5_1_grt_routed_overflow_cells.csv``),
x 125 to 175 um holds 2,961 of it (922 on M3, 1,107 on M4), and the
next largest column, x 275 to 300 um at slice 1's east edge, 448. That
column is the channel between slices 0 and 1, into which slice 0's pins
face. A count of the cells whose centres lie in it (x 150 to 165 um,
2,106 um2), taps and fill left out, read from the stages' databases:

==============================  =======  ============  ==============
Database (T42)                  Cells    Area (um2)    Hold buffers
==============================  =======  ============  ==============
placed (``3_place``)            1,913    389.2         0
after the tree (``4_cts``)      2,525    468.1         280 (5,725 in all)
after the route stage           3,484    566.3         1,223 (7,289 in all)
==============================  =======  ============  ==============

The route stage added 1,564 hold buffers, 943 of them in this channel.
Of the 1,223 hold buffers there, followed down their chains, 853 end at
the export's arrival registers (``u_export.g_slice[*].arrival``) and 121
at ``u_export.row_held``. Of the 4,159 nets whose guides reach x 146
to 166 um, 2,776 have every pin between x 150 and 165 um. The clocks that pass it moved
with each full route: slice 0's feed (above), and the export's register
files in the west strip, 58.2 ps after the mean at FF after the tree,
61.8 ps at the end of the stage's own part, and 117.1 ps after its route
phase (55.3 ps at SS). A later capture clock at the export lengthens the
hold that its arrival registers need, and so the number of hold buffers
that the stage puts beside them. These counts come from the databases;
whether the late clocks come from detoured clock routes was not read.

Detailed route
==============

The detailed route ran on twelve threads for 6 h 1 min (the stage 367.6
minutes), against T20's 21.3 minutes for its first round:

=====  ==========  ==========  ==========
Round  Minutes     T42         T41
=====  ==========  ==========  ==========
0      85.9        18,147      14,689
1      136.4       3,650       1,499
2      69.7        2,900       895
3      41.6        1,701       306
4      27.2        1,545       284
=====  ==========  ==========  ==========

Of the 1,545 left (979 shorts, 279 end-of-line keep-outs, 124 cut
spacings, 120 metal spacings), 1,533 lie at x 125 to 175 um by their
boxes' west edges in the route's report, the channel between slices 0
and 1.

The ECO stage's first session read the routed top's own extraction:

==========  ============  ===========  ================
Corner      Setup WNS     Hold WNS     Pins over slew
==========  ============  ===========  ================
SS          -544.7 ps     -170.4 ps    1,049
FF          -179.0 ps     -174.7 ps    898
==========  ============  ===========  ================

T41 read -686.8 ps at SS and -56.3 ps of hold at FF at the same point,
with 775 pins over slew. The ECO's repair had begun when this record
was written, and it was stopped there, since its repair and route
could not end before the session did, so T42 has no final
database yet. ``make top-final`` in T42's build starts again at the ECO
stage.

What is open after T42
======================

The ECO stage, the final database and the top's sign-off run.

``runs/top_routed_t42.png`` shows the routed top, drawn from the route
stage's database by ``flow/hla_top/images.tcl`` (run by hand with
``TOP_PICTURE_STAGE=5_route``) and scaled to 1,600 pixels wide with
64 colours by ImageMagick's ``convert``. Its congestion picture came out empty,
since a database read back holds no global route for the heat map, so
none is committed. ``make
top-final`` in T42's build goes on from the last stage that ended.
