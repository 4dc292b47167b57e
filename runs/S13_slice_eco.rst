===========================================
S13: Slice rebuilt, with a routed-slice ECO
===========================================

S13 rebuilt the slice from synthesis on a machine whose build folder
was empty, with the committed flow of commit ``fabc42f``: S12's flow
with the detailed router stopping after round 15 (rounds 0 to 15)
instead of 29. It then added an ECO stage between the route and
the final stage (``flow/hla_slice/eco.tcl``, ``make slice-eco``). The
stages are ``make slice-abstract``; the route on 8 threads, the other
stages on 6, beside the top's T16 and T17.

Route
=====

==========  =======  ====================================================
Stage       Minutes  Result
==========  =======  ====================================================
synth       0.9
floorplan   1.2
place       3.9      as in S12
cts         2.5
grt         4.3      as in S12: after the repair setup +6.3 ps, hold
                     +5.0 ps (flow's figures)
route       83.6     23 router violations after round 15
final       2.5      GDS, extraction (S13 before the ECO)
abstract    1.1      LEF equal to the committed one (S12's), views
==========  =======  ====================================================

The router's count after each round matched S12's, where it was read
(round 0: 11,589; round 7: 126; round 15: 23). Stopping after round 15
saved about 2 hours 30 minutes against S12's 233.3 minutes for the same
count.

ECO
===

The stage reads the routed slice, extracts it with the flow's rules
(one extraction, read for each corner), and on that:

1. port registers clocked more than 15 ps before the port registers'
   mean at SS get BUFx4 clock buffers before their clock pin, one at a
   time, until they are within the band;
2. ``repair_design`` with a fifth of slew and capacitance in hand;
3. ``repair_timing -setup`` with 10 ps of margin and ``-hold`` with 8 ps;
4. the new and changed cells are legalized with every other cell locked;
5. nets are routed again, fillers put back, supplies joined, and the
   result written as ``6_1_fill.odb``, from which the final stage
   extracts, reports and writes the GDS.

On S13's routed slice the flow's extraction read, before the ECO, setup
-10.2 ps (TNS -27.0 ps), hold -1.7 ps and 231 pins over the slew limit
(S12's sign-off run: -10.2 ps, -2.9 ps, 214). The edits: 17 clock buffers
before 8 port registers (the six BIST status registers 2 or 3 each, from
up to about 40 ps early to within 7 ps of the mean of 376.6 ps), 16 nets
given buffers for slew, 5 cells swapped to a faster threshold for setup,
and 257 hold buffers: 315 cells new or changed, 615 nets whose pins
changed or moved.

Routing the changed nets only
-----------------------------

The first run took the wires off those 615 nets, routed globally in the
incremental mode and ran the detailed router on the whole slice. Its
first round counted 362,851 violations at 30% of the round, 580,652 at
60% and 815,937 at 90%, as S11's attempt had, and was stopped. A second
run that took every net's wires off stopped in the incremental global
route (GRT-0232, congestion), which has no rounds to spread it.

Routing every net again
-----------------------

The stage now (``SLICE_ECO_ROUTE_ALL = 1``) takes the wires off every
signal net, routes globally with the route stage's settings and routes
in detail from that, as the route stages do, with up to 16 rounds.
The first run of that stage (16 rounds, 6 threads, beside the top's
router): the router's count fell from 11,704 after round 0 to 248 after
round 5 and 142 after round 15 (the route stage's own route: 23). The
flow's extraction then read setup -1.6 ps (TNS -2.9 ps), hold -7.5 ps and
7 pins over the slew limit.

Its whole sign-off run (``signoff run signoff/hla_slice.toml -j 6``, 15
minutes) ended ``SIGNOFF FAIL`` with 21 checks passed:

========================  ===============================  =================================
Check                     S12                              S13, first ECO run
========================  ===============================  =================================
clocks                    port skew 88.3 ps, one clock     passes (the pending row, now
                          pin at 60.067 ps                 stale, failed it)
slack                     setup -10.2 ps (4), hold         setup -1.6 ps at SS (2), hold
                          -2.9 ps (10)                     -7.5 ps at FF (6, the BIST status
                                                           registers' scan inputs)
electrical                214 pins over at SS              7 pins over at FF (worst 324.9 ps)
routing                   23                               about 12,700 (9,757 minimum area,
                                                           2,693 corner spacing, ...)
drc (deck)                passes                           fails: V1.M2.EN.2 6,395, M3.S.6
                                                           635, M2.S.6 147, V1.S.3 5
lvs                       3 shorts                         19 shorts, 4 wires missing from
                                                           the GDS
========================  ===============================  =================================

Sign-off's note named the cause: "no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it". The stage had
extracted the repaired slice for its figures before writing
``6_1_fill.odb``, so the router's minimum-area patches were lost. It now
writes the database first (commit ``988e7cf``), and ran again from the
same routed slice. Its hold misses come from the clock buffers of the
BIST status registers: the registers clock later, and the hold repair,
made before the new route, left 7.5 ps on the paths into their scan
inputs.

The top's T17 merged this run's GDS, and its flat timing, figures and
scan shift used this run's netlist.

The scan shift (``make scan-shift``, Icarus) on the final netlist of the
second ECO run passes through all 8 chains (509 and 510 flops), with
the ECO's hold buffers on the scan paths.

Second ECO run and sign-off
===========================

The stage, run again with the database written before the extraction,
repeated the first run on the same thread count: the same edits, the
router's count 11,704 after round 0 and 142 after round 15, the same
flow figures (setup -1.6 ps, hold -7.5 ps, 7 slew pins), and views equal
to the first run's. Its whole sign-off run (8 threads, 12 minutes) ended
``SIGNOFF FAIL`` with 23 checks passed:

=============  ==================================================
Check          S13 after the ECO
=============  ==================================================
drc (deck)     passes (first run: 4 rules)
clocks         every item passes; the check failed only on the
               stale pending row, removed since (S12: port skew
               88.3 ps, clock-pin slew 60.067 ps)
ir, power      pass
slack          setup -1.6 ps at SS (2 endpoints,
               u_return_buffer.rsp_ret_data); hold -7.5 ps at FF (6)
               and -1.8 ps at TT (1), the BIST status registers' scan
               inputs
electrical     7 pins over the slew limit at FF (worst 324.9 ps at
               place1914/A)
routing        142 (52 end-of-line keep-out, 51 shorts, 15 metal
               spacing, 12 end-of-line spacing, ...), in one pile at
               x 95 to 98 um, y 85 to 88 um and a few elsewhere
lvs            19 shorts at those leftovers
=============  ==================================================

Against S12 the ECO cleared the port skew, the clock-pin slew, the 214
slew pins at SS and most of the setup miss, and it cost hold at the BIST
status registers and 119 more router violations than the route stage
leaves; the slice's views did not change their pins. The hold misses
want a hold repair after the new route (a second pass of the stage on
its own result), and the route more rounds or a less crowded pile.

.. image:: slice_routed.png

The slice after its ECO (``runs/slice_routed.png``, drawn by
``flow/common/picture.tcl`` from the final database and scaled to 1,000
pixels with ImageMagick; S12's picture is replaced).
