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

The design is **not signed off**. The slice is routed, has its GDS,
abstract and timing views, and has had its first whole `signoff` run
(`S11`), which fails on what its capped detailed route left: 1,278 router
violations in two piles of cells, 83 shorts, setup -35.4 ps and hold
-8.5 ps. The top is rebuilt on those views with a new clock tree step
(`T14`); it has no detailed route, GDS or `signoff` run yet (section
"Status").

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
| Slice routed timing (sign-off) | setup and hold at least 0 in every mode and corner | setup -35.4 ps (6 endpoints, func SS), hold -8.5 ps (52 endpoints, FF), shift setup +3,015.7 ps | `S11` |
| Slice clocks (sign-off) | clock-pin slew at most 60 ps, port skew 5% of the period | 46.9 ps, 44.4 ps (pass) | `S11` |
| Slice routing, DRC, LVS (sign-off) | clean | 1,278 router violations, 37 deck violations, 83 shorts | `S11` |
| Slice IR drop (sign-off) | see the limits | 3.45 mV, 0.49% (pass) | `S11` |
| Top placed setup at SS, 943 ps | WNS at least -47 ps | -1.6 ps with scan (TNS -1.6 ps), on a development copy of earlier slice views (`T11`); -280.4 ps (TNS -82,265.6 ps) on the routed slice's views, with the repair taken out of global placement (`T14`) | `T11`, `T14` |
| Top after clock tree | 30 ps slice skew | development views: slices 0 to 2 within 30 ps at SS and FF, slice 3 -46.6 ps at SS; setup -143.1 ps, hold -168.5 ps after repair with 10,948 hold buffers (`T12`); routed slice's views: slices within 7.1 ps as estimated, setup -319.4 ps, hold repair stopped with RSZ-0060 after 10,698 buffers (`T14`) | `T12`, `T14` |
| Slice global route | no overflow | 0 with scan after 15 rounds, on the floorplan that keeps the band over the last bank free (`S08`) | `S10` |
| Top global route | no overflow | trial without tree 5,121 (CUGR, `T11`); with the tree 25,635 (CUGR), setup and hold not read | `T13` |
| M6 corridor use over slices 0 to 3 | at most 63% | 30.1%, 59.9%, 29.9%, 0% of 1,120 tracks | `T11` |
| Die | about 5:1, 53% | 735.80 x 129.60 um, 5.68:1, 53.1% on the routed slice's content (`T14`; 717.93 um and 52.4% in `T11`) | `T14` |
| Slice outline | 133 to 142 um wide, near 55% | 139.32 x 129.06 um, 55% after global route with scan | `S09` |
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
  open and timing views written one corner a session (committed under
  `views/`), and its first whole `signoff` run (`S11`, failing, see
  below);
- the project's own scripts, each with a planted fault that it catches:
  flat timing (`make flat-timing`), layout figures and clock slew
  (`make figures`), four-state reset, memory BIST on netlists, power ratios
  and SRAM enables (`make sim-checks`), and scan shift through every chain
  (`make scan-shift`).

Open (each with its figure in `signoff/pending`):
- the slice's sign-off. Its whole run (`S11`) passes 21 checks, among
  them timing constraints, clocks (46.9 ps clock-pin slew, 44.4 ps port
  skew), IR drop (0.49%), equivalence, gate-level simulation, crossings
  and placement, and fails on what the capped detailed route (rounds 0 to
  10) left where cells pile against the band over the last bank and the
  east edge of the first row region: 1,278 router violations, 37 deck
  violations, 83 shorts, 503 pins over the slew limit, setup -35.4 ps on 6
  endpoints and hold -8.5 ps on 52. A placement study traced both piles to
  the density target (0.62 against regions 36 to 41% full); at 0.45 the
  global route's bins over 80% fall from 250 to 55 with setup +6.3 ps and
  hold +5.0 ps, and a detailed route of that placement ended with 68
  violations after round 10 against 1,356, in half the time (`S11`). The flow takes that
  placement from commit `92a4c25` on, so the slice's figures and its
  committed views above come from the earlier floorplan, and the slice
  must be routed, its views written again and its sign-off run again; A timing repair on
  the routed database was dropped, because the detailed router started on
  the routed slice reports hundreds of thousands of violations against
  the kept wires;
- the top's clock tree, routing, GDS and `signoff` run. The top was
  placed again on the routed slice's views (`T14`, setup -280.4 ps at
  placement, against -1.6 ps in `T11`, after the repair inside global
  placement was taken out to stop its divergence). Its hold is the
  blocker: the tree's repair put in 10,948 hold buffers in `T12` (not 348
  as first recorded), which overflowed the global route of `T13`, because
  the builder leaves clock-gate branches 336 to 537 ps apart at FF. In
  `T14` gates over two regions were copied and every branch padded to one
  latency on the mean of SS and FF (586.5 to 606.3 ps), but the padding
  cells are faster at FF than the west strip's wire, 9,897 endpoints
  still missed hold, and the hold repair stopped the stage with RSZ-0060
  after 10,698 buffers. The next tree balances on the FF latency or needs
  less padding;
- the project's own scripts on the top's final netlist (scan shift, power
  ratios, memory BIST, four-state reset, flat timing, figures); the scan
  shift passes through the slice's eight chains on its final netlist
  (`S11`);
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
| `make top-cts`, `make top-route-grt`, `make top-final` | the top's clock tree, global route, and detailed route with GDS |
| `make` | both levels to GDS, the slice's views first |
| `make signoff` | both levels to GDS, the whole `signoff` run of each, then the project's own checks on the final netlists |
| `make reset-x`, `make sim-checks` | the project's simulation checks |
| `make flat-timing`, `make figures` | flat timing across the levels and layout figures |

The test command is `make -j2 ci`, which `.ci/run` calls. From a clean
clone of commit `92a4c25` with an empty `HOME` it passed in 27
minutes on this 15-core machine, beside a detailed route on 8 threads,
with the scan checks and their planted faults on the placed slice. `build/` may be a link to a cache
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
