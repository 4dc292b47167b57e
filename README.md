# hannayite-int

An in-band telemetry hop-latency aggregation engine for a carrier switch
ASIC, in ASAP7 at 943 ps (1.06 GHz). It takes two-beat INT records on a
256-bit AXI4-Stream port, keeps per-flow histograms of hop latency for up to
1,024 flows in four hardened flow slices (`hla_slice`) under a shared top
(`hla_top`), and exports a flow's statistics to the CPU-port collector when
the flow is evicted, aged out or flushed. The engine holds 32 SRAMs and
sustains one record every two cycles (530 M records/s) even when every flow
hashes to one slice.

![detailed route of the revised top (T42, 695.03 x 140.94 um): the export queue in the west strip, slices 0 and 1 with the channel between them, the middle block with the key store, slices 2 and 3](runs/top_routed_t42.png)

The design is **not signed off**. The first full pass (`S13`, `T20`)
reached GDS and a whole `signoff` run at both levels and failed at both,
and its figures set the revision that the repository now holds:

- a new outline. The slice stacks its flow-table ways on the sketch
  banks (four SRAM columns, 114.86 x 140.40 um at 58%) and places its
  pins by script in a fixed order. The die is 694.44 x 140.94 um
  (97,874 um2, 4.93:1), within the outline goals that the top's limits
  now hold;
- a new clock structure. The RTL puts every top register behind a region
  gate and one group gate (11,456 flops, none with fewer), and each SRAM
  clock behind a gate of its own; the top's tree pads behind the group
  gates rather than ahead of them;
- checks that the first pass lacked: power ratios with extracted
  parasitics and a budget per contributor, clock slew at every tree pin,
  utilization per level and of the die, flat timing counting port budgets
  from the top's own registers, bench checks of SRAM writes and of gated
  clock edges at idle, and the hand-off views (`make views`).

The revised slice (`S15`) passes its whole sign-off run (`SIGNOFF
PASS`), and passed again when `S16` rebuilt it from a clean build folder
with identical views and when `S17` judged it once more in the build of
the top's last run: its tree puts the port registers at 275.8 ps at SS,
and its views are committed under `views/`. `S18` rebuilt it again from
a clean build folder with identical views. Its sign-off runs follow the
engine's bench: `S18` failed the gate-level bench's `test=sweep` at seed
2, where the bench's model had lost the place of a sweep of a busy set
once the paced sweeper sent an evicting slice's sweeps later, and `S19`
passed it with the model's longer history (commit `76c3958`). The
slice's power moved with the bench's activity (24.302 mW against the
26.464 that `S15` recorded) and was recorded again, and `S20`, the whole
run once more with that bench, gives `SIGNOFF PASS` (29 checks,
`runs/S20_signoff.txt`). The revised top was
laid out on those views with every repair of the RTL and constraints
before the operations' pacing (`T41`, from synthesis, RTL and flow of
commit `03d35c7`): the region
gates' enables from registers beside them, the sweeper's slot rule and
per-slice flush walk, an operation sent only to a slice with four
credits, the TAP's falling-edge update, `scan_en` timed in shift and
30 ps of pin skew between `core_clk` and `reg_clk`. Its slices' feeds
stand within 7.3 ps of the registers' mean, its global route keeps 2,263
of overflow (1,203 on M4 in the middle block), and its detailed route
ends with 284 violations, nearly all in the channel between slices 0
and 1, most of them shorts against the slices' edges. Setup misses by
686.8 ps at SS on the routed top's own extraction, led by a counter's
enable into a clock gate's region copies across the middle block.
Its ECO stage repaired the routed top on its own extraction to
-494.0 ps at SS with hold met (+3.6 ps at FF), but its detailed route
of some 9,600 nets had not ended when these figures were written, so
`T41` has no final database or sign-off run. `T42` lays out the paced
RTL from synthesis: setup -193.6 ps at SS after the tree's repair, and
-368.9 ps with hold -70.7 ps at FF and an overflow of 4,383 (nearly
twice `T41`'s, two thirds of it in the channel between slices 0 and 1)
at the end of its route stage. Its detailed route took 6 h 1 min and
ends with 1,545 violations, 1,533 of them in that channel, and its
routed top reads setup -544.7 ps at SS and hold -174.7 ps at FF on its
own extraction; the ECO stage was stopped in its repair, since it could
not end before the session did, so
`T42` has no final database or sign-off run yet. The last whole sign-off
run of the top (`T39`, the RTL before the credit change, its final database written from the route
without the ECO stage) passes DRC, the outline goals, the power grid,
equivalence and the gate-level bench, and fails routing, LVS (10
shorts), timing, clocks and electrical rules. Section "Status" lists
what is closed and open, and `signoff/pending` holds every miss with its
figure.

## Targets and results

The function figures were measured on the RTL and bench of commit
`161489a`. The layout figures come from the
runs recorded in `runs/`, each made with the flow scripts committed with
its record. Figures of the first full pass (`S13`, `T20`) belong to the
outline and clock structure that the revision replaced, and are marked
so. Timing figures rest on the SRAMs' typical-only Liberty and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hot-slice throughput | at least 499.5 records per 1,000 cycles | 500.0 | bench `test=hot_slice` |
| Record rate while the sweeper ages flows out | at least 499.5 records per 1,000 cycles, records spread over the slices | one flow per slice, slice drawn at random for each record, AGE_LIMIT 0: 500.0 and 500.0; 64 flows at AGE_LIMIT 3: 500.0 (sixteen draws of each at `8616777`, before the pacing: 499.9 to 500.0) | bench `test=sweep` (`+test=sweep_rate` alone) |
| Record rate during a flush or sweep, one record in two evicting | at least 499.5 records per 1,000 cycles, records spread over the slices | full table, each new flow's slice and set drawn at random: flush 499.9 and 499.8 (windows of 15,141 and 15,221 cycles), sweeper at interval 16 and AGE_LIMIT 0: 500.0 (36 draws of each: 499.6 to 500.0; 436.8 and 474.0 before the pacing); records on slices 0 and 1, each flushed: 500.0 (eight draws: 500.0; 496.7 to 499.1 without the slice rule) | bench `test=sweep` (`+test=flush_rate` alone) |
| Bench | every run passes | 12 of 12, and the six runs of the bound-check bench (SRAM writes, gated clock edges at idle and at rest after a record) | `make bench`; `[[extra_bench]]` |
| Sweeps and flushes beside traffic | slices left idle by records are swept and flushed, a slice at a record every two cycles is not | records spread over the four slices (each slice a record every eight cycles) at SWEEP_INTERVAL 16: every idle flow aged out in 2,878 to 2,892 cycles, a flush ended 2,392 cycles after CTRL.FLUSH; two slices at a record every four cycles: 2,942 to 2,956 and 2,560 cycles, with one record in two evicting: 13,643 and 14,237 and 2,808 cycles; slices 1 to 3 flushed in 2,441 cycles beside slice 0 at a record every two cycles | bench `test=sweep` |
| BIST request with tck stopped | REQ from the falling edge in Update-DR | the run starts and ends with tck stopped low (DONE 2,711 cycles after the drain) | bench `test=mbist` |
| Coverage | 90% of lines and branches | top 99.7% and 97.6% (1,140 of 1,144 lines, 610 of 625 branches), slice 100% and 100% | `signoff --only coverage` |
| Mutants | at least 85% caught | top 29 of 30 (one proved equivalent), 19 of 20 in control; slice 28 of 30, 20 of 20 in control | `make mutants`; `signoff --only mutants` on the slice |
| Slice cells (HOPS = 4) | about 24,000 | 17,516 synthesized | `S01` |
| Top's own cells | about 17,000 | 39,152 synthesized at freeze, about 39,250 after the revision | `T01` |
| Placed instances | about 113,000 | slice 21,002 cells and SRAMs, taps aside (`S15`); top's own 58,967 at the global route, taps and end caps included (`T28`), 64,608 routed on the first pass (`T20`) | `S15`, `T28`, `T20` |
| Die outline | 96,700 to 104,300 um2, aspect 4.5 to 5.5 | 694.22 x 140.94 um, 97,844 um2, 4.93:1 with `S15`'s signed-off slices (`T28`); first pass 741.04 x 129.60 um, 96,039 um2, 5.72:1 | `T28` |
| Slice outline | near 58% | 120.64 x 140.40 um, 57.0% at the floorplan with flops counted as scan twins, 60.4% routed | `S15` |
| Slice global route | no overflow | 0 | `S15` |
| Slice insertion at the port registers | as low as the tree allows (the top pads to it) | 275.8 ps at SS, 166.3 ps at FF (`S14`: 375.4 and 204.1 ps) | `make slice-insertion` on `S15` |
| Slice routed timing (sign-off) | setup and hold at least 0 in every mode and corner | setup +34.0 ps at SS, hold +4.2 ps at FF | `S15` |
| Slice clocks, electrical, DRC (sign-off) | clean | pass; port skew 24.5 ps at SS (47.15 ps allowed) | `S15` |
| Slice routing, LVS (sign-off) | clean | 0 router violations, 0 shorts, 0 opens | `S15` |
| Slice IR drop (sign-off) | at most 0.5% | VDD 0.28%, VSS 0.23% | `S15` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (`S15`); 29 passed (`S16`, `S17`); `S18`, with the paced engine RTL in its bench: SIGNOFF FAIL, gatesim (`test=sweep` at seed 2) and record failed; `S19`, with the model's longer history: gatesim passes, record open on the power figure (24.302 against 26.464 mW), recorded again after it; `S20`, the same slice and bench: SIGNOFF PASS, 29 checks passed | `S15` to `S20` |
| Top global route | no overflow | 2,263 (`T41`, CUGR's own total 1,022), as the sum of every gcell's excess, 1,203 of it on M4 in the middle block; `T39` 3,600 on the same flow with another placement; `T28` 2,116; trial routes with ideal clocks: 1,424 with the top's M6 straps on the slices' tracks (`T28`); M8 stays closed to signals, as the requirements keep it for power | `T41`, `T39`, `T26` to `T36` |
| Top detailed route | no violation | 1,545 after five rounds (`T42`), 1,533 of them in the channel between slices 0 and 1; 284 (`T41`), 275 of the 279 in its report in the channel between slices 0 and 1; `T39` 512 | `T42`, `T41`, `T39` |
| Top after clock tree | 30 ps slice skew, 47.15 ps port skew | `T42` (paced RTL): registers 825.0 to 863.9 ps at SS and 502.3 to 537.0 ps at FF, every slice feed within 8.4 ps between the corners, setup -193.6 ps after the tree's repair; `T41`: registers 803.5 to 843.0 ps at SS and 496.8 to 541.0 ps at FF (5% to 95%); every slice feed within 7.3 ps of the registers' mean between the corners; setup -261.4 ps after the tree's repair, -379.0 ps and hold -37.1 ps at the end of the route stage's own part, -543.5 ps and -48.9 ps after its repair sessions | `T42`, `T41` |
| Power ratios | idle 15%, quarter load 40% of full load | first pass (`T20`), with both levels' extracted parasitics: idle 27.3%, quarter load 47.1% (standard cells 5.367, 9.269 and 19.694 mW); the budget per contributor fails on the top's and the slices' ungated clock | `make power-ratios` on `T20` |
| Memory BIST on the final netlists | passes, every SRAM tested | first pass (`T20` with `S13`): 5 runs through the TAP, 32 of 32 SRAMs read and written at every word; stuck bits in a flow-table way, a sketch bank, a key store SRAM and an export queue file each named in `MBIST_STATUS` | `make mbist-gates`, `make mbist-faults` on `T20` |
| Four-state reset | no control output unknown after reset | 11 of 11 known on the revised RTL and on `T20`'s final netlists | `make reset-x` |
| SLVT share, gated flops | at most 32%, at least 90% | first pass: engine 12.3% and 98.9% | `make figures` on `T20` |
| Utilization per level | slice 55% to 61%, top's own 47% to 53%, die 51% to 55% | slice 60.4% (`S15`); first pass: top's own 65.2%, die 55.5% | slice half of `make figures` on `S15`; `make figures` on `T20` |
| Clock slew at every tree pin | at most 60 ps | slice 58.1 ps at SS, 53.1 ps at FF, 52.8 ps at TT (`S15`); first pass: top `core_clk` 369.6 ps at SS (435 pins over) | slice half of `make figures` on `S15`; `make figures` on `T20` |
| Top routed timing, routing, DRC, LVS, clocks (sign-off) | clean | `T39` (final database from the route, ECO stage left out): setup -421.6 ps at SS (701 endpoints), hold -106.0 ps at FF (917), 801 slew pins at SS, port skew 107.0 ps at SS, clock slew 61.6 ps at TT (2 pins), 558 router violations by sign-off's count, in the channel between slices 0 and 1, 10 shorts; DRC deck, power grid, IR drop (0.98%), equivalence and gate-level bench pass; first pass (`T20`): setup -165.4 ps, hold -6.4 ps, 1,506 router violations, 66 shorts, DRC 12 rules | `T39`, `T20` |

Runs and commits: each record in `runs/` names the flow it ran with.
The first pass's records were added by S13 `4731573` and T20 (the commit
that added `runs/T20_top_grt_setup.rst`, flow of `578c3f0`). `S14` ran
with the slice flow of commit `6046198` and the ECO setting of
`9011e6c`, and its figures were added by `f406b98`. `T22` (a) ran with
the top flow of `cb1b663` and the RTL of freeze; `T22` (b) placed and
routed with the flow of `0ccf11d` and the revised RTL of `3d4ed1b`, and
built its tree with the flow of `85c6a40`. `S15` ran with the slice
flow of commit `c00e7ac`, and its sign-off and views were committed by
`736ad36`. `T24` ran with the RTL of merge `d5b2a7d`, the route stage of
`4cf53ac` and the tree of `ae013b8`; `T26` to `T36` and `T28`'s route
stage ran with the RTL of `40ed4ac` on `S15`'s signed-off views, `T26`
with the flow of `4565bcc`, `T28`'s floorplan and placement with the flow
of `973ed97`, and its tree and route stage with the flow of the merge that
added their record; `T37` with that flow and the chain-cutting passes of
the merge that added its record, plus diagnostic lines that print why a
chain is passed over and do not change the database; `T25` ran with the
flow and RTL of
`ced60fa` on the views of `S15`'s first pass, before the sweep lead of
DR-29 (`dd53f56`). `S16` rebuilt the slice with the flow of `1e745b2`,
and `T38` ran with the RTL and flow of `97f2ebc`. `T39` ran with the RTL
and flow of `f39f71c`; its final database was written by hand from its
route, without the ECO stage, and its sign-off run used the configuration
of that commit. `T40` reused `T39`'s placement with an uncommitted form
of the feed padding. `T41` ran with the RTL and flow of `03d35c7`, and
`S17` is the slice's sign-off run (`signoff` 1.6d) in `T41`'s build on
the slice that `S16` built. `S18` rebuilt the slice at `b56838e` (its
files those of `S16`), `S18`'s and `S19`'s sign-off runs used the bench
of `80d59d3` and `161489a`, and `T42` ran with the RTL and flow of
`177f600` (the last phase of its route stage by itself with the stage's
own command after a session's end, as its record says), with `S20` the
slice's sign-off run in its build. The function figures
of the last RTL (coverage, mutants and bench) were measured at
`161489a`, and its bound checks at `7da7fdb`, whose RTL differs in the
credits that an operation needs and in the operations' pacing.

## Status

RTL freeze was declared at commit `01bb4ce`. The RTL was changed after
it, for reasons from T20's reports and the review (DR-19 in
`doc/design_review.rst`, T20's power ratios and setup report): region
gates ahead of the top's group gates, every top register behind two gate
levels, each SRAM clock gated with its access, the export queue's BIST
controls registered in the west strip, and one kept reset register per
slice (merge commit `3d4ed1b`). The bench compares the revised RTL with
its reference model as before and adds a bound-check bench for SRAM
writes and gated clock edges at idle. A second change after freeze, with
T23's tree as its reason (DR-28), launches each region gate's enable
from one register beside the gate, loaded with the region's activity and
a one-cycle lead of its outside events, and registers the sweep timer's
lead (DR-29; merges `d5b2a7d`, `8db65f2`, `dd53f56`); the bound-check bench compares the new enable
with the old formula in every cycle. A third change repairs three faults
that the bench had not shown: a slice that took a record every four to
eight cycles was never swept and a flush never ended under such traffic,
since the sweeper dropped an operation whenever a record for its slice
was on its way; one busy slice held every other slice's flush at set 0;
and the TAP took the instruction and `REQ` at the rising edge that leaves
Update-IR and Update-DR, so a request waited while `tck` was stopped. An
operation now waits up to four cycles for a request slot of its slice in
which no record beat falls, each slice's flush walks its own sets, and
the TAP updates on the falling edge (commits `ac288e0`, `f39f71c`). A
fourth change keeps the records' rate while the sweeper ages flows out:
an operation's two credits come back only once its exports have left
the return buffer, so an operation that took a slice's last credits held
a record of that slice at the queue head, and every record behind it
(496.9 to 498.8 records per 1,000 cycles with the records spread over
the slices). An operation is now armed and sent only for a slice with
four credits (commit `8616777`). A fifth change keeps the rate during
a flush or sweep of a full table while one record in two evicts: the
sweeper sent an operation whenever the export queue had room, and the
merger, which moves one row a cycle, let the operations' exports crowd
the return buffers ahead of evictions, whose credits then stayed out
(436.8 records per 1,000 cycles during the flush). Operations are now
paced by a balance of the merger's spare beats and armed only for a
slice that owes no export (commits `97c8315`, `a27165d`; DR-48, DR-49).
The specification's Credits section now also says that a slice whose
evicting records keep three credits out is not swept and its flush
waits. The top's SDC now times `scan_en` in shift with its 6 ns budget and counts
30 ps of pin skew between `core_clk` and `reg_clk` on every path between
them (implementation plan, section Clocks and modes). The bench has a
test of each fault that failed before the change.

Closed:
- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  implementation plan (`doc/plan.rst`) with the revised outline, the
  power budget per contributor and the clock-tree limit, and the review
  table (`doc/design_review.rst`, DR-01 to DR-53);
- the whole RTL at full size, with `HOPS` = 4, and the self-checking bench
  and reference model, with mutants and coverage passing;
- constraints for `func`, `mbist` and `shift` at both levels; the top's
  SDC limits clock slew to 60 ps on every tree pin, times `scan_en` in
  shift and counts 30 ps of pin skew between `core_clk` and `reg_clk`;
- the revised slice, signed off (`S15`, `SIGNOFF PASS`, and again when
  `S16` rebuilt it from a clean build folder with identical views, and in
  `S17`, run in `T41`'s build, `runs/S17_signoff.txt`): four SRAM
  columns, pins placed by `flow/hla_slice/pins.tcl` in a fixed order, an
  outline that counts flops at their scan twins, and `SIGNOFF PASS`
  again with the paced engine's bench in `T42`'s build (`S20`,
  `runs/S20_signoff.txt`), a tree within 60 ps of
  clock slew at every pin at SS, route and ECO stages with no router
  violation, GDS, abstract and timing views (committed under `views/`);
- the revised top's outline, judged at a trial global route (`T22`), and
  its flow after the review: the flow's timing reads run-time Liberty
  copies in which a held-open gate passes its clock (`make top-liberty`,
  DR-21), the tree keeps its levels alike below the gates and pads behind
  the group gates (DR-22), a buffer drives each SRAM's clock pins behind
  its gate (DR-24), and region gates are not copied (DR-25); after
  `T23`: the region gates' enables from registers beside them (DR-28,
  met on `T24`'s tree), the route stage's repair on placement parasitics
  inside one incremental pair, which ends with a database (OpenROAD
  stopped twice in the repair on the route's parasitics), the scan
  chains ordered by leaf net after the tree (the scan inputs under 5 ps
  of hold fell from 5,655 to 843 on `T23`'s tree), the hold-chain guard
  read over every path group (DR-30), the slice reset registers and the
  region gates moved beside their loads after placement, and the top's
  ECO stage (`make top-eco`, written, not yet run on a routed top);
  after `T25`: the top's M6 straps on the slices' tracks, read from the
  placed slices (trial route overflow 2,344 to 1,424, `T26` and `T28`),
  and the route stage's setup repair on a full route's parasitics in two
  sessions of its own, whose last route the detailed route reads (DR-33,
  run on `T28`), with the review's findings DR-35 to DR-41 fixed; the
  tree's delay chains cut back to the mean in passes until none is cut
  (`T37`: 179 delay buffers removed, registers 130 ps earlier at SS);
  after `T39`: the slice feeds padded in rounds of half the measured
  count (`T41`: every feed within 7.3 ps, where `T39` left slice 2
  296 ps late) and the ECO stage's detailed route on twelve threads;
- the project's own scripts, each with a planted fault that it catches:
  flat timing with port budgets from the top's own registers
  (`make flat-timing`), layout figures with utilization per level and of
  the die, clock slew at every tree pin and gated flops (`make figures`),
  four-state reset, memory BIST on netlists with every SRAM exercised
  and a stuck bit in one SRAM of each kind read back through the TAP
  (`make mbist-gates`, `make mbist-faults`), power ratios with both
  levels' extracted parasitics and a budget per contributor, SRAM
  enables (`make sim-checks`), scan shift through every chain
  (`make scan-shift`), and the hand-off views (`make views`, with
  `make views-faults`);
- the integration notes (`doc/integration.rst`), written from the first
  pass's figures.

Open (each with its figure in `signoff/pending`):
- the top laid out with every repair, the operations' pacing included:
  `T42` (RTL and flow of `177f600`, from synthesis on the views that
  `S18` rebuilt) had built its tree (setup -193.6 ps at SS after the
  tree's repair, every slice feed within 8.4 ps of the registers' mean)
  and ended its route stage at -368.9 ps at SS, hold -70.7 ps at FF and
  an overflow of 4,383, with slice 0's feed 120.9 ps late at SS after
  the stage's last full route; its detailed route (6 h 1 min) ends with
  1,545 violations, 1,533 of them in the channel between slices 0 and 1,
  and the routed top reads setup -544.7 ps at SS, hold -174.7 ps at FF
  and 1,049 pins over slew on its own extraction. Its ECO stage (stopped
  in its repair, since it could not end before the session did; `make
  top-final` starts there), final
  database and the whole sign-off run of the top are still to come (`make top-final`, then `make signoff`),
  and the pending rows of the top give `T41`'s and `T39`'s figures until
  then. `T41` (the RTL before the pacing) reached the ECO's repair,
  -494.0 ps at SS with hold met, and its route of the ECO did not end;
- the top's route: on `T42`, 2,961 of the route stage's 4,383 of
  overflow lie at x 125 to 175 um, the channel between slices 0 and 1,
  into which slice 0's pins face. The cells in that channel grow from
  1,913 at placement to 3,484 at the end of the route stage, 1,223 of
  them hold buffers (853 of those end at the export's arrival
  registers), while the export's register-file clocks move from 58.2
  to 117.1 ps after the mean at FF (`runs/T42_top_pacing.rst`).
  `T41`'s global route keeps 2,263 of overflow (CUGR's
  own total 1,022), 1,203 of it on M4 in the middle block and 313 beside
  slices 0 and 1, and its detailed route ends with 284 violations,
  275 of the 279 in its report in the channel between slices 0 and 1
  (x 140 to 180 um, y 80 to 120 um), most of them shorts against the slices' edges. `T39` ended
  the same way in the same channel (overflow 3,600, 512 violations), and
  its sign-off run read 10 shorts there. The ten trials of `T26` to `T36`
  found no change that cleared that channel;
- the top's timing: on `T41`'s routed top setup misses by 686.8 ps at SS
  and by 315.4 ps at FF, and hold by 56.3 ps at FF, before the ECO. The
  worst paths run from `u_counters.amount_held` into the enables of a
  clock gate's region copies across the middle block (474 ps of slew at
  the gate on the route), and from the CSR's configuration registers on
  `reg_clk` into the distributor's request data (`T39`'s sign-off:
  `u_csr.cfg_sweep_interval[6]` to `u_distributor.req_data[8]`,
  -421.6 ps, through the sweeper's stop compare and the send decision).
  The route session's repair does not survive its own full route
  (DR-33): on `T41` it took the fresh route from -562.4 to -291.7 ps, and
  the route of the repaired netlist read -543.5 ps again;
- the top's clocks and electrical rules (`T39`'s sign-off): port skew
  107.0 ps at SS (432 of 535 port registers, the export's output
  registers early), clock slew 61.6 ps at TT on two pins, 801 pins over
  the slew limit at SS;
- the power ratios on the revised netlists: the budget's quarter-load
  projection must take the middle block's region gate open in every cycle
  at quarter load (DR-22), and the delay cells on the slices' feeds and
  `reg_clk`'s root run in every cycle;
- the utilization bars leave little room between them (DR-23);
- region fences are not made (DR-25);
- release 1.0: not made, since the top is not signed off.

No scripts or patches of earlier ECOs or metal changes are kept outside
the build: the slice's ECO and clock ECO (`flow/hla_slice/eco.tcl`,
`flow/hla_slice/eco_clock.tcl`) and the top's ECO stage
(`flow/hla_top/eco.tcl`) are stages of the flow that `make` runs.

Weaknesses that are known and kept:
- in the slice's tree, the seven ungated port registers sit behind ten
  delay buffers ahead of the root gate, which run in every cycle, and the
  clock gates sit three buffer levels below the root gate (`S15`);
- the top's timing views leave the slices' own trees out of their clock
  arcs, so they understate the latest insertion by about 400 ps at SS
  (`doc/integration.rst`);
- the power check reads every net's parasitics, but the idle run drives
  `ing_tdata` toggling while `ing_tvalid` is low (0.095 mW at the top's
  port buffers on `T20`);
- the bound-check bench runs as an extra bench, so it does not bind at a
  release and `make bench` does not run it, and its comparison of each
  region gate's enable with the old formula binds to the RTL's kept
  module, so the mutant runs, which flatten the design, rely on its edge
  counts instead;
- the memory BIST record ran on the first pass's final netlists (`T20`
  with `S13`); the revised levels have no final netlist of both yet;
- mutants that survive: in the slice, the request unit's reset copy
  stuck at 1 (two), which no port shows, since the distributor is reset
  two register stages earlier and sends nothing until the flow-table
  clearing ends; at the top, slice 1's BIST element count stuck in its
  last-element compare (the four slice engines run the same sequence
  and the top leaves TEST only when all are done) and, among the control
  mutants, the sketch terms of slice 3's busy flag stuck at 0 (the wake
  hold outlasts them by a cycle). One more top mutant is proved
  equivalent. A wake term held high (a slice kept awake after its last
  record) is caught only by the bound-check bench's rest after a record.
  By the main bench alone, which binds at a release, the top catches
  86.7% (85.0% in control) and the slice 86.7%;
- the bench's model accepts a sweep or flush operation ahead of any
  record of its slice whose export is still owed, with no bound on how
  far ahead, so a reorder across sets shows only where an operation's own
  set reveals it, and it cannot place an idle flow that ages out in the
  same set as a busy one, so the rate runs keep the two apart; the
  free-slot runs still pass with the sweeper's export-room check
  removed;
- with the records spread over the slices while the sweeper ages flows
  out, `ing_tready` still falls for one or two cycles in 7 of 16 draws of
  one flow per slice and 4 of 16 of 64 flows, in the first sweep pass,
  where 1,020 age-outs need more beats than the export port carries; the
  rate stays at 499.9 or more, and the test judges the rate, not these
  drops;
- the record rate during a flush or sweep with one record in two
  evicting holds with little margin: the lowest of 36 draws of each case
  reads 499.6, with `ing_tready` low for up to 13 cycles of a
  15,000-cycle flush;
- operations that export now run at half their earlier speed: a flush
  of a full table with no traffic takes about 6,300 cycles (3,101
  before the pacing), and an exporting sweep needs 24 cycles of interval
  for each flow that an operation exports (DR-50);
- the bench's flush-end check (`flush_wait`) counts every export that
  the model still owes, evictions too, so it reports a miss when it is
  read while records still evict; the rate runs drain the exports first;
- the bench's model places sweeps that export nothing from a history of
  8,192 records per set, four passes at one record every two cycles, and
  drops older ones without an error; where the history held 2,048, the
  free-slot runs with evictions failed at eight of twelve seeds once the
  slice rule sent an evicting slice's sweeps later (commit `76c3958`). It
  still accepts an age seen above its own while sweeps may be pending,
  so two planted faults of the age update on way 1 pass
  `+test=sweep_evict` at some seeds, though `test=sweep` catches them at
  every seed tried. That run allows five sweep passes for an evicting
  slice's idle flows, one more than the other age-out runs, since the
  slice rule skips the slice's turns while it owes an export;
- the tree's branch step takes the first clock gate above a register as
  its branch and does not check that every top register stands behind
  two gates (DR-42).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and GNU make.

| Command | What it does |
|---|---|
| `make -j2 ci` | the landing checks: bench of both levels, mutants, the slice through placement with its floorplan and scan checks, and the early sign-off of both levels |
| `make bench` | the bench on the RTL through `signoff` |
| `make slice-place`, `make top-place` | a level through placement |
| `make slice-grt`, `make top-grt` | a level through global routing |
| `make slice-eco` | the routed slice repaired on its own extraction (port-register clocks, slew, setup, hold) and routed again |
| `make slice-final`, `make slice-abstract` | the slice routed, with GDS, abstract and timing views |
| `make slice-insertion` | the routed slice's insertion delay at its data ports, at SS and FF |
| `make top-liberty` | the run-time SEQ Liberty copies that the top's flow reads (the ICG arcs without their when condition) |
| `make top-cts`, `make top-route-grt`, `make top-route` | the top's clock tree, global route and detailed route |
| `make top-eco`, `make top-final` | the routed top repaired on its own extraction and routed again where it changed, then its GDS |
| `make` | both levels to GDS, the slice's views first |
| `make signoff` | both levels to GDS, the whole `signoff` run of each, then the project's own checks on the final netlists and the hand-off views |
| `make reset-x`, `make sim-checks` | the project's simulation checks |
| `make mbist-gates`, `make mbist-faults` | memory BIST through the TAP on both levels' netlists, and a stuck bit in one SRAM of each kind |
| `make flat-timing`, `make figures` | flat timing across the levels and layout figures |
| `make views`, `make views-faults` | the hand-off views of both levels from their final databases and sign-off's extraction, and their bad-input cases |

The test command is `make -j2 ci`, which `.ci/run` calls. From a clean
clone of commit `91e7de5` with an empty `HOME` it passed in about 50
minutes on this 15-core machine, beside the top's detailed route on
twelve threads (about 26 minutes at `8b20592`); the commits after it
change documentation, run records and the pending list only. `build/` may be a
link to a cache folder; every stage reruns when the content of its
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/`, `models/` own SRAM simulation models |
| `tb/` | bench and reference model |
| `constraints/` | SDC of each level, for every mode |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts of each level |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `views/` | the routed slice's abstract and timing views, copied from the slice's abstract step (`make slice-abstract`) |
| `designs/` | design descriptions read by `signoff` |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | specification, interface, plan and review |
| `runs/` | run table, run records, report excerpts and layout pictures |
