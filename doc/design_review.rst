==========================================
hannayite-int: Design Review Findings
==========================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work, and a
second reading of the plan added cases DR-13 to DR-17. The revision of the
floorplan and clock structure after the first full pass (T20) added
DR-18 to DR-20, and a review of the project's own revision, by a reviewer
who had no part in it, added DR-21 to DR-27. The revised top's first tree
(run T22) added DR-28, and a review of the changes that followed it (the
region gates' enable registers, the scan order after the tree, the repair
on the global route and the top's ECO stage), by a reviewer who had no
part in them, added DR-29 to DR-34. A review of the top's power-grid
alignment and of the global-route stage's new repair sessions, by a
reviewer who had no part in them, added DR-35 to DR-41. A review of the
sweeper's slot rule, the per-slice flush walk, the TAP's update edges and
the top's constraint changes, by a reviewer who had no part in them,
added DR-42 to DR-47. The record rate during a flush beside evicting
records added DR-48, and a review of the operations' pacing by spare
merger beats, by a reviewer who had no part in it, added DR-49 to DR-53.
Each finding was
worked through a concrete case. The table gives the case, its severity,
the fix or the reason for none, and the test or run that covers it. A
bench run is named by its plusargs (``test=hazards``), and a layout run
by its record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A two-hop record evicts a four-hop flow. Only banks 0 and 1 are
       read, so the old flow is exported without hops 2 and 3, and the new
       flow inherits their counts.
     - high
     - An insert or age-out reads every bank of the slot and every bank's
       row restarts from zero.
     - ``test=hazards`` (mixed hop counts on one slot, against the model):
       passes
   * - DR-02
     - In a hot slice ages never move, so "older way" is undefined and a
       flow can stay forever while newer ones evict each other.
     - high
     - A recency bit per entry, written so that the two bits XOR to the
       way last written; the victim is the other way.
     - ``test=hot_slice`` (victim order against the model): passes
   * - DR-03
     - Sweeper exports share the merger round-robin with evictions, and a
       two-way age-out returns six beats; a hot slice drops to one record
       in six cycles for about 3,100 cycles.
     - high
     - Credits reserve return room for two exports per operation,
       evictions win at the merger, and the sweeper issues only with room
       for two export records reserved and a balance of spare merger
       beats that is not negative (DR-48).
     - ``test=sweep``: passes, 499.9 records per 1,000 cycles in the hot
       slice during the sweep
   * - DR-04
     - With the root gate opened only by ``wake``, gated flops see no edge
       in reset and BIST never runs in a slice.
     - high
     - Gate enable is the OR of registered ``wake``, reset, BIST active and
       busy; ``wake`` leads requests and is held after them.
     - ``test=resets``, ``test=mbist``: pass; four-state reset simulation
       (``make reset-x``) on the RTL: passes, 11 control outputs known in
       every sample after a 16-cycle reset (it first found ``exp_tlast``
       unknown, which is now reset); on the final netlists of runs T19
       and T20: passes, 11 of 11 known
   * - DR-05
     - After power-up or BIST the flow table holds random valid entries and
       the first records export phantom flows.
     - high
     - A 128-cycle clearing walk after every reset and BIST run, with
       ingress and the sweeper held off until it ends.
     - ``test=resets``, ``test=mbist``, ``test=mbist_fault``: pass; memory
       BIST on netlists of an earlier build (synthesized top, placed
       slice, before scan; ``make mbist-gates``, Verilator) passes; on the
       final netlists of both levels (runs T17, T19 and T20): passes
   * - DR-06
     - A ``reg_clk`` divided inside the engine is invisible to the AXI4-Lite
       master, which could launch on the wrong ``core_clk`` edge.
     - high
     - ``reg_clk`` is a port from the chip's clock controller, timed as a
       related clock.
     - ``test=csr`` with ``reg_clk`` in phase: passes; the ``csr_`` budgets
       pass the early sign-off run in every mode
   * - DR-07
     - Registering ``scan_en`` at the slice edge puts it on a chain, so the
       first 0 shifted through it stops the shift.
     - high
     - ``scan_en`` and ``test_mode`` reach the slice flops through buffer
       trees.
     - ``scripts/check_scan.tcl`` on the placed slice: every SE pin is
       driven from ``scan_en`` through buffers only and no control reaches
       a D or SI pin (passes, and fails on a register planted in the
       path); scan shift simulation (``make scan-shift``) through all
       eight chains of the slice's global-route netlist (run S09), of its
       final netlists (runs S11, S12), all 16 of the top's placed netlist
       and all 16 of the top's final netlist (runs T17, T19, T20): passes
   * - DR-08
     - A sweeper using every idle slot keeps every root gate open at idle.
     - high
     - The sweeper is paced by ``SWEEP_INTERVAL`` and every stage is gated
       by its own valid.
     - ``test=idle`` and ``test=quarter`` pass; power ratios
       (``make power-ratios``) on the synthesized netlists, without clock
       trees or parasitics, at the 1,024-cycle interval (run T11): idle
       11.3% against 15%, quarter load 36.7% against 40%; both pass as
       estimates; on the final netlists of run T17 the activity read
       3.0e32 mW at full load (the twice-driven port nets), which the
       script now fails; on those of run T19, with clock trees and
       parasitics: idle 30.9% and quarter load 49.7% (fails); on those of
       run T20: idle 31.0% and quarter load 49.8% (fails), where the
       top's clock delay cells ahead of the clock gates draw 3.0 mW of the
       4.784 mW idle standard-cell power; the sweeper keeps the gates
       closed (the slices' clock buffers draw 0.022 mW at idle), so the
       miss lies in the top's tree, not in the mitigation
   * - DR-09
     - A mirrored pair of sketch banks puts 534 nets into one pin channel
       that escapes north on M3 and M5 only.
     - high
     - Each bank's read-modify-write logic sits in its own pin channel, so
       only the old row and controls leave it.
     - slice global route (run S05): no overflow; with scan (run S09):
       no overflow after 17 rounds, the pin channels' M3 at 59 to 67%
       and 283 to 389 nets leaving each channel northwards; with the
       tree's buffers beside their loads (run S10): no overflow after 15
       rounds, M3 at 56 to 66%, 278 to 404 nets northwards; the channels
       hold no cluster of the detailed route's violations (run S10), and
       sign-off's routing, DRC and LVS markers of the routed slice lie in
       the two piles outside them (run S11); routed at density 0.45 the
       slice's route ends with 23 violations and 3 shorts (run S12)
   * - DR-10
     - The stock tree clocks a slice's flops 85 ps after the top's, which
       breaks hold on near inputs and setup on far outputs.
     - medium
     - A 30 ps skew budget, slice clock pins fed from an early tap, minimum
       input delays in the slice SDC, views without ``set_driving_cell``.
     - the top's tree (run T12), on placement parasitics and development
       slice views: slices 0 to 2 within 30 ps at SS and FF, slice 3
       -46.6 ps at SS (fails); on the routed slice's views (run T14) the
       slices were balanced within 7.1 ps between the corners as estimated,
       but the stage stopped in its hold repair, so no report was written;
       in run T15 the slices' port registers sat -8.3 to +21.6 ps from
       the top's registers' mean at SS after the tree (pass), and on the
       global route -42.8 to +17.1 ps at SS and -40.6 to +25.4 ps at FF,
       slices 2 and 3 outside 30 ps (fails); in run T17 (the clock gates'
       first buffers beside them) the slices sat +67.0, +10.4, +12.2 and
       -9.1 ps from the registers' mean at SS on the global route and
       +52.6, -6.4, -23.1 and -25.3 ps at FF: slice 0 outside 30 ps
       (fails); in run T19 each feed is set again on the global route's
       parasitics, by cutting or adding delay buffers: the slices sat
       +10.8, +7.1, +19.0 and +20.5 ps from the mean at SS and +10.3,
       -1.7, -34.7 and -23.6 ps at FF (slice 2 outside 30 ps at FF);
       in run T20 (the same tree and feeds) flat timing across the levels
       (``make flat-timing``, the slices' port registers against the
       top's registers on the final netlists) reads +36.5, +20.4, +30.0
       and +77.2 ps at SS and +35.2, +11.7, -22.0 and +27.7 ps at FF:
       slices 0 and 3 outside 30 ps (fails)
   * - DR-11
     - At the stock layer adjustment the M6 corridor over a slice has fewer
       tracks than the 700 nets that cross it.
     - medium
     - The top's own M6 adjustment of at most 0.3 and a slice abstract with
       the corridor open on M6.
     - top trial global route (run T11, with CUGR): corridor use 30.1%,
       59.9%, 29.9% and 0% over slices 0 to 3; 5,121 overflows remain;
       with the tree (run T13) CUGR overflows by 25,635, 23,746 of it on
       M4 in the middle block, where 10,948 hold buffers stand (run T14),
       and FastRoute halves M6 above the slice's M5 obstruction (run T12);
       the routed slice's abstract keeps the corridor open (runs S11,
       S12); with the tree and 9,160 hold buffers from the delay cells
       CUGR overflows by 5,110 (run T15), most of it in the channel between
       slices 0 and 1 and in the middle block just above the key store,
       where the nets turn into the M6 band; corridor use not measured;
       the rebuilt top (runs T16, T17) overflows by 5,521 and 5,320, 5,191
       of T16's outside the slices (M4 3,165, M6 1,775), and T17's two
       router rounds leave 1,511 violations, which sign-off counts as
       1,330 (run T17); T19's placement overflows by 6,041 (run T19);
       three router rounds on it leave 1,506 violations (run T20); open
   * - DR-12
     - Counters on ``reg_clk`` miss one-cycle events on the other
       ``core_clk`` edge.
     - medium
     - Counters count on ``core_clk`` and are read through a snapshot.
     - ``test=hot_slice`` (counters against the model): passes
   * - DR-13
     - A sweep ages out flow A, a new flow B takes the slot, and A's rows
       reach the merger after B's key was written, so A is exported under
       B's key.
     - high
     - A decision with the slot is reported for every age-out too, and the
       top reads the old key at that decision into the export's key list.
     - ``test=sweep`` (age-out then insert on one slot): passes
   * - DR-14
     - A late or duplicate sequence number gives a huge modulo gap and
       saturates the loss count.
     - medium
     - The difference is taken as signed 32-bit; only a positive one adds
       loss and moves the last number.
     - ``test=hazards`` (reordered, duplicate and wrapping numbers):
       passes
   * - DR-15
     - A reset between the two beats of a record leaves the sink's second
       beat, which a beat counter takes as a first beat, misaligning every
       later record.
     - high
     - Records are framed by ``ing_tlast``; a beat with ``ing_tlast`` where a
       first beat is expected is discarded and counted.
     - ``test=resets`` (reset between beats): passes
   * - DR-16
     - A 16-cycle ``rst_n`` is shorter than one ``tck`` period, so the TAP
       keeps its BIST request and the core restarts BIST or deadlocks.
     - medium
     - After reset the core ignores the request until it has seen it low,
       and reports ``ABORTED`` meanwhile; works with ``tck`` stopped.
     - ``test=mbist`` (reset with the request held, ``tck`` slow and
       stopped): passes
   * - DR-17
     - A synchronized ``trst_n`` release makes the TAP miss the first two
       TMS bits after release.
     - medium
     - ``trst_n`` acts on the TAP state flops directly; TMS must be high at
       release.
     - ``test=mbist`` (Shift-IR reached right after release): passes
   * - DR-18
     - Delay shared ahead of the first split cannot replace T20's padding
       of 3 to 25 delay cells a branch: removing the branch cells leaves
       register groups 132 ps apart at SS (76 ps at FF), over the 47.15 ps
       port skew and the 30 ps slice budget.
     - high
     - Branches equal by construction: every top register behind a region
       gate and one group gate (11,456 flops on ``core_clk``, none with
       fewer), the remainder on the trunk ahead of the region gates, the
       slices fed from the root.
     - the synthesized netlist's gate depth (two for every flop, RTL
       merge commit); the top's clock report per group after the tree,
       sign-off's port skew and flat timing's slice skew: not yet run on
       the revised top
   * - DR-19
     - The top's always-running clock alone (12 SRAM clock pins, 169 gate
       pins, 270 ungated flops, the trunk, about 0.89 pF) gives 0.46 mW
       and an idle ratio near 17%.
     - high
     - Region gates ahead of the group gates, opened while work is in
       flight in their region; each SRAM clock gated with its access; a
       budget per contributor in the plan (section Power budget).
     - bench count of gated clock edges over the idle window (extra bench,
       ``test=idle``): passes; power ratios with the breakdown by level and
       contributor: not yet run on the revised netlists
   * - DR-20
     - A way stacked on the east sketch bank leaves 26.4 um of east edge,
       under the 31.9 um that the 332 pins need.
     - medium
     - The stacked pair takes the west channel, the east column is a
       single sketch bank, and the pins are placed by script in a fixed
       order in the 52-um band above it.
     - ``S14``: 332 pins in 47.7 um at three tracks, pin side held by the
       floorplan check in CI, placed setup +93.1 ps with the flow table
       about 100 um from the request registers
   * - DR-21
     - A gate whose enable is tied high passes no clock in OpenSTA with the
       kit's Liberty, so the 22 held-open gates of the revised top hide
       their registers from the flow's timing: 1,152 unconstrained
       endpoints in func on the revised netlist against 2 before, and no
       path at all to ``ing_tready``, ``exp_tvalid`` or a slice's
       ``req_valid``.
     - high
     - The top's flow reads run-time copies of the SEQ libraries without
       the ICG arcs' when condition (``make top-liberty``); sign-off reads
       the kit's own. Enables that no tool reduces to a constant are the
       alternative in the RTL.
     - ``T23``: 2 unconstrained endpoints at the floorplan (569 on the
       same RTL with the kit's Liberty); the copy step fails on a library
       that has no such condition
   * - DR-22
     - Two equal gate levels do not make equal branches: below the group
       gates T20's leaf trees ran 2 to 5 buffers deep (50.8 to 203.1 ps at
       SS), and the middle block's region gate is open in every cycle of
       the quarter-load run, so padding behind it still runs at quarter
       load (about 48% against 40% if T20's padding stayed).
     - high
     - The tree builder keeps the levels below the gates alike
       (``-balance_levels``) and adds no delay buffers ahead of a gate;
       the remaining padding goes behind each group gate, where it runs
       only with the group's enable. The plan's quarter-load projection
       must take the middle gate at 100%.
     - ``T23``'s tree: registers 599.7 to 634.6 ps at SS and 371.1 to
       404.5 ps at FF (5% to 95%) with 465 delay cells behind the group
       gates; the power ratios at quarter load: not yet run
   * - DR-23
     - The utilization bars cannot all be met: the slice reads 62.8% of
       its core after the global route (bar 55% to 61%), since its outline
       counts flops before the scan swap, and at the revised die the
       top's own bar (47%) and the die's (55%) leave a window of 380 um2
       of the top's routed content, which the hold buffers decide.
     - medium
     - The slice's outline counts flops at their scan twins and is sized
       at 57%, which allows for S14's growth from there to the routed
       slice (454 um2 of taps, tree, repair and hold buffers). The top's
       bars and the die's remain open.
     - ``S15``: 57.0% at the floorplan, 60.4% on the final database
       (``scripts/figures.tcl``, the slice half of ``make figures``); the
       top's and the die's figures: not yet run on the revised outline
   * - DR-24
     - An ICGx1 drives an SRAM clock pin (25 fF) at 267.5 ps of slew at
       SS and a register file's two pins (50 fF) at 531.4 ps, over its
       capacitance limit, and the flow's old SRAM buffer step finds no
       pin once the SRAMs hang on their own gates.
     - medium
     - After the tree a ``TOP_SLICE_FEED_CELL`` buffer (BUFx12) is put
       beside each SRAM's clock pins, behind its gate
       (``flow/hla_top/cts_post.tcl``).
     - ``T23``'s tree: with the SRAMs in the branch balance, the key
       store's clocks within 21 ps of the registers' mean at both corners;
       the clock-slew figure on the macros' clock pins and sign-off's
       capacitance check: not yet run
   * - DR-25
     - Nothing holds a region gate's registers in its region: T20 placed
       531 of the 549 counter flops in the west strip, and the copy step
       for gates across regions would copy the middle block's region gate
       there, with its enable 280 um away.
     - medium
     - Region gates are no longer copied (``flow/hla_top/cts_clone.tcl``).
       Fences for the regions are not made.
     - timing to each region gate's enable after the tree: not yet run
   * - DR-26
     - The idle bound on gated clock edges is twice as loose as the power
       budget: a region gate held open 24 cycles after every activity
       doubles the idle edges (370 to 738) and the bench still passes.
     - low
     - The bound is counted per sweep interval.
     - bound-check bench ``test=idle``: passes (middle gate 370 edges
       against 612); with that mutant 738, and the run fails
   * - DR-27
     - The gated-flop figure counts a gate with a tied enable as a gate,
       so the revised top reads 100% by construction.
     - low
     - A gate with a constant enable counts as a buffer.
     - ``make figures-faults``: a slice root gate tied by a TIEHI cell and
       one tied to VDD are caught, a tied gate behind another gate is a
       control that passes
   * - DR-28
     - A region gate sits at the top of its region's tree, so its enable
       is launched by registers that the region's own tree clocks far
       later: on T22's tree ``u_ingress.wake`` is clocked 917.7 ps after
       the clock port and ``u_middle_gate`` 190.9 ps after it, and the
       enable path misses by 410.0 ps at SS (placement estimate; the
       flow's repair left -251.8 ps).
     - high
     - Each region gate takes its enable from one register beside it
       (``u_west_wake_reg``, ``u_middle_wake_reg``) on the region's
       steady clock, loaded with the region's activity and the lead of
       its outside events, so the gate sees the same enable in every
       cycle. A change of the BIST request has no lead, since it moves the
       controller's state in the cycle that the synchronizer's output
       changes. The middle block's enable is ORed with a term for that
       cycle, taken from the synchronizer's output and two flags of the
       waiting states beside the gate, through at most two cells.
     - bound-check bench (the enable against the replaced formula in
       every cycle out of reset, both gates, six runs): passes, and fails
       with the BIST term removed (``test=mbist`` 13 and ``test=resets``
       18 mismatches) or the sweep timer's lead left out (``test=idle``
       20); its edge counts of the middle block's gate with BIST held in
       ``DONE`` (``test=mbist``) and for register reads at rest
       (``test=idle``): pass; ``make bench``: passes; the top's setup to
       the region gates' ENA after T24's tree: +97.7 ps (middle block) and
       +344.3 ps (west strip) at SS on placement parasitics
   * - DR-29
     - The middle block's enable register now ends the longest paths
       ahead of the gate. On T24's global route the sweep timer's lead
       (a 16-bit compare, about 505 ps of buffered wire and the activity
       OR) reaches ``u_middle_wake_reg`` 299 ps late at SS, since the
       timer's clock arrives 243 ps after the register's on the route.
     - high
     - The sweeper's lead is a register on the steady clock, loaded from
       the timer's next count (the timer at 3, at 2 with an interval of 1,
       or reloading to 1 or 2). Its expiry, which ran through the same
       compares into the activity OR, is registered the same way. Both
       see the interval of the cycle before, and the write that changes
       it holds ``csr_arready`` low in the cycle after, so the enable
       register loads the same value in every cycle. In the synthesized
       netlist the lead reaches ``resting/D`` through 3 cells (9 from the
       timer before), like the west strip's busy flag (3),
       ``csr_arready`` and ``ing_tvalid`` (2). The activity terms are
       flop outputs (the reset through its test-mode mux) and pass 6 to 9
       cells of the shared OR, the expiry 6.
     - bound-check bench: the middle block's enable against the replaced
       formula, and the expiry and lead against the timer's compares in
       every cycle with an unchanged interval (six runs, 0 mismatches).
       With the lead loaded one count early, ``test=idle`` fails (16 lead
       and 15 enable mismatches), as do ``test=quarter`` and
       ``test=mixed`` on the lead alone (26 and 30). ``make bench``,
       coverage and mutants pass. Setup to ``u_middle_wake_reg`` on the
       next route is still to be read.
   * - DR-30
     - The hold-chain step checked each pin's setup on the first path
       returned, which for a pin in the reset's cone is the 10-ns bound
       from ``rst_n``: T24's step read 9,032 ps at the middle block's
       enable register and gave it two delay cells (237.7 ps) on a path
       that missed setup.
     - high
     - The step takes the least setup slack over every path group
       (``flow/hla_top/grt_hold.tcl``).
     - the hold-chain lines of T25's global-route stage
   * - DR-31
     - Signals on M8 break the requirements' layer rule (the top to M7,
       M8 and M9 for power) and the top's ``top_layer`` limit, so every
       routed top would fail sign-off's routing check.
     - high
     - M8 stays closed to signals. The commit that opened it was
       reverted before any run used it to a result.
     - ``flow/hla_top/config.mk`` (``MAX_ROUTING_LAYER = M7``) and
       sign-off's routing check on the next routed top
   * - DR-32
     - The free M8 capacity between the top's 1.6-um straps is about
       10% of the layer for long runs (1.0 um of spacing to a wide strap),
       not the 60% that the plan counted, and CUGR does not model that
       spacing, so T24's M8 experiment (641 of overflow) was optimistic.
     - medium
     - None needed, since M8 stays closed (DR-31).
     - T24's record
   * - DR-33
     - The global-route stage repairs on placement parasitics, which T24
       read at -98.2 ps, while the route's own parasitics read -359.6 ps
       before and after the repair and -553.4 ps at the end of the stage
       (hold -133.9 ps at FF), since the routed clocks differ from the
       estimate (the export register files 110 to 198 ps late).
     - medium
     - The stage now ends with two sessions of its own
       (``flow/hla_top/grt_repair.tcl``): a full route and a setup repair
       on its parasitics, then a full route of the repaired netlist,
       whose guides the detailed route reads. On T28 they ran to their
       end and took setup from -513.0 to -415.8 ps on the final route;
       what is left is led by clock-gating checks that the reset
       synchronizer launches from the steady branch's end, which a
       repair cannot mend. On T37's tree the repair session stopped
       with RSZ-0074 (a net's global route rebuilt after the repair's
       own edit reached one pin), so the stage failed: open.
     - T28's global-route stage (runs/T26_top_straps.rst)
   * - DR-34
     - The ECO stage's search for cells beside a moved cell bucketed each
       cell by its west edge only, so a flop that abuts a moved cell from
       the west in another column was missed, which is the DRT-1231 case
       that the search is for.
     - low
     - Every cell is entered in each column that it spans
       (``flow/hla_top/eco.tcl``).
     - the first ECO stage on the routed top
   * - DR-35
     - The overflow report rounded each gcell's excess before summing,
       while CUGR's usage and capacity are fractional, so a gcell over by
       less than half a track counted as zero: T28's trial read 1,236
       where the unrounded sum is 1,424, and the old trial script, which
       summed first, gave T26 2,344 on the other measure.
     - medium
     - The excess is summed as it is and rounded where it is printed
       (``flow/hla_top/congestion.tcl``); T26 to T34 are restated on that
       measure, beside CUGR's own total.
     - the T26 to T34 record
   * - DR-36
     - The configuration said that the new sessions after the route stage
       repair hold as well; they repair setup only, and their resizing
       and Vt swaps can shorten hold paths, with nothing that reads hold
       before the detailed route.
     - medium
     - Comment corrected (``flow/hla_top/config.mk``). Hold is read at
       the end of the route session (``5_1_grt_routed_timing.txt``) and
       stays with the stage's repair and the top's ECO stage, as
       ``signoff/pending`` says.
     - the route session's hold figure on the next route
   * - DR-37
     - The two sessions after the route stage had not run as committed:
       the T25 study that was cited ran an earlier script with a hold
       repair, stopped inside it, and its route session read an
       unrepaired database.
     - medium
     - Run in full on T28 (its record); DR-33 cites that run.
     - T28's route stage
   * - DR-38
     - The repair session's comment said that the repair leaves the
       routes alone, but the resizer reroutes what it changes on global
       route parasitics; legalization after it moved cells with no route
       update, and a repair error was caught, so that a partly repaired
       database was written and stamped.
     - low
     - Comment corrected; the timing after legalization is no longer
       read on stale routes (the route session reads it on a full route),
       and a repair error stops the stage (``flow/hla_top/grt_repair.tcl``).
     - the stage's stamp, which ``flow/common/stage.tcl`` writes only
       after every command has ended without an error
   * - DR-39
     - The top's M6 offset was read from the lowest M6 shape of either
       net on the first slice: a slice whose lowest strap were VDD would
       put the top's VSS on the slice's VDD track, and slices at other
       heights were not checked.
     - low
     - The offset is read from each slice's lowest VSS strap, the
       slices must agree, and the top's pairs start with VSS
       (``-starts_with GROUND``, ``flow/hla_top/pdn.tcl``).
     - T34's floorplan with the revised script: VSS at 2.799 um and VDD
       at 3.183 um in the die, on the slices' straps
   * - DR-40
     - The new sessions routed with arguments of their own, not the
       stage's, so a change to the stage's route settings would give the
       detailed route guides made with other settings.
     - low
     - Both sessions route with ``GLOBAL_ROUTE_ARGS``.
     - ``flow/hla_top/grt_repair.tcl``
   * - DR-41
     - The changes cited runs (T26, T28 and a stalled hold repair) that
       no record in ``runs/`` held.
     - low
     - Recorded in the T26 to T34 record and the run table.
     - ``runs/T26_top_straps.rst``
   * - DR-42
     - The sweeper's four flush flags and its slot wait count were
       single flops without a gate of their own, on the middle block's
       region clock. The tree's branch step took the region gate as
       their branch and padded behind it, ahead of every group gate of
       the middle block (T38: registers 771.3 to 996.4 ps at SS).
     - high
     - The six flops take the sweeper's group gate.
     - T38 and T39 (``runs/T38_top_repairs.rst``); the early netlist
       clocks them from ``u_sweeper.group_clk``
   * - DR-43
     - An operation may now overtake a record that the ingress port has
       taken and the distributor has not yet sent, which the interface
       allows, but the bench's model never placed an operation ahead of
       an evicting record: two slices at a record every four cycles with
       evictions gave 30 export mismatches on a correct design.
     - medium
     - The model places an operation ahead of any record whose export is
       still owed; the specification's Design section says that the
       distributor's send order rules.
     - ``test=sweep`` (free slots with evicting records)
   * - DR-44
     - Comments said that a sweep never delays a record (a sweep can take
       a slice's last two credits), that four taken cycles mean a record
       every two or three cycles (a head record held for want of a
       credit also takes them), and that the route stage's repair
       reroutes what it changes.
     - low
     - Comments corrected.
     - ``rtl/top/hla_distributor.sv``, ``rtl/top/hla_sweeper.sv``,
       ``flow/hla_top/grt_repair.tcl``
   * - DR-45
     - An operation can take a slice's last two credits while a record
       of that slice is staged or queued behind another slice's head,
       so that record then waits for a credit at the queue head and
       holds every record behind it.
     - medium
     - Records spread over the slices at random while the sweeper ages
       flows out took 496.9 to 498.8 records per 1,000 cycles. An
       operation is armed and sent only for a slice with four
       credits, so that two stay for its records (specification,
       section Credits). The same draws then take 499.9 to 500.0.
     - ``test=sweep`` (``+test=sweep_rate`` alone)
   * - DR-46
     - While one slice's flush waits, no slice is swept, also those whose
       flush has ended.
     - low
     - Stated in the specification's Flush section, as the design has
       always behaved.
     - specification, section Flush
   * - DR-47
     - The new path from the queue head through ``slot_busy`` into the
       sweep's send decision fans out to the request registers, the
       credits and the flush pointers, as deep as the old
       ``record_pending`` path with more load.
     - low
     - Read on the laid-out top.
     - T39 (``runs/T38_top_repairs.rst``)
   * - DR-48
     - The sweeper sent an operation whenever the export queue had room,
       which tells nothing of the merger's spare beats. With records
       spread over the slices and one in two evicting, a flush's exports
       crowded the return buffers, evictions waited behind them with
       their credits out, and the distributor's queue head stalled:
       440.6 to 451.2 records per 1,000 cycles during the flush.
     - high
     - The merger keeps a balance of spare beats, and an operation is
       sent only while it is not negative, so that age-outs and flushes
       take at most half of the beats that evictions leave
       (specification, section Credits).
     - ``test=sweep`` (``+test=flush_rate`` alone)
   * - DR-49
     - The balance is one count for the whole merger and cannot see a
       backlog in one slice. Two slices at a record every four cycles,
       one in two evicting, are flushed, and each operation's exports
       went ahead of that slice's own evictions: 492.5 to 493.7 records
       per 1,000 cycles during the flush.
     - high
     - An operation is armed only for a slice that owes no export
       (specification, section Credits). The same case then reads 500.3.
       The bench's case, whose two slices' evictions come back to back,
       reads 496.7 to 499.1 in eight draws without the rule and 500.0
       with it.
     - ``test=sweep`` (``+test=flush_rate`` alone)
   * - DR-50
     - Each exported flow now costs an operation six cycles of the
       merger, so exporting sweeps run at half their earlier speed
       (a full-table flush with no traffic took 3,101 cycles and takes
       about 6,300), and the interface's SWEEP_INTERVAL row promised
       every interval from 16 up.
     - medium
     - The SWEEP_INTERVAL row states the cost of an exported flow and
       the interval that it needs.
     - interface, SWEEP_INTERVAL
   * - DR-51
     - The balance can be negative when the middle block's gate closes,
       so the first operation after an idle spell waits for it.
     - low
     - No change. The sweeper's wake opens the gate and the balance
       comes back one beat a cycle, 48 cycles at most. Stated in the
       specification, section Credits.
     - specification, section Credits
   * - DR-52
     - At exactly two records in three evicting, evictions take every
       beat, so a flush waits there as well, where the text said more
       than two in three.
     - low
     - Text corrected.
     - specification, section Credits
   * - DR-53
     - Half of the spare beats holds only over a long stretch: after a
       quiet spell a cap of 31 let about 79 rows of operation exports
       go out in one burst.
     - low
     - The cap is 7, and the text says over any long stretch. The
       spread and pair cases hold their rate with it.
     - ``test=sweep`` (``+test=flush_rate`` alone)
