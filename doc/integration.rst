==================================================
hannayite-int: Integration Notes
==================================================

.. sectnum::

The engine is one hard block, ``hla_top``, that aggregates hop-latency
histograms of in-band telemetry records for up to 1,024 flows and exports
each flow's statistics to the CPU-port collector. It runs at 943 ps
(1.06 GHz) at the SS corner and takes one record every two cycles. Inside
it, four copies of the hardened flow slice ``hla_slice`` sit under the
shared top. The chip sees only ``hla_top``, whose abstract, timing views,
netlist, parasitics and constraints ``make views`` builds into
``build/views/`` (section 7).

The design is not signed off (section 8). Every layout figure below names
the run that made it: ``T20`` for the top and ``S13`` for the slice. The
floorplan is being revised to a die of about 100,000 um2 at about 5:1,
which the top's sign-off limits hold as goals (96,700 to 104,300 um2,
aspect ratio 4.5 to 5.5). The tables of layout figures say in their last
column whether a figure will change with that revision, and the text says
so beside the others.

Outline and placement
=====================

The engine is a strip placed between the egress pipeline to the north and
the packet buffer to the south. Its ingress faces north, and its export,
register and test ports face west, toward the CPU port. Its outline is as
follows.

=====================================  ============================  =====  =======
Item                                   Value                         Run    Revised
=====================================  ============================  =====  =======
die                                    741.042 x 129.600 um          T20    yes
die area                               96,039 um2                    T20    yes
aspect ratio                           5.72                          T20    yes
utilization of the die                 55.5%                         T20    yes
routing layers, signals                M2 to M7                      T20    no
power grid                             M1 rails, M7 straps, M8 and   T20    no
                                       M9 mesh
=====================================  ============================  =====  =======

From west to east the strip holds a west strip with the export queue, two
slices, the middle block with the key store, and two more slices. The
slices face the middle block, so slices 2 and 3 are mirrored. Their places
on the die are given below, x from the west edge.

=====================  =====================  ======  ===================  =====  =======
Region                 Content                Orient  x (um)               Run    Revised
=====================  =====================  ======  ===================  =====  =======
west strip             export output stage    R0      0 to 22.410          T20    yes
                       and 4 register files
slice 0                ``hla_slice``          R0      22.410 to 161.730    T20    yes
slice 1                ``hla_slice``          R0      169.776 to 309.096   T20    yes
middle block           ingress, front end,    R0      309.096 to 454.356   T20    yes
                       key store (4 SRAMs)
slice 2                ``hla_slice``          MY      454.356 to 593.676   T20    yes
slice 3                ``hla_slice``          MY      601.722 to 741.042   T20    yes
=====================  =====================  ======  ===================  =====  =======

Each slice is 139.32 x 129.06 um (S13) and spans the core's height, and
the channels between slices 0 and 1 and between slices 2 and 3 are
8.05 um wide. The slices own M1 to M6 inside their outline, and the top
routes over them on M6, in a corridor above their SRAM rows, and on M7.
The abstract obstructs every layer from M1 to M9 over the whole die
(section 2.3), so the chip routes no signal over the engine.

Pins
====

Signal pins
-----------

All 666 signal pins lie on two edges, 371 on the west edge on M4 and 295
on the north edge on M5. Each pin is 0.024 um wide and 0.084 um deep, at
the die's edge. The table gives each interface's pins and the span that
they take along their edge, y from the south-west corner on the west edge
and x on the north edge. It is written from the output of
``scripts/views/pins.tcl`` on T20's final database, which ``make views``
writes to ``build/views/work/pins.txt``.

=====================  ======  =====  ======  =======  =================  ==========  =====  =======
Interface              Edge    Layer  Inputs  Outputs  Span (um)          Clock       Run    Revised
=====================  ======  =====  ======  =======  =================  ==========  =====  =======
AXI4-Stream export     west    M4     1       258      2.490 to 86.394    core_clk    T20    yes
AXI4-Lite              west    M4     66      41       6.810 to 86.106    reg_clk     T20    yes
TAP                    west    M4     4       1        59.226 to 65.946   tck         T20    yes
AXI4-Stream ingress    north   M5     258     1        379.452 to         core_clk    T20    yes
                                                       444.252
scan                   north   M5     18      16       317.148 to         core_clk    T20    yes
                                                       446.172
clock and reset        north   M5     2       0        380.796 to                     T20    yes
                                                       446.268
=====================  ======  =====  ======  =======  =================  ==========  =====  =======

The AXI4-Lite row counts ``reg_clk`` among its inputs, and the scan row
counts ``scan_en`` and ``test_mode``. The ports themselves, their widths
and their meaning are given in the interface description (section Top
ports). The pins of single ports are placed as follows.

============  =====  =============  =====  =======
Pin           Edge   Place (um)     Run    Revised
============  =====  =============  =====  =======
``tdi``       west   y = 59.226     T20    yes
``tdo``       west   y = 61.242     T20    yes
``tms``       west   y = 63.162     T20    yes
``trst_n``    west   y = 63.930     T20    yes
``tck``       west   y = 65.946     T20    yes
``reg_clk``   west   y = 83.514     T20    yes
``rst_n``     north  x = 380.796    T20    yes
``core_clk``  north  x = 446.268    T20    yes
============  =====  =============  =====  =======

The export pins are spread over the whole range of the west edge, and
the AXI4-Lite pins lie among them from y = 69.8 um up, but for
``csr_rresp[0]`` (always 0) at y = 6.8 um. ``scan_out`` (x = 317.1 to
318.6 um) and ``scan_in`` (x = 444.6 to 446.1 um) lie at the two ends of
the north edge's range.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M9 only, in full-height straps 1.6 um
wide from y = 0.261 to 129.339 um. The two nets alternate every 4 um,
with 92 straps of ``VDD`` and 93 of ``VSS`` (T20, revised: yes). The bumps land on them
(section 6). The top's grid also reaches the die's edges on M1, M2, M6 and
M8; those shapes are not pins in the abstract and lie under its
obstructions.

Obstructions
------------

The abstract obstructs M1 to M9 over the whole die. The obstruction
leaves one minimum spacing of its layer around each pin shape, on M4 and
M5 for the signal pins and on M9 for the supply straps, so that a pin is
reached from outside the die on its own layer and at no other place.

Clocks
======

The engine has three clocks, each entering at its own pin. The table
gives them in every mode.

============  ===========  ===========================  =====================
Clock         Pin          Period                       Domain
============  ===========  ===========================  =====================
``core_clk``  north, M5    943 ps, 10 ns in shift       datapath of both
                                                        levels
``reg_clk``   west, M4     1,886 ps, 10 ns in shift     register file and the
                                                        AXI4-Lite port
``tck``       west, M4     20 ns, asynchronous          TAP
============  ===========  ===========================  =====================

``reg_clk`` is ``core_clk`` divided by 2 in the chip's clock controller,
and the AXI4-Lite master must be clocked by the same ``reg_clk``. The two
clocks are timed inside the engine as related clocks, with no
synchronizer between them. The chip must deliver them to the engine's
pins with their rising edges within 30 ps of each other, either clock
leading, at every corner. ``tck`` is asynchronous to both. Setup
uncertainty is 28 ps and hold uncertainty 8 ps for every clock and mode.
The top's timing counts the 30 ps of skew as extra uncertainty on every
path between ``core_clk`` and ``reg_clk``, which gives 58 ps for setup
and 38 ps for hold there. The implementation plan derives that figure
(section Clocks and modes).

The insertion delay from each clock pin to its registers is given below
at SS and FF, from the sessions that wrote the timing views. The figures
are T20's with S13's slice views, and every one of them will change with
the revision. No SRAM lies on a clock path, so none of them rests on the
SRAMs' timing. The view's arcs are the
``min_clock_tree_path`` and ``max_clock_tree_path`` values of the clock
pin, rising edge, which write_timing_model writes without the on-chip
derates. The register columns are the same sessions' latencies with the
derates of the SDC (0.95 early, 1.05 late), the slices' own trees
included, and their mean is the mean arrival over the registers, against
which every port budget counts.

============  ======  ==============  ==============  ===============  ========
Clock         Corner  View min (ps)   View max (ps)   Registers (ps)   Mean
                                                                       (ps)
============  ======  ==============  ==============  ===============  ========
``core_clk``  SS      569.2           429.9           540.7 to 852.4   696.6
``core_clk``  FF      221.4           281.9           371.7 to 526.9   436.6
``reg_clk``   SS      652.4           705.5           619.8 to 740.8   681.9
``reg_clk``   FF      380.5           408.9           361.5 to 429.3   392.6
``tck``       SS      289.5           344.0           275.1 to 361.2   312.3
``tck``       FF      221.3           253.8           210.2 to 266.5   233.3
============  ======  ==============  ==============  ===============  ========

Note that the top's ``core_clk`` arcs do not bound its registers. For the
latest register, which is inside a slice, write_timing_model gives the
delay to that slice's clock pin and leaves out the slice's own tree, and
at FF it does the same for the earliest. At SS the view's maximum of
429.9 ps is the delay to slice 3's clock pin (451.4 ps with the derate),
and the latest register, inside slice 3, comes 401.0 ps after that pin
(852.4 ps). A chip tree that balances on the view's ``core_clk`` arcs
must add the slice's part, which the slice's own view gives as 291.2 to
401.0 ps at SS and 161.3 to 231.0 ps at FF from the slice's clock pin to
its registers (S13). The arcs of
``reg_clk`` and ``tck`` reach no slice and bound their registers.

Resets
======

The engine has two resets, both active low. The table gives the minimum
length and what each reset does when it is asserted alone.

==========  ==============================  =========================================
Reset       Minimum length                  Effect alone
==========  ==============================  =========================================
``rst_n``   16 ``core_clk`` cycles          Resets the ``core_clk`` and ``reg_clk``
            (15.1 ns)                       domains of the top and every slice. Every
                                            pipeline, buffer, credit counter and
                                            queue empties and every register takes
                                            its reset value, so a record half
                                            received and exports not yet sent are
                                            lost. The flow tables are cleared after
                                            it. The TAP keeps its state.
``trst_n``  one ``tck`` period (20 ns)      Puts the TAP in Test-Logic-Reset with
                                            IDCODE selected and clears the MBIST
                                            request. A BIST run under way completes.
==========  ==============================  =========================================

``rst_n`` enters a two-flop synchronizer in each of the ``core_clk`` and
``reg_clk`` domains, so both clocks must run while it is asserted. The
16 cycles cover three ``reg_clk`` edges of the synchronizer, the
distribution and slice-edge registers, the slices' root clock gates and
the deepest pipeline of valid bits in a slice.

No port accepts a transfer in reset. ``ing_tready``, the AXI4-Lite ready signals and ``exp_tvalid`` are low
while the logic behind them is in reset. The AXI4-Lite port accepts an
access in the first ``reg_clk`` cycle after the synchronized reset ends,
and ``ing_tready`` rises when the flow-table clearing ends, at most 144
``core_clk`` cycles after ``rst_n`` rises. If the TAP requests memory BIST
while ``rst_n`` is asserted, the run is not restarted, and
``MBIST_STATUS.ABORTED`` reads 1 until the request falls.

``trst_n`` acts on the TAP's state flops directly at assertion and at
release. ``tms`` must be high while ``trst_n`` is released, so that the
TAP stays in Test-Logic-Reset whichever ``tck`` edge comes first.

Modes and test access
=====================

Modes
-----

The engine has three modes, set by ``test_mode`` and ``scan_en``. The
mode names are those of the timing views and constraints (section 7).
Both pins are static in func and mbist. In shift, ``test_mode`` is held at
1 and ``scan_en`` is timed rather than held, so it must reach its pin
within its budget of 6 ns of the 10 ns shift cycle (60%).

=========  =============  ===========  ================================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ================================================
func       0              0            normal operation at 943 ps
mbist      0              0            BIST engines own the SRAMs at 943 ps, ingress
                                       held off
shift      1              1            scan chains shift at 10 ns on ``core_clk`` and
                                       ``reg_clk``
=========  =============  ===========  ================================================

``scan_en`` and ``test_mode`` reach every flop and clock gate through
buffer trees, never through a register. ``test_mode`` bypasses the reset
synchronizers, so the chains control every reset while shifting, and it
holds the clock gates open.

Scan chains
-----------

The engine has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
The top stitches its own flops and the slices' chains into them, two
slice chains to each. The figures are from the stitch reports of T20 and
S13, and a shift simulation on T20's final netlist passes through all 16
chains with those lengths (``make scan-shift``).

===============================  =======================================  =====  =======
Item                             Value                                    Run    Revised
===============================  =======================================  =====  =======
chains                           16                                       T20    no
length                           1,740 to 1,742 elements                  T20    yes
top's own flops                  11,552, about 722 a chain                T20    yes
lockup latches                   1, on chain 1, between its ``reg_clk``   T20    yes
                                 and ``core_clk`` parts
slice chains                     8 a slice, 509 or 510 flops each         S13    yes
shift clocks                     ``core_clk`` and ``reg_clk``, 10 ns      T20    no
===============================  =======================================  =====  =======

Flops on ``tck`` and the reset and handshake synchronizers are on no
chain.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no
boundary-scan register. Capture-IR loads 0001 and Test-Logic-Reset
selects IDCODE. Its instructions are listed below.

=====  ================  ====  ===================================================
IR     Instruction       DR    Use
=====  ================  ====  ===================================================
0001   ``IDCODE``        32    0x1A700001
0010   ``MBIST_CTRL``    1     ``REQ``, the memory BIST request, a level
0011   ``MBIST_STATUS``  36    ``DONE``, ``PASS``, ``ABORTED``, ``BUSY`` and one
                               ``FAIL`` bit per SRAM
1111   ``BYPASS``        1     every other code selects it too
=====  ================  ====  ===================================================

``tms`` and ``tdi`` are sampled on rising ``tck``, and ``tdo`` changes on
falling ``tck``. ``tdo`` has no enable. The bit layout of
``MBIST_STATUS`` is in the interface description (section TAP).

Memory BIST
-----------

A run starts when the core sees ``REQ`` rise. The core holds ingress off,
waits until every slice and the export queue are empty at a record
boundary, runs March C- with solid backgrounds on all 32 SRAMs at once,
and then clears the flow tables. ``DONE`` rises at least 2,560 and less
than 5,120 ``core_clk`` cycles after the drain ends, and it stays high,
with ``PASS`` and ``FAIL``, until ``REQ`` falls. The host must wait for
``DONE`` before it lowers ``REQ``, and for ``DONE`` low before a new run.
The SRAM contents are undefined after a run, and the flow table is lost
without export, so software flushes the flows first to keep them.

Power
=====

Supplies
--------

The engine has one supply, ``VDD``, and one ground, ``VSS``. The corners
of the kit that the views are written at are given below.

======  ========  ===========
Corner  ``VDD``   Temperature
======  ========  ===========
SS      0.63 V    100 C
TT      0.70 V    25 C
FF      0.77 V    0 C
======  ========  ===========

Bumps and IR drop
-----------------

The top's grid is an M8 and M9 mesh fed from bumps on a 50 um grid centred
on the die, ``VDD`` and ``VSS`` alternating in a checkerboard. Each bump
feeds the M9 straps of its net under its 16 um pad. At T20 the grid holds
45 bumps, 15 columns at x = 20.521 to 720.521 um and 3 rows at y = 14.8,
64.8 and 114.8 um, 23 of them ``VDD`` and 22 ``VSS`` (revised: yes).

The static drop is limited to 3% per rail at 1.25 times full-load power,
which is 2.4% at the full-load workload because the drop scales with
current. The levels' drops add, so the limit is shared between them as
follows.

=======  =========  ==================================  ======  =======
Level    Share      Measured at sign-off                Run     Revised
=======  =========  ==================================  ======  =======
slice    0.5%       0.40% (2.8 mV), from its M6 pins    S13     yes
top      1.9%       ``VDD`` 1.60% (11.2 mV), ``VSS``    T20     yes
                    1.21% (8.5 mV), from the bumps
=======  =========  ==================================  ======  =======

SRAM power
----------

The SRAMs' power is taken at full access as the specification sets it,
not from the kit's models. The engine holds 32 of them.

======================  =====  =====  =========  ========
Macro                   Level  Count  Each (mW)  All (mW)
======================  =====  =====  =========  ========
``fakeram_256x128``     slice  16     2.0        32.0
``fakeram7_128x64``     slice  8      1.0        8.0
``fakeram_256x128``     top    4      2.0        8.0
``fakeregfile_64x64``   top    4      1.0        4.0
total                                            52.0
======================  =====  =====  =========  ========

No SRAM has its enable asserted in a cycle without an access. The
standard cells of the whole engine draw 15.430 mW at full load, 7.681 mW
at quarter load and 4.784 mW idle at the typical corner, at the
1,024-cycle sweeper interval (T20's final netlists, revised: yes). Idle
and quarter load are over their limits of 15% and 40% of full load
(section 8).

Hand-off views
==============

Views
-----

``make views`` writes the views below into ``build/views/`` from the
final databases of both levels and from sign-off's extraction of each
level, checks each one against its level, and lists every file with its
size and SHA-256 in ``build/views/MANIFEST.txt``. It needs sign-off's
extraction, so ``make signoff`` writes the views as its last step. The
sizes are those of T20 and S13.

=========================  ===========  ================================================
File                       Bytes        Content
=========================  ===========  ================================================
``hla_top.gds``            116,903,702  layout, the slices' layout merged in by the flow
``hla_top.lef``            168,458      abstract, pins on the west and north edges
``hla_top.v``              7,040,708    netlist with scan and repair cells
``hla_top_SS.lib``         542,556      timing view, SS
``hla_top_TT.lib``         541,444      timing view, TT
``hla_top_FF.lib``         540,948      timing view, FF
``hla_top_CORNER.spef``    91,673,095   sign-off's extraction, one file per corner
``hla_top_MODE.sdc``       300,364 to   constraints of func, mbist and shift
                           301,067
``hla_slice.*``                         the slice's own views, as the top reads them
=========================  ===========  ================================================

The GDS is the flow's own merged file, copied. Its check finds every
reference to ``hla_slice`` filled and the slice's cell equal to the
slice's own GDS, and a file without the slice's layout would be merged
from the slice's GDS instead. The SRAM macros are empty cells, because the kit's
macros have no layout. The slice's files are its abstract from the flow
(the M6 corridor open), its views at SS, TT and FF, its netlist, SPEF and
mode constraints, written in the same way.

Timing views
------------

Each Liberty view is written by write_timing_model from the routed level
with sign-off's parasitics of that corner, one corner per session, so
that each view holds its own corner's clock-to-output. The top's session
reads the slices as hard macros through the slice's view of the same
corner. The constraints are the level's SDC in the flow's mode, where
``scan_en`` and ``test_mode`` are left free, so a view holds the shift
arcs beside the functional ones. They set no driving cell, so no arc
counts a driver that the chip counts again, and the clocks are
propagated, so every arc holds the insertion delay of section 3. The arcs
carry no on-chip derate, so the chip applies its own. The engine was
signed off with 5% on cells and nets and 10% on the SRAMs. The slice's
views written so equal the flow's own, which the top's flow and sign-off
read, but for the library's name (S13).

No arc of the views passes through an SRAM, since every port is captured
or driven by a register, or reaches its flops through a buffer tree. The
engine's internal timing does pass through them, and its slack figures
rest on the SRAMs' typical-only Liberty, used at every corner with the
10% derate, so they are estimates. The views list ``VDD`` and ``VSS`` as
input pins without arcs, as write_timing_model writes them.

Parasitics and constraints
--------------------------

The SPEF files are copies of sign-off's own extraction, not of the flow's
final report. ASAP7 has one set of extraction rules, so the three corner
files of a level are the same extraction. The netlist written from the
final database is checked to equal sign-off's netlist of the level, so
that the parasitics belong to it.

The constraints of each mode are the level's SDC as sign-off reads it,
with the mode variable set, the clock tree built and every corner loaded,
written out by write_sdc in ps and fF. The port budgets count from the register
nearest the mean clock arrival at all three corners, named as a
``-reference_pin`` inside the engine, so the constraints are read with the
engine's netlist. They set the case analysis of section 5.1. The func and
mbist files are the same, because the SDC sets those two modes alike. The
SDC sets the ports' driving cell (``BUFx2_ASAP7_75t_R``) and loads (10 fF,
5 fF on ``ing_tready``) as the engine was signed off.

The port budgets that the chip must meet outside the engine are listed
below, against the mean clock arrival at the registers.

=============================  ================  ===========================  ========
Ports                          Clock             Budget                       Minimum
=============================  ================  ===========================  ========
``ing_``                       ``core_clk``      420 ps                       0 ps
``exp_``                       ``core_clk``      500 ps                       0 ps
``csr_``                       ``reg_clk``       750 ps                       0 ps
``tms``, ``tdi``               ``tck``, falling  8 ns                         0 ps
``tdo``                        ``tck``           8 ns                         0 ps
``scan_in``, ``scan_out``      ``core_clk``      6 ns in shift, 94.3 ps in    0 ps
                                                 func and mbist
=============================  ================  ===========================  ========

Open items
==========

The engine is not signed off, and the items below are open.

- Neither level passes sign-off. At T20 the top misses setup by 165.4 ps
  at SS on 1,228 endpoints and hold by 6.4 ps at FF, and fails slew, port
  skew, clock-pin slew, routing (1,506 router violations), LVS (66 shorts)
  and DRC. At S13 the slice misses setup by 1.6 ps and hold by 7.5 ps,
  with 142 router violations and 19 shorts. These figures rest on the
  SRAMs' typical-only Liberty and are estimates.
- The floorplan revision (about 100,000 um2 at about 5:1) will change
  every figure marked as revised, the outline, pin places, insertion
  delays, bumps and IR drop among them, and every view.
- The standard-cell power at idle is 31.0% and at quarter load 49.8% of
  full load (T20), against limits of 15% and 40%.
- The top's timing views give ``core_clk``'s clock tree arcs without the
  slices' own trees (section 3).
- The merged GDS holds each shape twice in 175 of the 182 cells that the
  slice shares with the top (vias and standard cells), since the flow's
  merge adds the slice's copy of each cell to the top's. The geometry is
  the same. The SRAM macros have no layout.
- The slice's abstract obstructs its pin layer (M4) over the whole slice,
  pins included. The top's router reaches the pins through it, but a tool
  that reads the slice's abstract alone may not.
