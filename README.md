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

The design is **not signed off**. The slice is routed at the lower
placement density and has had its second whole `signoff` run (`S12`): 21
checks pass and its DRC deck passes, and what is left is small: 23 router
violations, 3 shorts, setup -10.2 ps, hold -2.9 ps, 214 pins over the
slew limit, and six BIST status registers at its ports 88 ps early. The top
was placed, given its clock tree, routed with two router rounds (3,567
violations left) and written to GDS on the views of the slice's previous
route (`T15`); its first `signoff` run, partial, fails on timing
(setup -344.1 ps, hold -109.8 ps), slew, 108 shorts and a netlist that
Yosys cannot read (section "Status").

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
| Slice routed timing (sign-off) | setup and hold at least 0 in every mode and corner | setup -10.2 ps (4 endpoints, func and mbist SS), hold -2.9 ps (10 endpoints, FF), shift setup +2,243.9 ps (`S12`; `S11`: -35.4 and -8.5 ps) | `S12` |
| Slice clocks (sign-off) | clock-pin slew at most 60 ps, port skew 5% of the period | 60.067 ps (1 pin over), 88.3 ps (6 of 323 port registers over) (`S12`; `S11`: 46.9 and 44.4 ps) | `S12` |
| Slice routing, DRC, LVS (sign-off) | clean | 23 router violations, deck passes, 3 shorts (`S12`; `S11`: 1,278, 37, 83) | `S12` |
| Slice IR drop (sign-off) | see the limits | 2.81 mV, 0.40% (pass) | `S12` |
| Top placed setup at SS, 943 ps | WNS at least -47 ps | -69.1 ps (TNS -3,224.2 ps) on the routed slice's views, with the slices' early ideal latency and port buffers (`T15`); -18.1 ps with the repair inside global placement kept (`T15` study, the flow's setting from then on); -280.4 ps in `T14` | `T15` |
| Top after clock tree | 30 ps slice skew | registers 622 to 670 ps at SS and 368 to 410 ps at FF (5% to 95%), 797 delay cells; slices -8.3 to +21.6 ps at SS after the tree and -42.8 to +17.1 ps on the global route (slices 2 and 3 outside 30 ps); setup -116.3 ps after repair; 9,160 hold buffers, hold TNS -84.5 ns to -0.14 ns (`T15`) | `T15` |
| Slice global route | no overflow | 0 with scan after 15 rounds, on the floorplan that keeps the band over the last bank free (`S08`) | `S10` |
| Top global route | no overflow | 5,110 (CUGR) with the tree and 9,160 hold buffers, setup -104.1 ps, hold -149.5 ps at SS and -110.3 ps at FF (`T15`); 25,635 in `T13` | `T15` |
| M6 corridor use over slices 0 to 3 | at most 63% | 30.1%, 59.9%, 29.9%, 0% of 1,120 tracks | `T11` |
| Die | about 5:1, 53% | 735.80 x 129.60 um, 5.68:1, 53.1% on the routed slice's content (`T14`; 717.93 um and 52.4% in `T11`) | `T14` |
| Slice outline | 133 to 142 um wide, near 55% | 139.32 x 129.06 um, 55.6% routed (`S12`) | `S12` |
| Four-state reset | no control output unknown after reset | 11 of 11 known, RTL only | `make reset-x` |
| Power ratios | idle 15%, quarter load 40% of full load | 11.3% and 36.7% on synthesized netlists without trees (estimates); final netlists not run | `make power-ratios`, `T11` |
| SLVT share, gated flops | at most 32%, at least 90% | slice 11.5% and 99.9%, engine 12.0% and 96.4%, on databases before scan | `make figures` |
| Top hold, IR drop, DRC, LVS | see the specification | not yet measured: no routed top | |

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
- the top's placement, clock tree, global route, a detailed route of two
  rounds and its first GDS, on the routed slice's views (`T15`, see
  below);
- the project's own scripts, each with a planted fault that it catches:
  flat timing (`make flat-timing`), layout figures and clock slew
  (`make figures`), four-state reset, memory BIST on netlists, power ratios
  and SRAM enables (`make sim-checks`), and scan shift through every chain
  (`make scan-shift`).

Open (each with its figure in `signoff/pending`):
- the slice's sign-off. Routed at placement density 0.45 (`S12`, 30 router
  rounds, 3 h 49 min on 8 threads), its whole run passes 21 checks and the
  DRC deck, and leaves: 23 router violations and 3 shorts, setup -10.2 ps
  on 4 endpoints and hold -2.9 ps on 10, 214 pins over the 320 ps slew
  limit, the BIST status registers at its ports 88 ps before the
  registers' mean (port skew) and one clock pin at 60.067 ps of slew
  against 60. Each needs an edit of the routed database and an incremental
  route, which failed in `S11` (hundreds of thousands of violations in
  the router's first round against the kept wires);
- the slice's pins: the pin placer puts them anew for each placement, and
  every pin moved between `S11` and `S12`, so a top is built on one
  slice's views only; they should be fixed for the top;
- the top's detailed route, GDS and `signoff` run. `T15` took it through
  placement (-69.1 ps, and -18.1 ps with the repair inside global
  placement kept, which the flow now does), the clock tree (9,160 hold
  buffers from the platform's delay cells; the stage ends) and the global
  route (5,110 of overflow, setup -104.1 ps, hold -149.5 ps at SS), on
  the views of the slice's `S11` route. The overflow lies in the 8-um
  channel between slices 0 and 1 and in the middle block above the key
  store; slices 2 and 3 sit 40 ps early on the global route; clock-gate
  enables carry the worst setup paths. The flow's own overflow check read
  0 in that stage, because the stock step's incremental route pair after
  the route empties the gcell usage (6,756 right after the route, in a
  scratch session); the check now reads it right after the full route,
  which no stage has run yet. T15's detailed route (rounds 0 and 1) ended
  with 3,567 router violations (18,946 after round 0), and its final
  stage wrote the top's first GDS (flow's report: setup -255.4 ps); its
  first sign-off run found a buffer and a net of one name in the final
  netlist, which stops every check that reads it (the tree step now names
  them apart, not yet run); among its first results setup -344.1 ps
  and hold -109.8 ps at SS, 1,459 pins over the slew limit (the copied
  clock gates' test enables unbuffered) and 108 shorts (`T15`);
- the reset from the core reset synchronizer reaches the top's units over
  a chain of buffers (-69.1 ps at `T15`'s placement), and synthesis merges
  the four registers of `slice_reset` into one, which the RTL means to
  place one toward each slice;
- the project's own scripts on the top's final netlist (scan shift, power
  ratios, memory BIST, four-state reset, flat timing, figures); the scan
  shift passes through the slice's eight chains on its final netlist
  (`S12`);
- the top's own logic is about twice its estimate (39,152 cells against
  17,000), mostly the export merger's key lists and beat buffers;
- four slice mutants survive: the request unit's reset copy stuck at 1
  (two; the distributor is reset three cycles earlier and sends nothing
  until the flow-table clearing ends, so no request meets the late
  reset), and the root clock gate's enable and test enable held open
  (power only, with no behaviour at the ports that the specification
  fixes). The top's survivors are a slice's BIST done flag, a key-store
  write enable stuck at 1, a root clock-gate enable stuck at 1 and the
  flow table's sketch terms in a slice's busy flag.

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
| `make slice-final`, `make slice-abstract` | the slice routed, with GDS, abstract and timing views |
| `make slice-insertion` | the routed slice's insertion delay at its data ports, at SS and FF |
| `make top-cts`, `make top-route-grt`, `make top-final` | the top's clock tree, global route, and detailed route with GDS |
| `make` | both levels to GDS, the slice's views first |
| `make signoff` | both levels to GDS, the whole `signoff` run of each, then the project's own checks on the final netlists |
| `make reset-x`, `make sim-checks` | the project's simulation checks |
| `make flat-timing`, `make figures` | flat timing across the levels and layout figures |

The test command is `make -j2 ci`, which `.ci/run` calls. From a clean
clone of commit `5fa383e` with an empty `HOME` it passed in 29
minutes on this 15-core machine, beside the slice's sign-off run and the
top's detailed route, with the scan checks and their planted faults on
the placed slice; the later commits change records, documents and the
top's route steps only. `build/` may be a link to a cache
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
