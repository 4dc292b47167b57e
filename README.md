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

The design is **not signed off**. Both levels are synthesized and placed
on their designed floorplans with scan chains. The slice has its clock
tree and global route. Its detailed route is capped at rounds 0 to 10
and ended with 1,356 violations after round 10 (`S10`), with no GDS yet. The top has its clock tree, and its global route
overflows (`T13`). GDS and the `signoff` run of every check are the next
work (section "Status").

## Targets and results

The function figures come from the RTL and bench of commit `01bb4ce`, which the later commits leave unchanged. The
layout figures come from the runs recorded in `runs/`, each made with the
flow scripts committed with its record. Timing figures rest on the SRAMs'
typical-only Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hot-slice throughput | at least 499.5 records per 1,000 cycles | 500.0 (499.9 during a sweep of the other slices) | bench `test=hot_slice`, `test=sweep` |
| Bench | every run passes | 12 of 12 | `make bench` |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| Mutants | at least 85% caught | 27 of 30, 19 of 20 in control | `make mutants` |
| Slice cells (HOPS = 4) | about 24,000 | 17,516 synthesized | `S01` |
| Top's own cells | about 17,000 | 39,152 synthesized | `T01` |
| Slice placed setup at SS, 943 ps | WNS at least -47 ps | +72.5 ps with scan (`S09`); after global route with the tree buffers beside their loads and setup and hold repair: setup +1.9 ps, hold -6.3 ps | `S10` |
| Top placed setup at SS, 943 ps | WNS at least -47 ps | -1.6 ps with scan (TNS -1.6 ps), on a development copy of earlier slice views | `T11` |
| Top after clock tree | 30 ps slice skew | slices 0 to 2 within 30 ps at SS and FF, slice 3 -46.6 ps at SS; setup -143.1 ps, hold -168.5 ps after repair | `T12` |
| Slice global route | no overflow | 0 with scan after 15 rounds, on the floorplan that keeps the band over the last bank free (`S08`) | `S10` |
| Top global route | no overflow | trial without tree 5,121 (CUGR, `T11`); with the tree 25,635 (CUGR), setup and hold not read | `T13` |
| M6 corridor use over slices 0 to 3 | at most 63% | 30.1%, 59.9%, 29.9%, 0% of 1,120 tracks | `T11` |
| Die | about 5:1, 53% | 717.93 x 129.60 um, 5.54:1, 52.4% | `T11` |
| Slice outline | 133 to 142 um wide, near 55% | 139.32 x 129.06 um, 55% after global route with scan | `S09` |
| Four-state reset | no control output unknown after reset | 11 of 11 known, RTL only | `make reset-x` |
| Power ratios | idle 15%, quarter load 40% of full load | 11.3% and 36.7% on synthesized netlists without trees (estimates); final netlists not run | `make power-ratios`, `T11` |
| SLVT share, gated flops | at most 32%, at least 90% | slice 11.5% and 99.9%, engine 12.0% and 96.4%, on databases before scan | `make figures` |
| Hold, IR drop, DRC, LVS | see the specification | not yet measured | |

## Status

RTL freeze is declared at commit `01bb4ce`: the RTL and bench of that
commit are the ones laid out, and a later RTL change needs a reason from
a report, a review or a failing test.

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
- the project's own scripts, each with a planted fault that it catches:
  flat timing (`make flat-timing`), layout figures and clock slew
  (`make figures`), four-state reset, memory BIST on netlists, power ratios
  and SRAM enables (`make sim-checks`), and scan shift through every chain
  (`make scan-shift`).

Open (each with its figure in `signoff/pending`):
- the slice's detailed route, GDS, abstract and timing views from the
  routed slice, and its whole `signoff` run: the slice routes globally
  with no overflow and with setup +1.9 ps and hold -6.3 ps on the global
  route's parasitics (`S10`), after the tree's buffers were moved beside
  their loads (S09 had read -230.3 ps of hold from leaf clock nets routed
  round the SRAM row). Its detailed route still leaves violations in two
  places, where cells pile against the band kept free over the last bank
  and against the east edge of the first row region: 1,590 in round 8,
  falling by about 5% a round, so the route is capped at rounds 0 to 10
  (1,356 after round 10, `S10`);
- the top's routing, GDS and `signoff` run. Its clock tree is built
  (`T12`): each slice is fed from the root through delay matched to the
  slice's insertion delay (404 ps at SS, 242 ps at FF), and three slices
  meet the 30 ps skew budget at both corners while slice 3 misses it at SS
  by 16.6 ps; after the tree's repair setup reads -143.1 ps and hold
  -168.5 ps. Its global route with the tree overflows by 25,635 on CUGR
  (`T13`, 5,121 in the trial without a tree, `T11`), and FastRoute cannot
  pass the corridor because it halves M6 over the slices' M5 obstruction
  (`T12`). The top was placed against views of an earlier slice build,
  which have no timing on the slice's scan ports;
- the scan shift simulation (`make scan-shift`) passes through the slice's
  eight chains on its global-route netlist (`S09`) and the top's 16 on a
  placed netlist, but not yet on final netlists;
- the power ratios pass on the synthesized netlists (idle 11.3%, quarter
  load 36.7%, `T11`), but the final netlists, with the top's clock tree,
  have not been run;
- the slice's clock tree leaves its port registers spread around the mean
  arrival after routing (36 to 185 ps late in `S06`), which the port-skew
  limit of the specification will not pass;
- the top's own logic is about twice its estimate (39,152 cells against
  17,000), mostly the export merger's key lists and beat buffers;
- four mutants survive: one slice's BIST done flag (the controller waits
  for every engine, so an early flag changes no output), a key-store write
  enable stuck at 1 (every extra write stores the word already held), a
  root clock-gate enable stuck at 1 (power only), and the flow table's
  sketch terms in a slice's busy flag (a memory BIST request then ends one
  cycle sooner, a delay for which the specification gives only a lower
  bound). None is visible at the ports in a way the specification fixes.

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
| `make reset-x`, `make sim-checks` | the project's simulation checks |
| `make flat-timing`, `make figures` | flat timing across the levels and layout figures |

The test command is `make -j2 ci`, which `.ci/run` calls. From a clean
clone of commit `d4a3fb0` with an empty `HOME` it passed in 63
minutes on this 15-core machine, beside a detailed route on 14 threads,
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
| `designs/` | design descriptions read by `signoff` |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | specification, interface, plan and review |
| `runs/` | run table, run records, report excerpts and layout pictures |
