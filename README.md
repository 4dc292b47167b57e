# hannayite-int

An in-band telemetry hop-latency aggregation engine for a carrier switch
ASIC, in ASAP7 at 943 ps (1.06 GHz). It takes two-beat INT records on a
256-bit AXI4-Stream port, keeps per-flow histograms of hop latency for up to
1,024 flows in four hardened flow slices (`hla_slice`) under a shared top
(`hla_top`), and exports a flow's statistics to the CPU-port collector when
the flow is evicted, aged out or flushed. The engine holds 32 SRAMs and
sustains one record every two cycles (530 M records/s) even when every flow
hashes to one slice.

![placed top: the export queue's register files and output stage in the west strip, slices 0 and 1, the middle block with the key store, slices 2 and 3](runs/top_placed.png)

The design is **not signed off**. On this machine both levels were
rebuilt from the committed flow (`S13`, `T20`). The slice is routed and
repaired by an ECO stage on its own extraction, then routed again: its
whole `signoff` run passes 23 checks, the DRC deck and clocks among them,
and leaves 142 router violations with 19 shorts, setup -1.6 ps, hold
-7.5 ps at the BIST status registers and 7 pins over the slew limit. The
top's latest whole `signoff` run (`T20`) passes structure, crossings,
IR drop, SDC, the gate-level bench and now both equivalence checks. It
fails on setup (-165.4 ps at SS on 1,228 endpoints, -12.7 ps at TT on
one; `T19`: -431.7 ps), hold (-6.4 ps at FF on one endpoint), slew (615
pins), port skew and clock-pin slew, routing (1,506 router violations
after three rounds on a global route with 6,041 of overflow), LVS (66
shorts) and DRC. Its final netlists pass the project's own scan shift,
reset, memory BIST and SRAM enable checks; the power ratios miss their
limits (idle 31.0%, quarter load 49.8%), since the top's clock delay
cells ahead of the clock gates draw 3.0 mW in every run. Section
"Status" lists what is closed and open.

## Targets and results

The function figures come from the RTL of commit `01bb4ce`, which the later commits leave unchanged, and from the bench of commit `5e0c956`, which added two checks to it. The
layout figures come from the runs recorded in `runs/`, each made with the
flow scripts committed with its record. Timing figures rest on the SRAMs'
typical-only Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hot-slice throughput | at least 499.5 records per 1,000 cycles | 500.0 (499.9 during a sweep of the other slices) | bench `test=hot_slice`, `test=sweep` |
| Bench | every run passes | 12 of 12 | `make bench` |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| Mutants | at least 85% caught | top 27 of 30, 19 of 20 in control; slice 26 of 30, 20 of 20 in control | `make mutants`; `signoff --only mutants` on the slice |
| Slice cells (HOPS = 4) | about 24,000 | 17,516 synthesized | `S01` |
| Top's own cells | about 17,000 | 39,152 synthesized | `T01` |
| Slice placed setup at SS, 943 ps | WNS at least -47 ps | +72.5 ps with scan (`S09`); after global route with the tree buffers beside their loads and setup and hold repair: setup +1.9 ps, hold -6.3 ps | `S10` |
| Slice routed timing (sign-off) | setup and hold at least 0 in every mode and corner | setup -1.6 ps at SS (2 endpoints, func and mbist), hold -7.5 ps at FF (6) and -1.8 ps at TT (1) at the BIST status registers' scan inputs; shift passes (`S13` after its ECO; `S12`: -10.2 and -2.9 ps) | `S13` |
| Slice clocks (sign-off) | clock-pin slew at most 60 ps, port skew 5% of the period | every item met; the check failed only on a stale pending row, removed since (`S13` after its ECO; `S12`: 60.067 ps and 88.3 ps) | `S13` |
| Slice routing, DRC, LVS (sign-off) | clean | 142 violations, deck passes, 19 shorts (`S13` after its ECO's new route; the route stage alone leaves 23, as `S12`) | `S13` |
| Slice IR drop (sign-off) | see the limits | pass (`S13`; `S12`: 2.81 mV, 0.40%) | `S13` |
| Top placed setup at SS, 943 ps | WNS at least -47 ps | -18.9 ps (TNS -434.0 ps) (`T19`, whose placement `T20` keeps; `T16`: -1.7 ps) | `T19` |
| Top after clock tree | 30 ps slice skew | registers 626.4 to 666.4 ps at SS (5% to 95%), 697 delay cells; setup -14.4 ps, hold -82.0 ps after the tree's repair (`T19`, kept by `T20`); on the global route, with the feeds set again there, the slices sit +10.6, +7.0, +18.9, +20.4 ps from the registers' mean at SS and +10.2, -1.8, -34.8, -23.7 ps at FF (slice 2 outside 30 ps at FF); on the final netlists, flat, the slices' port registers sit +36.5, +20.4, +30.0, +77.2 ps from the top's registers at SS and +35.2, +11.7, -22.0, +27.7 ps at FF (slices 0 and 3 outside) | `T20`; `make flat-timing` |
| Slice global route | no overflow | 0 with scan after 15 rounds, on the floorplan that keeps the band over the last bank free (`S08`) | `S10` |
| Top global route | no overflow | 6,041 (CUGR); after setup repair (buffer removal skipped), hold repair at a 15 ps margin and 79 delay cells: setup -54.7 ps (TNS -1,533.0 ps; `T19` without setup repair: -347.1 ps), hold +15.1 ps at SS and -9.8 ps at FF (one endpoint, `u_export.ready_seen`) | `T20` |
| M6 corridor use over slices 0 to 3 | at most 63% | 30.1%, 59.9%, 29.9%, 0% of 1,120 tracks | `T11` |
| Die | about 5:1, 53% | 735.80 x 129.60 um, 5.68:1, 53.1% on the routed slice's content (`T14`; 717.93 um and 52.4% in `T11`) | `T14` |
| Slice outline | 133 to 142 um wide, near 55% | 139.32 x 129.06 um, 55.6% routed (`S12`) | `S12` |
| Four-state reset | no control output unknown after reset | 11 of 11 known on the RTL and on the final netlists | `make reset-x` on `T20` |
| Power ratios | idle 15%, quarter load 40% of full load | on `T20`'s final netlists, at the 1,024-cycle sweeper interval: idle 31.0% and quarter load 49.8% (standard cells 4.784, 7.681 and 15.430 mW), both over; the top's clock delay cells, ahead of the clock gates, draw 2.997, 2.998 and 3.000 mW of those; 11.3% and 36.7% on synthesized netlists without trees (estimates, `T11`) | `make power-ratios` on `T20` |
| SLVT share, gated flops | at most 32%, at least 90% | engine 12.3% and 98.9% on the final databases (slice 15.1% and 99.8%, top's own cells 8.5% and 97.6%) | `make figures` on `T20` |
| Top routed timing (sign-off) | setup and hold at least 0 in every mode and corner | setup -165.4 ps at SS (1,228 endpoints) and -12.7 ps at TT (one) in func and mbist, passes at FF; hold passes at SS and TT and reads -6.4 ps at FF (one endpoint, `exp_tready`, every mode); output hold -2.4 ps at SS (`exp_tdata[57]`); shift setup passes (`T19`: setup -431.7 ps at SS, -166.3 ps at TT, -82.0 ps at FF, hold -9.3 ps); flat across the levels: setup -165.4 ps at SS and +73.5 ps at FF, hold -29.3 ps at SS (`exp_tdata[57]`, see Status) and -7.5 ps at FF (the slice's) | `T20` |
| Top routing, DRC, LVS, IR drop (sign-off) | clean; see the limits | 1,506 router violations after three rounds, 32 of sign-off's routing rule items fail; DRC: 12 rules with 173 markers on 195 of 975 windows; 66 shorts; IR drop passes, VDD 1.60% (11.2 mV) and VSS 1.21% (8.5 mV) against 1.9% (`T19`: 1,746 after two rounds, 13 DRC rules, 39 shorts) | `T20` |
| Top clocks, slew (sign-off) | clock-pin slew at most 60 ps, port skew 5% of the period | clock-pin slew 69.2 ps at TT (38 pins over); port skew 118.9 ps at SS (320 of 534 port registers over, the export's output registers early) and 67.9 ps at TT (2); 615 pins over the slew limit at SS | `T20` |

Runs and commits: each record in `runs/` names the flow it ran with;
the commits that added the records are S01 and T01 `bbd2db3`, S08
`9fdef66`, S09 `d7b54e9`, S10 `d5b9d5d`, T11 `a7f4788`, T14 `9df41cf`,
S12 `684ffbc`, S13 `4731573` (flow of `fabc42f`, ECO stage `988e7cf`),
T19 `31a332c` (flow of `4f708dd` and `7051a3f`) and T20 the commit that
added `runs/T20_top_grt_setup.rst` (flow of `578c3f0`, sign-off
configuration of `2d1a7aa`, power breakdown of `757ff05`).

## Status

RTL freeze is declared at commit `01bb4ce`: the RTL of that commit is the
one laid out, and a later RTL change needs a reason from a report, a
review or a failing test. The bench has since gained two checks (commit
`5e0c956`), which leave the RTL unchanged.

Closed:
- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  implementation plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`);
- the whole RTL at full size, with `HOPS` = 4;
- the self-checking bench and reference model, with mutants and coverage
  passing, and SRAM models that take planted faults for the BIST runs;
- constraints for `func`, `mbist` and `shift` at both levels;
- synthesis, floorplan, power grid and placement of both levels; scan
  flops with eight chains in the slice and 16 at the top, held by
  `scripts/check_scan.tcl`;
- the slice's clock tree, routing, GDS, abstract with the M6 corridor
  open and timing views written one corner a session (slow, fast and
  typical, committed under `views/`), its insertion delay at its data
  ports (`make slice-insertion`), and its whole `signoff` runs (`S11`,
  `S12`, failing, see below);
- the top's placement, clock tree, global route with setup and hold
  repair, a detailed route of three rounds, GDS and whole `signoff` runs
  (`T17`, `T19`, `T20`, failing, see below);
- the top's equivalence with its synthesized netlist and with the RTL
  (`T20`: equiv 6 of 6, rtl 7 of 7; 25 hash compare points rest on
  random cycles): the slices' scan inputs, which the chain stitching
  rewires in layout, are held at 0 under [[inserted]], as in functional
  mode;
- the project's own scripts, each with a planted fault that it catches:
  flat timing (`make flat-timing`), layout figures and clock slew
  (`make figures`), four-state reset, memory BIST on netlists, power ratios
  and SRAM enables (`make sim-checks`), and scan shift through every chain
  (`make scan-shift`); flat timing also writes the port skew across the
  levels (DR-10), and the power ratios the standard-cell power by level
  and kind of cell, which must add up to the total (a planted gap is
  caught, `make sim-faults`).

Open (each with its figure in `signoff/pending`):
- the slice's sign-off. `S13` rebuilt it (23 router violations after
  16 rounds, as `S12` after 30, in 84 minutes instead of 233) and added an
  ECO stage on the routed slice (`make slice-eco`, `flow/hla_slice/eco.tcl`):
  clock buffers before the port registers that come early (the BIST status
  registers), slew, setup and hold repair on the routed slice's own
  extraction, and a new route. Routing only the changed nets again gave
  815,937 violations in the router's first round (as in `S11`), so every net
  is routed again from a new global route. After it the whole run passes 23
  checks (the DRC deck, clocks, IR drop among them) and leaves 142 router
  violations (19 shorts) in one pile, setup -1.6 ps on 2 endpoints, hold
  -7.5 ps at FF where the BIST status registers now clock later, and 7 pins
  over the slew limit at FF. A hold repair after the new route and more
  router rounds are next;
- the slice's pins: the pin placer puts them anew for each placement
  (every pin moved between `S11` and `S12`); `S13` repeated `S12`'s
  placement and its LEF is unchanged, but the pins should be fixed for the
  top;
- the top's sign-off (`T20`, whole run). `T20` reran the top from its
  global route on `T19`'s placement and tree. `T19`'s setup repair there
  had stopped (GRT-0265): CUGR leaves zero-length segments in some routes
  (122 on 113 nets), and the router's check of a merged route, which
  removing a buffer makes, stops on them. With buffer removal skipped the
  repair runs through: setup on the route -54.7 ps, at sign-off
  -165.4 ps at SS on 1,228 endpoints and -12.7 ps at TT on one (the top's
  BIST select into an export register file's write data, over long wires
  across slices 0 and 1), FF passes. Hold: -6.4 ps at FF on one endpoint
  (`exp_tready` into `u_export.ready_seen`, whose clock comes late at FF:
  the new delay cell step stopped at its setup guard), and output hold
  -2.4 ps at SS (`exp_tdata[57]`). Also failing: 615 pins over the slew
  limit, port skew 118.9 ps at SS (the export's output registers come
  early at SS and not at FF, a corner mismatch of their branch), clock-pin
  slew 69.2 ps at TT, 1,506 router violations and 66 shorts (one joins
  VDD and VSS) after three rounds on a global route with 6,041 of overflow
  (channel between slices 0 and 1, middle block above the key store), and
  DRC. The slices' feeds, set on the global route to within 21 ps of the
  registers' mean at SS, came 20 to 77 ps late on the final extraction
  (slices 0 and 3 outside 30 ps); a feed trim on the routed database is
  next, with a repair on the top's own extraction;
- the reset from the core reset synchronizer reaches the top's units over
  a chain of buffers (-69.1 ps at `T15`'s placement), and synthesis merges
  the four registers of `slice_reset` into one, which the RTL means to
  place one toward each slice;
- the project's own scripts on `T20`'s final netlists: scan shift through
  all 16 chains, the four-state reset (11 of 11 outputs known), memory
  BIST and the SRAM enables pass, and the figures pass their SLVT and
  gated-flop bars; flat timing runs across the levels and fails (setup
  -165.4 ps at SS; hold -29.3 ps at SS at the output `exp_tdata[57]`,
  where sign-off reads -2.4 ps, since in one flat netlist the SDC's port
  budgets count from the mean of every register, the slices' included
  (735.0 ps at SS against the top's own 704.4 ps, a scratch run of the
  script);
  hold -7.5 ps at FF, the slice's own), and the slices' port skew misses
  30 ps for slices 0 and 3; the power ratios miss both limits: idle 31.0%
  against 15% and quarter load 49.8% against 40% of full load's
  standard-cell power (4.784, 7.681 and 15.430 mW). The breakdown shows
  the cause: the top's clock delay cells (the tree builder's delay
  buffers and the branch delay cells that `flow/hla_top/cts_post.tcl`
  puts ahead of the clock gates) draw 3.0 mW in every run, 63% of the
  idle figure, and no gate stops them. Bringing the idle ratio to 15%
  needs about 2.9 mW of them gone, so the top's latency must come from
  fewer, shared cells or from behind the gates; the synthesized netlists
  without clock trees read 11.3% and 36.7%. The top's clock slew, which
  the SDC does not limit, reaches 369.6 ps at SS at the input of slice
  1's feed;
- a weakness of the power check seen in scratch runs: with the SRAMs'
  Liberty read before the cells', OpenROAD read 0.054 mW of clock power
  at idle on `T19`'s netlists instead of 3.667 mW; the check reads the
  cells' Liberty first, and its breakdown must add up to its total, but
  no test plants the other order;
- the top's own logic is about twice its estimate (39,152 cells against
  17,000), mostly the export merger's key lists and beat buffers;
- mutants that survive (slice 26 of 30 and top 27 of 30 caught, both
  over the bar). No output at the ports differs for any of them: a
  scratch bench, not committed, ran each mutated RTL beside the
  unmutated one and compared every output in every cycle over the 12
  bench runs, 128 more seeds and a reset in traffic at 24 cycle
  offsets. The reasons, so that no test can catch them:

  | Survivor | Why no port shows it |
  |---|---|
  | slice: the request unit's reset copy stuck at 1 (two) | the distributor is reset two register stages earlier and sends nothing until the flow-table clearing ends, so no request meets the late reset |
  | slice: the root gate's enable and test enable held open; top: slice 1's root gate enable stuck at 1 | the extra edges fall in cycles where every slice register is disabled or reloads its own value; only clock power changes |
  | top: slice 1's BIST done flag ends one element early | the four slice engines start together and run the same sequence, and the top leaves TEST only when all are done, so slice 1's own flag is not seen |
  | top: slice 2's key-store write enable stuck at 1 | each extra write stores the key that the same slot is given next or a key of a slot that the same decision frees; this holds only because the SRAM model returns the old word on a read during a write, which the specification leaves undefined (a weakness of the model) |
  | top: the sketch terms of slice 3's busy flag stuck at 0 | the wake hold outlasts the sketch terms by a cycle, and the busy flag only ends the BIST drain a cycle earlier, which no port bounds to the cycle |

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
| `make top-cts`, `make top-route-grt`, `make top-final` | the top's clock tree, global route, and detailed route with GDS |
| `make` | both levels to GDS, the slice's views first |
| `make signoff` | both levels to GDS, the whole `signoff` run of each, then the project's own checks on the final netlists |
| `make reset-x`, `make sim-checks` | the project's simulation checks |
| `make flat-timing`, `make figures` | flat timing across the levels and layout figures |

The test command is `make -j2 ci`, which `.ci/run` calls. From a clean
clone of commit `73f083a` with an empty `HOME` it passed in 18 minutes
on this 15-core machine; the later commits change documents and one script comment. `build/` may be a link to a cache
folder; every stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/`, `models/` own SRAM simulation models |
| `tb/` | bench and reference model |
| `constraints/` | SDC of each level, for every mode |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts of each level |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `views/` | the routed slice's abstract and timing views, as generated |
| `designs/` | design descriptions read by `signoff` |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | specification, interface, plan and review |
| `runs/` | run table, run records, report excerpts and layout pictures |
