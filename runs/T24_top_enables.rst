=====================================================
T24: Region gate enables from registers, to the route
=====================================================

T24 builds the top from synthesis to the global route on S14's views
(``make top-route-grt TOP_SLICE_RESULTS=build/slice_s14``), with the
RTL whose region gates take their enable from a register beside the gate
(merge ``d5b2a7d``, review DR-28), the global-route stage of ``4cf53ac``
and the scan order of ``ae013b8``. The die is T22's outline
(694.76 x 140.94 um, 4.93:1).

Region gate enables
===================

On T23's tree the middle block's region gate missed its enable by
268.1 ps after the repair, since the enable was an OR of terms from
registers clocked about 730 ps deeper in the tree than the gate. Each
region gate's enable now comes from one kept register and a single
AO211 level, placed beside the gate (``u_middle_wake_reg`` at 300 um,
``u_west_wake_reg`` at 150 um after placement). After the tree's repair
the worst setup path ends at a group gate's enable instead::

  final | 42 | 1329 | 173 | 19 | 264 | +0.0% | -92.571 | -28703.9 | -1018.0 | 67 | _64231_/ENA

The region gates' enables are no longer among the failing endpoints.

Tree and scan order
===================

The tree stage took 27.9 minutes::

  Branches of core_clk, pass 1: 190 branches, slow 465.7 to 718.5 ps (target 657.5), fast 282.3 to 475.2 ps (target 407.8), 355 delay cells
  Branches of core_clk after balance, slow: 631.6 to 718.5 ps; registers: 5% at 639.7, 50% at 657.3, 95% at 669.4 ps
  Branches of core_clk after balance, fast: 389.8 to 475.2 ps; registers: 5% at 390.1, 50% at 404.5, 95% at 418.2 ps
  Clock reg_clk delayed at its root by 17 buffers, 4.3 ps from core_clk between the corners

On T23's tree 6,137 of the hold buffers ended at a scan input. Two
neighbours in a chain behind different group gates kept 4.9 ps of hold at
FF, since the 5% early and late derates act on every cell below their
common point. The chains are now ordered by leaf net after the tree
(``SCAN_LEAF_ORDER``), which on T23's tree took the scan inputs under
5 ps from 5,655 to 843. The hold-named cells after the tree fell from
8,203 (T23) to 3,215. The hold repair left ``u_export.ready_seen``
(``exp_tready``) at -57.7 ps at FF.

The clock report after the tree puts slice 2's feed 176.7 ps late at SS
(16 delay buffers), the register files up to 63.6 ps late and the key
store within 7 ps of the registers' mean (694.8 ps at SS).

Global route
============

The stage took 17.8 minutes and ended with a database. The setup and
hold repair ran on placement parasitics inside one incremental pair, and
OpenROAD did not stop. CUGR's overflow after the full route was 3,249
(``5_1_grt_overflow.txt``):

::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     546     529     233    1296      26     2630
  u_slice0 band              0       8       3       9      35       7       62
  u_slice0 outside           0       3     107      11      19       0      140
  u_slice1 band              0       0      19       0     200       4      223
  u_slice1 outside           0       0     151      40       3       0      194

The map of gcells over capacity (``5_1_grt_overflow_cells.csv``) puts
1,908 of it between 138 and 162 um, the channel between slices 0 and 1,
most of it at 60 to 100 um, where slice 0's pin nets drop to the
corridor and meet the west strip's buses in it, and 766 between 264 and
288 um, where the corridor turns north into the middle block (M6 at 270
to 276 um).

The feeds were set again on the route (slice 0 two buffers fewer, slice
2 five fewer) to within 21.8 ps of the mean. On the route's parasitics
setup read -359.6 ps at SS before and after the repair, whose placement
parasitics saw -98.2 ps at ``_64231_/ENA``. The register files' clock
pins came 110 to 198 ps late at SS on the route, and hold at their
address inputs read -133.9 ps at FF. The hold-chain step added 1,522
delay cells on the route.

Routing on M8
=============

The same tree database was routed again with M8 open to signals and
nothing else changed: a session of its own that set the stage's layers
and slice margins (``layers.tcl``, ``corridor.tcl``), ran CUGR's full
route and wrote the same overflow report, with no repair after it.

============================  =======  =======
Layers                        M2-M7    M2-M8
============================  =======  =======
overflow after the full route 3,249    641
138 to 162 um (channel)       1,908    259
264 to 288 um (corridor turn) 766      280
overflow on M8                n/a      16
============================  =======  =======

With M6's adjustment raised from 0.20 to 0.35 as well, the overflow rose
to 791. The requirements keep M8 and M9 for power, and the top's limits
hold signals to M7 (``top_layer``), so M8 stays closed. Commit
``4fb74db``, which opened it, was reverted before any run used it to a
result. The experiment only locates the overflow: both hot spots are
crossings of horizontal traffic that only M6 can carry over a slice.

Not checked here
================

No detailed route. Overflow was not zero, so none was started. The
export register files' late clock is placed at the west strip's region
gate, which global placement put in the channel between slices 0 and 1,
125 um from the gates that it clocks; the gate and its enable register
are now moved beside their loads after placement (``4fb74db``), which
T25 runs first.
