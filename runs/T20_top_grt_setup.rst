=====================================================================
T20: The top's global route with setup repair, hold margin and delay
=====================================================================

T20 reran the top from its global route with ``make top-final`` (flow of
commit ``578c3f0``) on T19's tree database: synthesis, floorplan,
placement and tree kept their stage keys and were not rerun, so T20
shares T19's placement and tree (setup -14.4 ps and hold -82.0 ps after
the tree). Stages used 6 threads and the router 12.

Cause of T19's stop
===================

T19's setup repair on the route stopped with GRT-0265 ("Segment 60 of
net _23671_ is not a horizontal/vertical line or via"). Studies on T19's
route database, each in a fresh session that read the route's guides:

- The setup repair alone stopped on the same net and segment after
  30 iterations (setup from -347.1 ps to -133.3 ps), so the fault lies in the
  route, not in the session.
- The route's segments, written with ``write_global_route_segments``,
  hold no diagonal segment but 122 zero-length ones (the same point and
  layer at both ends) on 113 nets, one of them segment 60 of _23671_.
  The router's connectivity check (``isConnected``) takes only a line or
  a via as a segment; it runs on a net whose route is merged with
  another's, which the repair does when it removes a buffer.
- Reading the segments back with those made vias stopped with GRT-0263
  (a pin not covered): on an unchanged net when every route was read
  back, and on a changed one whose pin no segment had reached before
  either when only the changed nets were; routes rebuilt from guides miss
  some pins (EST-0026 on 84 pins), so that way was left.
- The setup repair with ``-skip_buffer_removal`` ran through: setup at
  SS from -347.1 to -118.6 ps (TNS -602.1 ps) in 248 s; the hold repair
  after it (margin 5 ps) inserted 58 buffers and left
  ``u_export.ready_seen`` at -66.6 ps at FF, with +219.7 ps of setup at
  SS on the same path (RSZ-0064).
- One HB4xp67 ahead of ``ready_seen`` took it from -66.2 to -22.8 ps at
  FF and its setup from +219.7 to +121.3 ps at SS; a second round met the
  5 ps margin (a scratch run of ``flow/hla_top/grt_hold.tcl``).

Flow changes
============

- ``flow/hla_top/grt_post.tcl``: setup, then hold repair on the route,
  each with ``GRT_REPAIR_OPTIONS = -skip_buffer_removal``; hold with a
  margin of its own, ``TOP_GRT_HOLD_MARGIN = 15`` ps (T19's hold at FF
  fell from +4.0 ps on the route to -9.3 ps at sign-off).
- ``flow/hla_top/grt_hold.tcl``: up to four rounds; each puts one
  HB4xp67_ASAP7_75t_R (the cell that the tree step's hold repair picks)
  ahead of every endpoint still under the margin at FF whose setup slack
  at SS exceeds 120 ps, by database edits inside an incremental route, as
  the feeds step does (``insert_buffer`` stopped with a floating-point
  fault in the placer's position check on a fresh session).
- ``flow/hla_top/config.mk``: three router rounds
  (``DETAILED_ROUTE_END_ITERATION = 2``); ``flow/hla_top/top.mk``: the
  router on 12 threads.

Global route
============

The stage took 40.8 minutes, 31.7 of them in grt_post.tcl (setup repair 610 s,
hold repair 1,029 s). CUGR's overflow is T19's (6,041), and the feeds step made
the same edits (slices at +10.5, +2.7, -7.9, -1.6 ps after it).

::

  setup repair   950 endpoints; 169 buffers, 1,383 cells resized
                 (925 to another Vt), 119 pin swaps, 40 clones; stage
                 WNS -347.1 -> -51.7 ps, 153 endpoints left (RSZ-0062)
  hold repair    3,656 endpoints under 15 ps; 266 hold buffers (RSZ-0064)
  hold chains    79 delay cells in round 1, none after: the one endpoint
                 left, u_export.ready_seen, went from -53.3 to -9.8 ps at
                 FF with its setup at +104.0 ps at SS, under the 120 ps
                 guard

  slow   setup WNS    -54.7 ps  TNS    -1533.0 ps  hold WNS     15.1 ps
  fast   setup WNS    181.4 ps  TNS        0.0 ps  hold WNS     -9.8 ps

T19's route read setup -347.1 ps with the hold repair alone. The worst
paths left are ``exp_tready`` into the export stage's clock gates
(-54.7, -43.3, -40.8 ps) and the top's BIST select into an export
register file's write data (-44.3 ps). The clock report puts the slices
at +10.6, +7.0, +18.9, +20.4 ps from the registers' mean at SS and
+10.2, -1.8, -34.8, -23.7 ps at FF, as T19.

The guard of 120 ps was set for the SS cost of one delay cell on
``ready_seen`` (98 ps in the study); it stopped the second cell that
the study had shown to fit.

Detailed route and final stage
==============================

The router's rounds 0 to 2 on 12 threads took 21.3, 29.1 and 16.0
minutes and left 18,113, 2,106 and 1,506 violations (T19, rounds 0 and 1
on 10 threads: 16,472 and 1,746); the stage took 71.2 minutes. The final
stage (``do-final do-gds``, 5.6 minutes) merged S13's slice GDS and read
setup -165.4 ps at SS (TNS -32,082.3 ps; T19: -431.7 and -89,385.5 ps) on
its own extraction, the top's BIST select into an export register file's
write data again the worst path, a design area of 87,636 um2 and a worst
drop of 17.6 mV on VDD and 14.4 mV on VSS. The picture
``runs/top_routed.png`` was drawn from the final database by
``flow/common/picture.tcl`` and scaled to 2,400 pixels and 64 colours
with ImageMagick.

From the route's estimate (-54.7 ps) to the final extraction setup lost
110.7 ps (T19: 84.6 ps), on the long wires that cross slices 0 and 1 to
the west strip's register files.

Sign-off
========

``signoff run`` with a copy of ``signoff/hla_top.toml`` (commit
``2d1a7aa``, which holds the slices' scan inputs at 0 under
[[inserted]]) that lies outside ``signoff/``, so no pending list was read
and every miss reports as a failure; 6 threads, the slice's files those
of S13.

::

  PASS   lock, rebuilt, placement, size, structure, crossings, design,
         grid, power, bench, parasitics, corners, ir, equiv, macros,
         coverage, exceptions, constrained, sdc, rtl, gatesim
  FAIL   slack       func and mbist: setup -165.4 ps at SS (the top's BIST
                     select into u_export.g_rf[3]'s wdata_in[53]; 1,228 of
                     24,629 endpoints, 32.06 ns in all) and -12.7 ps at TT
                     (1); hold -6.4 ps at FF (exp_tready to
                     u_export.ready_seen, 1 endpoint, also in shift);
                     output hold -2.4 ps at SS (exp_tdata[57], every mode)
  FAIL   electrical  615 pins over the slew limit at SS (worst 968 ps at
                     place13303/A), 409 at TT, 365 at FF; one pin over
                     capacitance (_48259_/Y, 23.12 fF against 23.04)
  FAIL   clocks      port skew 118.9 ps at SS (320 of 534 port registers;
                     u_export.exp_tdata[57] at 585.6 ps, mean 704.4 ps)
                     and 67.9 ps at TT (2); clock-pin slew 69.2 ps at TT
                     (38 pins, u_distributor.credit_in[5])
  FAIL   routing     4 of 36 items pass: 225 end-of-line keep-outs on M2,
                     109 on M4, 91 on M3, 39 cut-spacing on V3 and more
  FAIL   lvs         66 shorts, one of them VDD to VSS through _01304_ and
                     _05606_
  N/A    antenna     the kit has no antenna rules
  N/A    frozen      the configuration freezes nothing

The project's own scripts on T20
================================

Run on T20's final database with S13's slice and each level's sign-off
files (T20's sign-off folder for the top):

- ``make scan-shift SCAN_LEVEL=hla_top``: all 16 chains shift two loads
  with the reported lengths (pass).
- ``make sim-checks``: the four-state reset passes on the RTL and on the
  final netlists (11 of 11 control outputs known); the SRAM enables pass
  in the workload, quarter and idle runs; memory BIST passes on both
  levels' final netlists (gate-level build 1,453.5 s); the power ratios
  fail: standard-cell power of 15.430 mW at full load, 7.681 mW at
  quarter load and 4.784 mW idle at the 1,024-cycle sweeper interval,
  idle 31.0% against 15% and quarter load 49.8% against 40%. The new
  breakdown (mW):

  ========  ======  ============  ============  ===========  ======
  Run       Level   Clock delay   Clock buffer  Hold buffer  Other
  ========  ======  ============  ============  ===========  ======
  workload  top     3.000         1.062         0.468        6.058
  workload  slices  0.959         1.056         0.128        2.696
  quarter   top     2.998         0.277         0.274        2.258
  quarter   slices  0.541         0.374         0.034        0.946
  idle      top     2.997         0.016         0.206        0.950
  idle      slices  0.292         0.022         0.001        0.302
  ========  ======  ============  ============  ===========  ======

  The top's clock delay cells (the tree builder's ``delaybuf_*``, the
  branch cells ahead of the clock gates, the feeds' and the SRAM clock
  buffers) draw the same 3.0 mW at every load, as no clock gate stands
  ahead of them; the clock buffers behind the gates fall from 2.1 mW to
  0.04 mW at idle. The same breakdown on T19's idle activity (a scratch
  run of the committed script) read 2.997 of 4.698 mW for them. To meet
  15% at idle, about 2.9 mW of that must go: (4.784 - x) / (15.430 - x)
  is at most 0.15 only for x of at least 2.9 mW.
- ``make flat-timing`` (both netlists, each slice's SPEF by instance):
  setup -165.4 ps at SS and +73.5 ps at FF in func and mbist; hold
  -29.3 ps at SS (the output exp_tdata[57]) and -7.5 ps at FF (the
  slice's BIST status registers) in every mode. The SDC's port budgets
  count from the mean of every register of the flat netlist, 735.0 ps at
  SS with the slices' registers against the top's own 704.4 ps (a
  scratch run of the script), which is why the output's hold reads
  lower than sign-off's -2.4 ps. Port skew, new in the script: the
  slices' port registers (323 a slice) sit +36.5, +20.4, +30.0 and
  +77.2 ps from the top's registers at SS and +35.2, +11.7, -22.0 and
  +27.7 ps at FF; slices 0 and 3 miss the 30 ps bar (DR-10). On T19's
  files the same script read +30.7, +13.9, +27.5, +74.7 ps at SS.
- ``make figures``: utilization of the slice 55.8%, of the top's own rows
  91.6%, of the die 55.5%; SLVT 12.3% and gated flops 98.9% over the
  engine (pass); clock slew, which the SDC does not limit: the top's
  core_clk 369.6 ps at SS and 358.4 ps at FF at
  ``u_slice1_clock_delay14891/A``, reg_clk 81.9 ps, tck 257.0 ps.
- ``make sim-faults SIM_FAULTS=breakdown_gap`` on a copy of T20's
  simulation folder: a copy of the power script that leaves the hold
  buffers out of the breakdown is caught ("the breakdown adds up to"),
  in 1,801.8 s with the gate-level bench built again.
- ``make figures-faults`` on T19's files: every planted fault caught,
  the new port-skew bar of 1 ps among them. The lost-net case had stopped
  removing any net, since sign-off's SPEF now names nets by a name map
  (``*D_NET *1``); it now picks the first net with a load by its
  connections, and it is caught again.
  FAIL   drc         12 rules with 173 markers on 195 of the die's 975
                     windows: M4.S.2 48, M4.AUX.3 24, V4.S.1-2-3 24,
                     M6.AUX.3 18, M5.S.2 16, M4.S.1 14 and 6 more, most in
                     the middle block (x 400 to 420 um) and the channel
                     between slices 0 and 1 (x 159 to 162 um); the seven
                     V6.S.1-2-3 markers lie beside a signal via that the
                     routing check also flags against VDD (T19: 13 rules)
  FAIL   levels      the slice's GDS has no whole run of its own that passes
  ERROR  record      no row in runs/signoff.csv (written by a passing run)

Also passed: mutants (2 of 2) and goals. IR drop: VDD 1.60% (11.2 mV)
and VSS 1.21% (8.5 mV) at u_export.g_rf[2], against 1.9%. The run ended
``SIGNOFF FAIL`` with 23 checks passed after 57 minutes; against T19,
equiv and rtl now pass (T19 failed them at the slices' scan inputs).

What T20 leaves
===============

- Setup: the long wires from the middle block across slices 0 and 1 to
  the west strip (the BIST select's write-data paths into the register
  files) lose 110.7 ps from the route's estimate to the extraction. A
  repair on the top's own extraction with a new route is next, as the
  slice's ECO stage does.
- The slices' feeds: set on the global route to within 21 ps of the
  registers' mean at SS, they came 20 to 77 ps late on the final netlists
  (slice 3 most); a trim of the feed chains on the routed database is
  next.
- The export's output registers come 118.9 ps early at SS and within the
  bar at FF: their branch has the corner behaviour of wire, the mean's
  that of delay cells, so a count of delay cells cannot meet both
  corners; ``ready_seen``'s hold at FF (-6.4 ps) and ``exp_tdata[57]``'s
  output hold at SS (-2.4 ps) sit on the same branch.
- Clock power: a scratch count on T20's final database found 900 clock
  delay cells in the top's core_clk tree (11,518 sinks): 40 of them drive
  1,000 sinks or more, 410 from 100 to 999, 450 fewer than 100; a sink's
  path from the port holds 3 to 25 of them (median 16, 10% of sinks 7 or
  fewer). Delay shared by many branches, moved ahead of their split, and
  delay cells with less power per picosecond are the two ways to the
  2.9 mW that the idle limit needs; both change the tree step.
