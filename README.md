# hannayite-int

An in-band telemetry hop-latency aggregation engine for a carrier switch
ASIC, in ASAP7 at 943 ps (1.06 GHz). It takes two-beat INT records on a
256-bit AXI4-Stream port, keeps per-flow histograms of hop latency for up to
1,024 flows in four hardened flow slices (`hla_slice`) under a shared top
(`hla_top`), and exports a flow's statistics to the CPU-port collector when
the flow is evicted, aged out or flushed. The engine holds 32 SRAMs and
sustains one record every two cycles (530 M records/s) even when every flow
hashes to one slice.

![placed top: west strip, slices 0 and 1, the middle block with the key store and export queue, slices 2 and 3](runs/top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed on
their designed floorplans; clock trees, routing, GDS and the `signoff` run of
every check are the next work (section "Status").

## Targets and results

The function figures come from the RTL and bench of commit `9504c9b`. The
layout figures come from the runs recorded in `runs/`, made on that RTL
with the flow scripts committed in `bf96217`. Timing figures rest on the
SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hot-slice throughput | at least 499.5 records per 1,000 cycles | 500.0 (499.9 during a sweep of the other slices) | bench `test=hot_slice`, `test=sweep` |
| Bench | every run passes | 11 of 11 | `make bench` |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | `make mutants` |
| Slice cells (HOPS = 4) | about 24,000 | 17,516 synthesized | `S01` |
| Top's own cells | about 17,000 | 39,152 synthesized, 41,101 placed | `T01`, `T02` |
| Slice placed setup at SS, 943 ps | WNS at least -47 ps | 0.0 ps (TNS 0) | `S04` |
| Top placed setup at SS, 943 ps | WNS at least -47 ps | -16.2 ps (TNS -186 ps); a later rerun with other settings read -62.8 ps; both on scratch slice views, estimates | `T02` |
| Slice global route | no overflow | 0 overflow | `S05` |
| Top trial global route | no overflow | 139,793 overflow; WNS -118.7 ps | `T03` |
| M6 corridor use over slices 0, 1, 2 | at most 63% | 20.3%, 35.8%, 21.3% | `T03` |
| Die | about 5:1, 53% | 690.39 x 129.60 um, 5.33:1, 53.6% | `T02` |
| Slice outline | 133 to 142 um wide, near 55% | 139.32 x 129.06 um, 52% | `S04` |
| Hold, IR drop, power ratios, SLVT share, gated flops, DRC, LVS | see the specification | not yet measured | |

## Status

Closed:
- specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  implementation plan (`doc/plan.rst`) and review table
  (`doc/design_review.rst`);
- the whole RTL at full size, with `HOPS` = 4;
- the self-checking bench and reference model, with mutants and coverage
  passing;
- constraints for `func`, `mbist` and `shift` at both levels;
- synthesis, floorplan, power grid and placement of both levels.

Open (each with its figure in `signoff/pending`):
- the top's trial global route overflows (139,793, `T03`): east-west
  segments land over the slices outside the M6 corridor, whose own use is
  at most 35.8%; the plan's first fallback has not been tried;
- clock trees: the slice read -412.7 ps of setup after the flow's tree step
  without timing repair (`S05`), and the top's hold (-5.6 ps at the fast
  corner at placement, `T02`) waits for hold repair after the tree;
- scan insertion and stitching, detailed routing, GDS, the slice's abstract
  and timing views, and a whole `signoff` run of either level;
- the project's own scripts for flat timing, scan shift, four-state reset,
  power ratios, SLVT share, gated flops, clock-pin slew and MBIST on the final
  netlist;
- the top's own logic is about twice its estimate (39,152 cells against
  17,000), mostly the export merger's key lists and beat buffers, so the
  top's own utilization is 73.9% against the planned 49%;
- four mutants survive (BIST pass flag, a slice's March length, a key-store
  write enable, a root clock-gate enable); none can be seen at the ports
  without a faulty SRAM or a power measurement.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and GNU make.

| Command | What it does |
|---|---|
| `make -j2 ci` | the landing checks: bench of both levels, mutants, the slice through global placement with its floorplan checks, and the early sign-off of both levels |
| `make bench` | the bench on the RTL through `signoff` |
| `make slice-place`, `make top-place` | a level through placement |
| `make slice-grt`, `make top-grt` | a level through global routing |

The test command is `make -j2 ci`, which `.ci/run` calls; it took 26 minutes
on this 15-core machine from a clean clone. `build/` may be a link to a cache folder;
every stage reruns when the content of its inputs changes.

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
