==========================================
hannayite-int: Run Table
==========================================

.. sectnum::

Runs
====

The table lists every run that decided something, in order. Setup
figures are at the SS corner with 943 ps, 28 ps uncertainty, 5% OCV and
10% on the SRAMs, with parasitics estimated from placement or from the
global route; they rest on the SRAMs' typical-only Liberty and are
estimates. Hold is at the FF corner. Each run has a record beside this
table.

=====  ======  =======================  ===========  ==========  ========  ==========  =====  ==========
Run    Level   Stage reached            WNS (ps)     TNS (ps)    Hold      Overflow    DRC    Area (um2)
=====  ======  =======================  ===========  ==========  ========  ==========  =====  ==========
S01    slice   synthesis, HOPS 4 and 3  n/a          n/a         n/a       n/a         n/a    8,621
S02    slice   detailed placement       -58.1        -58.1       not read  n/a         n/a    8,773
S03    slice   detailed placement       -235.7       -333.7      not read  n/a         n/a    8,770
S04    slice   detailed placement       0.0          0.0         not read  n/a         n/a    8,753
S05    slice   global route             see S05      see S05     not read  0           n/a    8,753
T01    top     detailed placement       -242.8       -288,934    not read  n/a         n/a    see T01
T02    top     detailed placement       -16.2        -186.1      -5.6      n/a         n/a    see T02
T03    top     global route (trial)     -118.7       -104,480    -5.3      139,793     n/a    see T02
T04    top     detailed placement       -52.9        -1,757.2    -92.0     n/a         n/a    12,761
T05    top     global route (trial)     -538.3       -90,914     -91.7     29,127      n/a    12,761
T06    top     detailed placement       -351.2       -3,994.7    -94.1     12,096 (a)  n/a    12,849
T07    top     global route (trial)     0.1 (b)      0.0 (b)     -93.4     4,929       n/a    12,772
T08    top     global route (trial)     -82.1 (e)    -108.1 (e)  -87.4     4,272       n/a    13,602
T09    top     detailed placement       -58.1        -256.8      -87.4     n/a         n/a    13,609
T10    top     global route (trial)     -4.1 (f)     -15.7 (f)   -88.8     5,773       n/a    13,696
T11    top     global route (trial)     -1.6 (h)     -1.6 (h)    -89.6     5,121       n/a    13,605
S06    slice   global route             -1.8 (c)     see S06     see S06   0           n/a    8,907
S07    slice   global route (stopped)   +40.3 (d)    0.0 (d)     see S07   not ended   n/a    9,050
S08    slice   global route (trial)     see S08      see S08     not read  0           n/a    n/a
S09    slice   global route             -19.2 (g)    see S09     -230.3    0           n/a    9,306
S10    slice   global route             +1.9 (i)     see S10     -6.3      0           n/a    9,265
T12    top     clock tree               -143.1       see T12     -168.5    not ended   n/a    see T12
T13    top     global route (CUGR)      not read     not read    not read  25,635 (k)  n/a    see T12
S11    slice   final, sign-off          -35.4 (l)    -96.4       -8.5      n/a         1,278  9,278
T14    top     clock tree (stopped)     -319.4 (m)   -34,286.8   -85.8     not run     n/a    see T14
S12    slice   final, sign-off          -10.2 (n)    -27.0       -2.9      0           23     9,368
T15    top     final (GDS)              -104.1 (o)   -16,944.2   -110.3    5,110       3,567  see T15
S13    slice   route, ECO, final        see S13 (p)  see S13     see S13   0           23     see S13
T16    top     route (final stopped)    -341.1 (q)   -31,861.9   -64.5     5,521       1,547  87,221
T17    top     final, sign-off          -414.6 (r)   -81,377.4   -90.5     5,320       1,511  87,249
T18    top     global route (study)     -79.4 (s)    -20,447.6   -45.3     5,320       n/a    n/a
T19    top     final, sign-off          -431.7 (t)   -89,385.5   -9.3      6,041       1,746  87,362
T20    top     final, sign-off          -165.4 (u)   -32,082.3   -6.4      6,041       1,506  87,636
S14    slice   route, ECO, final        +6.2 (v)     0.0         +3.7      0           54     9,474
T22    top     global route (trial)     -352.1 (w)   -19,645.6   -222.9    1,721       n/a    see T22
T23    top     global route (stopped)   -514.8 (x)   -58,866.2   +5.0      2,723       n/a    79,755
T20    top     BIST on netlists (y)     n/a          n/a         n/a       n/a         n/a    n/a
T24    top     global route             -553.4 (z)   -64,372.9   -133.9    3,249       n/a    79,392
T25    top     global route             -342.4 (aa)  -98,380.5   -160.5    3,302       n/a    82,844
S15    slice   final, sign-off          +34.0 (ab)   0.0          +4.2      0           0      9,562
T26    top     global route (trial)     -236.5 (ac)  -6,502.4    see T26   2,344       n/a    see T26
T27    top     global route (trial)     -339.0 (ac)  -12,869.6   see T26   2,728       n/a    see T26
T28    top     global route (trial)     -308.8 (ac)  -16,186.4   see T26   1,424       n/a    see T26
T29    top     global route (trial)     -500.8 (ac)  -53,081.7   see T26   1,472       n/a    see T26
T31    top     global route (trial)     -367.4 (ac)  -52,061.0   see T26   4,432       n/a    see T26
T32    top     global route (trial)     -206.1 (ac)  -20,874.8   see T26   1,512       n/a    see T26
T33    top     global route (trial)     -278.0 (ac)  -1,145.5    see T26   2,338       n/a    see T26
T34    top     global route (trial)     -265.8 (ac)  -29,300.5   see T26   2,336       n/a    see T26
T35    top     global route (trial)     -261.1 (ac)  -6,763.0    see T26   1,384       n/a    see T26
T36    top     global route (trial)     -371.4 (ac)  -65,239.2   see T26   1,969       n/a    see T26
T28    top     global route             -415.8 (ad)  -205,043.1  -35.2     2,116       n/a    see T26
T37    top     global route (failed)    -282.9 (ae)  -22,490.9   -76.4     1,947       n/a    see T26
S16    slice   final, sign-off          +34.0 (af)   0.0         +4.2      0           0      9,562
T38    top     global route (stopped)   -409.0 (ag)  -102,547.1  -203.4    3,004       n/a    83,038
T39    top     final (no ECO), sign-off -421.6 (ah)  -132,246.6  -106.0    3,600       512    82,980
T40    top     global route (stopped)   -346.4 (ai)  -50,367.8   -26.6     3,383       n/a    82,826
S17    slice   sign-off                 +34.0 (aj)   0.0         +4.2      0           0      9,562
T41    top     ECO (stopped)            -686.8 (ak)  -96,527.8   -56.3     2,263       284    see T41
S18    slice   final, sign-off          +34.0 (al)   0.0         +4.2      0           0      9,562
S19    slice   sign-off                 +34.0 (am)   0.0         +4.2      0           0      9,562
T42    top     route (ECO stopped)      -544.7 (an)  -320,633.8  -174.7    4,383       1,545  see T42
S20    slice   sign-off                 +34.0 (ao)   0.0         +4.2      0           0      9,562
=====  ======  =======================  ===========  ==========  ========  ==========  =====  ==========

Area is the cell and SRAM area that the flow reports for the level (the
slice's own SRAMs included; from T04 on the top's figure leaves out taps).
S11 is the first run with a detailed route, and its DRC column is the
router's violation count. From T05
on the top's overflow is CUGR's, summed over its gcell grid.

(a) From a routing session without pin access, not the flow's trial.

(b) At placement; the trial route reads -299.0 ps (TNS -17,444 ps).

(c) The flow's own report after global route; on the route's parasitics
the port registers sat 36 to 185 ps after the mean arrival (S06).

(d) At placement, with scan; the global route was stopped after 143
rounds with 726 congested gcells in one strip (S07).

(e) At placement, with scan, on the shift paths from scan_in[0] and
scan_in[1], which the flow timed at 943 ps; function paths reach -0.9 ps.
The trial route reads -241.4 ps (TNS -44,653 ps).

(f) At placement; the trial route reads -432.1 ps (TNS -73,359 ps) on
configuration paths from the CSR block to the middle block.

(g) After the setup repair on the global route; placement read +72.5 ps.
Hold is not repaired on the global route (S09).

(h) At placement; the trial route reads -307.7 ps (TNS -8,292 ps) on a
counter's clock-gate enable.

(i) After the setup and hold repair on the global route, with the
tree's buffers moved beside their loads; the area is from before the
hold repair there (593 endpoints, +0.6%).

(j) T12: after the tree's own repair, on placement parasitics and the
development slice views. The FastRoute global route was stopped in round
16 with 14,055 overflow at round 10 (T12).

(k) T13: CUGR's total wire overflow with the tree; the stage stopped in
the parasitic estimate after the route (RSZ-0074), so no timing was read.

(l) S11: sign-off's own extraction and timing of the routed slice, in
every mode and corner; DRC is the router's count. The whole sign-off run
failed (S11).

(m) T14: the repair after the tree, on placement parasitics and the
routed slice's views; the hold repair stopped the stage with RSZ-0060
after 10,698 buffers, so no database was written.

(n) S12: sign-off's own extraction and timing of the slice routed at
placement density 0.45, in every mode and corner; DRC is the router's
count after 30 rounds (S12).

(o) T15: after the setup repair on the global route, on the S11 slice's
views; the top's tree took 9,160 hold buffers, and hold at SS reads
-149.5 ps. CUGR's wire overflow; DRC is the router's count after two
rounds; the flow's final report reads -255.4 ps (T15).

(p) S13: the slice rebuilt with the router stopping after round 15 (23
violations, as S12 after 30 rounds); its routed-database ECO and the
sign-off runs are in the record.

(q) T16: the top rebuilt from synthesis on the committed views; figures
of the global route without repair (its check then skipped it on
overflow); DRC is the router's count after two rounds; the final stage
stopped at the GDS merge, and the flow's final report read -459.0 ps.

(r) T17: T16's placement with the clock gates' first tree buffers beside
them; WNS and TNS are the flow's final report, hold sign-off's at FF
(func); overflow CUGR's; DRC the router's count after two rounds
(sign-off's own check: 1,330).

(s) T18: T17's tree with the setup repair run on the congested route; not
routed in detail.

(t) T19: the top rebuilt with M7 straps every 5.4 um, the slices' feeds
set again on the global route and a hold repair there (the setup repair
stopped on GRT-0265 and is off); WNS and TNS are the flow's final report,
hold sign-off's at FF; overflow CUGR's; DRC the router's count after two
rounds (sign-off's own check: 1,495). Its study on T17's tree reached
-47.6 ps at the global route with the setup repair.

(u) T20: T19's placement and tree, routed again with the setup repair on
the global route (buffer removal skipped after GRT-0265), hold repaired at
a 15 ps margin with delay cells after it, and three router rounds; WNS
and TNS are the flow's final report, hold sign-off's at FF; overflow
CUGR's; DRC the router's count after three rounds.

(v) S14: the slice on its revised outline (four SRAM columns, pins by
script); WNS, TNS and hold are the flow's extraction after the ECO stage;
DRC is the router's count after the ECO's new route (41 after the route
stage).

(w) T22: the revised top's trial global route with ideal clocks (CUGR,
12-um channels, revised RTL); WNS, TNS and hold are the trial route's
estimates before any tree, on nets detoured round the full channels.

(x) T23: the revised top on S14's own views; WNS and TNS are the setup
repair's start on the global route (the region gate enable, DR-28), hold
the tree stage's after its repair; overflow CUGR's after the full route;
area the flow's design area. OpenROAD stopped in the repair (signal 11).

(y) T20 with S13's slice: memory BIST simulated through the TAP on the
final netlists of both levels, without delays. All 32 SRAMs had every
word read and written under BIST, and a stuck bit in a flow-table way, a
sketch bank, a key store SRAM and an export queue file was each reported
at that SRAM in ``MBIST_STATUS`` (T20's memory BIST record).

(z) T24: the revised top with its region gates' enable registers on
S14's views; WNS, TNS and hold are the route's own parasitics at the end
of the global-route stage, whose repair ran on placement parasitics
(-98.2 ps there); overflow CUGR's after the full route; area the flow's
design area. The same tree routed with M8 open to signals gave 641 of
overflow, but the requirements keep M8 for power.

(aa) T25: the top on S15's routed views and outline (middle block
135.6 um wide), with the slice reset registers and region gates moved
beside their loads; figures as for T24.

(ab) S15: the slice rebuilt from synthesis with flops counted at their
scan twins, a faster tree, M5 straps every 2.7 um and M5 closed inside
the SRAM pin edges; WNS, TNS and hold are sign-off's own extraction and
timing of the final database, after the ECO stage ran a second time with
a 25 ps hold margin on the input paths and the clock ECO swapped four
tree cells to SLVT; DRC is the router's count after the ECO's new route,
and sign-off's routing check found none either.

(ac) T26 to T36: trial routes of the placed top with ideal clocks on
S15's signed-off views (``make top-grt``), each changing one thing
(runs/T26_top_straps.rst); WNS and TNS on the trial route's parasitics,
overflow the sum of every gcell's excess (DR-35), read again from each
trial database. T28 puts the top's M6 straps on the slices' tracks and
is kept; the other changes were not. T30 was stopped and rerun as T32.

(ad) T28 through the tree and the global-route stage, whose two new
sessions repair setup on a full route's parasitics and route the result
in full again; WNS, TNS, hold and overflow are the last session's, on
the route that a detailed route would read (CUGR's own total 887). The
worst setup endpoints are clock-gating checks launched by the reset
synchronizer at the steady branch's end.

(ae) T37: T28's placement with the tree's delay chains cut in up to ten
passes (registers 622.7 to 662.7 ps at SS, T28 752.1 to 791.4 ps); WNS,
TNS and hold on the route's parasitics at the end of the global-route
stage's own part, overflow after its full route (CUGR 847). The repair
session that follows stopped with RSZ-0074 and the stage failed.

(af) S16: the slice rebuilt from a clean build folder with the flow of
``1e745b2``; its views came out identical to S15's, and sign-off passed
again (runs/S16_signoff.txt).

(ag) T38: the repaired sweeper, distributor and TAP with the top's
constraint changes, on S16's views; figures of the route session's last
full route. Six flops of the repaired sweeper without a group gate put
the middle block 200 ps late in the tree (runs/T38_top_repairs.rst).
Stopped at the start of its detailed route.

(ah) T39: the six flops behind the sweeper's group gate (``f39f71c``);
overflow of the route session's last full route, DRC the detailed
route's violations after five rounds, all in the channel between slices
0 and 1. The ECO stage's repair took its own extraction from -421.6 to
-237.0 ps, but its detailed route was stopped by the end of the session.
A final database written by hand from the route without the ECO stage
went through a whole sign-off run (DRC, outline goals and IR drop pass);
WNS, TNS and hold are that run's.

(ai) T40: T39's placement with the slice feeds padded in rounds, in a
form that was not committed (every feed within 9.5 ps); figures as for
T38. Stopped before its detailed route.

(aj) S17: the slice's whole sign-off run again, with ``signoff`` 1.6d, in
T41's build on the slice that S16 built (runs/S17_signoff.txt): SIGNOFF
PASS, 29 checks passed.

(ak) T41: the top from synthesis with every repair, the credit change
included (``03d35c7``); WNS, TNS and hold of the routed top's own
extraction before the ECO, overflow of the route session's last full
route, DRC the detailed route's violations after five rounds. The ECO's
repair reached -494.0 ps with hold met; its detailed route had not ended
when these figures were written (runs/T41_top_credits.rst).

(al) S18: the slice rebuilt from a clean build folder with its files
unchanged since S16 (2 h 33 min on six threads, eight for the router,
beside the bench runs), views identical to the committed ones (``cmp``),
and its whole sign-off run in T42's build with the engine RTL and bench
of ``80d59d3`` (runs/S18_signoff.txt): SIGNOFF FAIL, 27 checks passed;
gatesim (the engine bench's ``test=sweep`` at seed 2) and record (power
24.302 mW against 26.464) failed.

(am) S19: S18's slice judged again with the bench of ``161489a``, whose
model keeps four sweep passes of records (runs/S19_signoff.txt): every
check passed but record, on the slice's power (24.302 mW against the
26.464 of S15), which was then recorded again with ``--only power
--record``; the gatesim row of the pending list had not yet been removed
and failed for that reason alone.

(an) T42: the top from synthesis with the operations' pacing
(``177f600``) on S18's views; WNS, TNS and hold of the routed top's own
extraction before the ECO, overflow of the route stage's last full
route (-368.9 ps at its end), DRC the detailed route's violations after
five rounds. WNS after the tree's repair was -193.6 ps. The ECO stage
was stopped in its repair, since it could not end before the session
did (runs/T42_top_pacing.rst).

(ao) S20: the slice's whole sign-off run in T42's build on the slice
that S18 built, with the engine RTL and bench of ``734ec4a`` (those of
``161489a``) and the power that S19 recorded (runs/S20_signoff.txt):
SIGNOFF PASS, 29 checks passed.
