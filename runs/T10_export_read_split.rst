==============================================
T10: Export queue's count takes the read later
==============================================

T09 missed placed setup by 58.1 ps on the export queue's read control.
The read decision fed both the output stage and register-file addresses
in the west strip and the merger's ``used`` count in the middle block, so
the placer could leave ``fetched`` 365 um from its loads. ``used`` now
takes the read through a register (``read_seen``), a cycle late. The
merger's room is then short by one row for that cycle, which the bench
does not notice (``test=hot_slice`` still reads 500.0 records per 1,000
cycles). ``filled``, the read index and the output stage keep the read
of the same cycle. The top was synthesized and placed again on the same
development copy of the slice views as T08 and T09.

Bench and mutants
=================

The bench passes (17 of 17 items), and the mutant check passes. Its
sample moved with the netlist and showed two survivors besides the three
known ones:

- the carry between the middle and upper parts of the eviction counter
  (event 3). The ``csr`` run drove records, hits and discards past
  65,535 but evictions only to a few hundred. It now also streams
  evicting records past 65,536 while taking snapshots (161 in the run),
  checks each snapshot against the model's count, and compares all eight
  counters below and above the crossing. This mutant is now caught
  (27 of 30, 19 of 20 in control logic), and the run takes 3.8 s;
- the flow table's sketch terms in the slice's ``busy`` flag. That flag
  reaches only the slice's root clock-gate enable and its idle flag, and
  the gate stays open through every read-modify-write because the
  decision cycle and the registered idle flag cover it. The only effect
  at the ports is that a memory BIST request during hit-only traffic
  ends one cycle sooner (port traces of all 12 runs identical; a scratch
  run moved ``ing_tready`` from cycle 3,467 to 3,466). The specification
  gives only a lower bound for that delay, so the mutant stays a listed
  survivor.

Coverage passes (lines 99.4%, branches 97.1%). A copy of the new check
with its bounds cut to 16 bits failed from the crossing on (BENCH FAIL,
30 errors), so it can fail.

Placement
=========

The read control no longer shows. ``read_seen``, ``fetched_first`` and
``fetched_last`` sit together in the west strip (x = 3 to 6 um). The
worst path is now a configuration register in the CSR block feeding the
distributor's request register::

  slow   setup WNS     -4.1 ps  TNS      -15.7 ps  hold WNS     10.8 ps
  fast   setup WNS    231.6 ps  TNS        0.0 ps  hold WNS    -88.8 ps
  Startpoint: u_csr.cfg_sweep_interval[15]$_SDFFE_PN0P_ (reg_clk)
  Endpoint:   u_distributor.req_data[50]$_SDFFCE_PP0P_ (core_clk)
                              -4.1   slack (VIOLATED)

==========================  ===============  ===============
Figure                      T09              T10
==========================  ===============  ===============
Setup WNS, slow (ps)        -58.1            -4.1
Setup TNS, slow (ps)        -256.8           -15.7
Hold WNS, fast (ps)         -87.4            -88.8
Top cells                   not recorded     41,794
Die (um)                    718.42 x 129.60  718.31 x 129.60
Die utilization             52.4%            52.5%
Top utilization             65.1%            65.5%
==========================  ===============  ===============

The placed setup target (no worse than -47 ps) is met at the top. Hold
at FF still comes from the old slice view and waits for the routed
slice's views and the top's clock tree.

Trial route
===========

The trial route (CUGR) of this placement overflows more than T08's, and
its parasitics give the long configuration paths from the CSR block in
the west strip to the middle block -432.1 ps, where placement estimated
them at -4.1 ps. The worst one drives a 29-load inverter from
``u_csr.cfg_bin_shift[1]`` after 290 um of wire (295 ps slew)::

  slow   setup WNS   -432.1 ps  TNS   -73358.9 ps  hold WNS     11.0 ps
  fast   setup WNS    -46.0 ps  TNS     -346.2 ps  hold WNS    -88.4 ps

  slice          nets   tracks  use_%
  u_slice0        333     1120   29.7
  u_slice1        664     1120   59.3
  u_slice2        338     1120   30.2
  u_slice3          0     1120    0.0

===========================  ===============  ===============
Trial route                  T08              T10
===========================  ===============  ===============
Overflow (CUGR)              4,272            5,773
Setup WNS, slow (ps)         -241.4           -432.1
Corridor use, slice 1        61.0%            59.3%
===========================  ===============  ===============

The trial route does no repair, so its slack shows wire load, not the
slack after the routed flow. Configuration registers are static while
traffic runs; a copy of them in the middle block, loaded a cycle later,
would take these paths off the die's length.

Open
====

- Mutant survivors: the slice BIST done flag, a key-store write enable
  stuck at 1, the root clock-gate enable stuck at 1 and the flow table's
  busy terms; none is visible at the ports in a way the specification
  fixes.
- The configuration paths from the CSR block to the middle block read
  -432.1 ps on the trial route's wires.
