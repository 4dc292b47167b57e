=============================================
S12: Slice routed at placement density 0.45
=============================================

S12 took the slice from placement to sign-off with the committed flow of
commit ``68d095c``: placement density 0.45 with ``scan_en`` held until
global placement ends (commit ``92a4c25``, studied in S11), the detailed
route on 8 threads with up to 30 rounds. The stages are ``make
slice-abstract`` (synthesis and floorplan were kept from S11, since their
inputs had not changed), then ``signoff run signoff/hla_slice.toml`` on 8
threads.

Stages
======

=========  =======  ==================================================
Stage      Minutes  Result
=========  =======  ==================================================
place      6.7      as in S11's study
cts        4.5
grt        9.5      no overflow (M6 at 36.2%, M3 at 29.4%); after the
                    repair setup +6.3 ps, hold +5.0 ps (flow's figures)
route      233.3    23 router violations after 30 rounds
final      3.7      GDS, extracted parasitics
abstract   0.9      LEF, slow and fast views; 1.4 with the typical view
=========  =======  ==================================================

The router's count after each round, from round 0:

::

  11,589  2,335  1,935  361  203  195  140  126  125  101
      68     39     38   38   25   23   23   50   26   26
      26     22     22   22   22   25   24   24   23   23

Rounds 0 to 10 repeat the study's route on the same thread count
exactly. The last 19 rounds took 1 hour 51 minutes and removed 45
violations; from round 15 on the count stayed between 22 and 50. The
cap of 30 rounds cost more than it gained after round 15.

Views
=====

The design area is 9,368 um2 (56% of the core). The pin placer put the
slice's pins anew for the new placement: every pin of the LEF moved
along the east edge (for instance one from y = 69.55 to 72.82 um), so a
top built on S11's views does not fit S12's slice. The views are
committed under ``views/`` from this run, with a typical view beside the
slow and fast ones.

The slice's insertion delay at its data ports, ``make slice-insertion``
(323 registers next to data ports, one corner a session):

======  ==================  ====================  ==================
Corner  Median (ps)         Range (ps)            S11, same count
======  ==================  ====================  ==================
SS      344.9               272.6 to 400.5        351.3
FF      186.3               148.8 to 232.6        191.5
======  ==================  ====================  ==================

S11's record gave 363.6 and 200.6 ps over 1,266 registers: its script
also followed ``scan_en`` and ``test_mode`` into their trees, which reach
every flop. The top takes 345 and 186 ps from this run on.

Sign-off
========

``signoff run signoff/hla_slice.toml -j 8`` (20 minutes from the start
of the run to its last check) ended ``SIGNOFF FAIL`` with 21 checks
passed. Its ``rebuilt`` check ran before the new views were committed
and failed on the old copies; run again with ``--only rebuilt`` on the
committed views it passed (4 of 4). The following table compares the run
with S11's:

=============================  ===========================  ===========================
Figure                         S11                          S12
=============================  ===========================  ===========================
Router violations (routing)    1,278                        23
LVS shorts                     83                           3
DRC (deck)                     37 violations                passes (nothing left under
                                                            the pending row)
Setup, func and mbist SS       -35.4 ps, 6 endpoints        -10.2 ps, 4 endpoints
Hold, FF (every mode)          -8.5 ps, 52 endpoints        -2.9 ps, 10 endpoints
Setup, shift SS                +3,015.7 ps                  +2,243.9 ps
Pins over 320 ps slew (SS)     503 (worst 520 ps)           214 (worst 379 ps)
Clock-pin slew (TT)            46.9 ps                      60.067 ps against 60 (1 pin)
Port skew (SS)                 44.4 ps                      88.3 ps against 47.15 (6 of
                                                            323 port registers)
IR drop                        0.49%                        0.40% (2.81 mV)
Utilization                    55%                          55.6%
=============================  ===========================  ===========================

The run's failing and open items::

  FAIL  clocks   port_skew/func/SS/core_clk: 0.088318 ns (at most 0.04715),
                 u_bist.bist_fail[1]$_SDFFE_PP0P_/CLK at 0.2726, mean 0.361;
                 6 of 323 port registers over (TT 62.6 ps, FF 48.6 ps)
                 slew/func/TT: 60.067 ps (at most 60), u_bist.bist_fail[5]$_SDFFE_PP0P_/CLK
  OPEN  slack    setup/func/SS: -0.010187 ns, u_return_buffer.head_index[1] to
                 u_return_buffer.rsp_ret_data[105]; 4 of 8880 endpoints miss
                 hold/func/FF: -0.002863 ns, req_data[53] to u_request.edge_data[53];
                 10 of 8880 endpoints miss
  OPEN  electrical  slew/func/SS: 214 pins over; worst g_bank[0].u_bank/_1094_/B 0.3791 ns
  OPEN  routing  Lef58CutSpacingTable/V4 1, Metal_Spacing/M2 3, Metal_Spacing/M4 2,
                 Short/M3 1 and others, 23 in all
  OPEN  lvs      3 shorts: VSS to clknet_0__13004_ to net1704 to net1831, VDD to
                 g_bank[3].u_bank/net3039 to net1822 to net2129,
                 g_bank[3].u_bank/net2965 to net2163
  FAIL  drc      nothing fails under the pending row hla_slice:drc: remove the row

The DRC deck ran on 37 of the die's 182 windows, as in S11. The port
skew's six registers are the BIST status registers at the slice's ports
(``u_bist.bist_fail``), clocked 88 ps before the registers' mean at SS;
in S11 the worst port register sat 44.4 ps from it. Four mutants survive
as in S11 (26 of 30). Every miss left is small next to S11's, and each
needs a change on the routed database (a buffer ahead of the BIST status
registers' clock, a larger clock buffer, slew and timing repair), whose
incremental route failed in S11; that route is the next step.

``make scan-shift`` with the run's final netlist
(``SLICE_SIGNOFF=build/signoff/hla_slice``) shifted two loads through all
eight chains with the reported lengths. Run first by mistake with S11's
netlist against S12's chain report, it failed two chains (1 and 2), as it
should on a netlist that does not match its report.

.. image:: slice_routed.png

The routed slice (``runs/slice_routed.png``, drawn by
``flow/common/picture.tcl`` from the final database and scaled down to
717 pixels wide): the SRAMs stand in the lower part with their pin
channels between them running north, the logic fills the band above them
and the east side, and the ports stand on the east edge. S11's picture
is ``runs/slice_routed_s11.png``. S13 replaced the file with its own
picture; S12's is the file of commit ``b1b9076``.

Router on the routed database
=============================

To narrow S11's failed incremental route, the router's round 0 was run
on S12's routed database with no edit at all (scratch session, 4
threads, the database's own guides, 208,570 of them). It assigned
tracks again for every wire, then reported 0 violations at 20% of the
slice, 84 at 30 to 50%, and 248 at the end of the round (the route had
left 23), in about 25 minutes. The router therefore reads the kept
wires back without the hundreds of thousands of violations of S11's
tries; those came from the edits of the repair or the steps around them
(fill removal, legalizing with the old cells locked, the incremental
global route), which are to be taken one at a time next.

A second scratch run took S11's steps around the repair without the
repair itself: the incremental global route started, fill removed, every
placed cell locked for legalizing (0 cells moved or flipped), the route
ended (the same 208,570 guides), and the router's round 0: 0 violations
at 20% of the slice and 72 at 30 to 40%, like the run with no edit; it
was stopped there. Those steps are therefore not the cause either. Not
yet tried: S11's choice of nets to route again took the nets of added,
resized or moved cells only, so a net whose pins changed while its cells
stayed (pins swapped on a gate, a buffer removed, a gate cloned, moves
that the repair may make) kept wires that no longer match its pins. The
next attempt compares each net's pins before and after the repair.

That attempt was then made in a scratch session
(a scratch script, not committed): S12's
routed database with sign-off's SS and FF parasitics read back (setup
-10.2 ps, hold -3.5 ps, against sign-off's -10.2 and -2.9), setup and
hold repair with a 5 ps hold margin (4 cells moved to another threshold
voltage, 78 hold buffers), the new cells legalized with the others
locked, and the wires removed from every net whose pins changed or whose
cells were added, resized or moved (175 nets: 78 with changed pins, 78
new, 19 of changed cells). The router's round 0 then read 0 violations
at 20% of the slice, 318 at 30 to 50%, 674 at 60% and 1,023 at the end
of the round (the route had left 23), where S11's tries had hundreds of
thousands. The run was stopped in round 1; no later round, GDS or
sign-off was run on it.
