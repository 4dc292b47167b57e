==========================================
S10: Slice tree buffers beside their loads
==========================================

S10 rebuilt the slice's clock tree and global route on the placement of
S09. Only the tree step (``flow/common/cts_relocate.tcl``) and the repair
on the global route changed. Figures are at SS for setup and FF for hold,
with 943 ps, on the global route's parasitics.

Cause
=====

S09 read -230.3 ps of hold on its global route, against -31.7 ps on the
same database with the tree builder's wire model. The worst path's
capture clock ended in a leaf net of 10 sinks that the global route had
taken 270 um round the SRAM row on M2 and M3, for a net whose sinks span
53 um::

  clkbuf_4_13__f_clk_regs/Y   cap 49.1 fF   slew 556.1 ps   wire 185.1 ps
  net clknet_4_13__leaf_clk_regs  hpwl 53.3 um  guides M2 128 um, M3 140 um

The tree builder places its buffers on a grid that ignores macros. A
buffer that lands on the last sketch bank is legalized to the nearest free
site, which for this one was the bank's west edge (x = 76.5 um), while its
sinks lie east of the bank (x = 102 to 109 um). No horizontal layer
crosses an SRAM (M2 and M4 are obstructed, M6 is the top's corridor), so
the net went down the pin channel, along the core's south margin under the
row, and up the east side. 76 clock nets had their driver more than 15 um
from the centre of their loads, most at x = 76.6 or 96.4 um, the two edges
of that bank.

The clock layers of the global route (M4 to M6) apply only to nets that
drive no register, so leaf nets take the signal layers, and the parasitic
estimate after the tree gives the clock wire model to those same non-leaf
nets only.

Fix
===

After the tree is built, each of its buffers is moved, from the leaves
upwards, to the load nearest the median of its loads (a macro's clock pin
counts at the pin, not at the macro's centre), and the tree's dummy loads
follow their driver. A net then crosses a macro only at the level whose
loads lie on both sides of it. The first try took the SRAM's centre for
its clock pin, which scattered bank 3's delay chain over the bank and
clocked that SRAM 112 ps after the mean (-55.6 ps of hold on its write
data); the pin's position cured it. With the leaf nets short, the hold
repair was put back into the global route stage.

Results
=======

The table compares the two builds on the same placement.

==============================  ===============  ===============
Figure                          S09              S10
==============================  ===============  ===============
Tree buffers moved              none             505 (4,787 um)
Hold buffers in the tree step   not read         1,513
Overflow after global route     0 (17 rounds)    0 (15 rounds)
Setup after global route        -19.2 ps         +1.9 ps
Hold after global route         -230.3 ps        -6.3 ps
Hold endpoints repaired there   none             593 (+0.6% area)
Longest clock net (guides)      276 um           110 um
==============================  ===============  ===============

The hold left after the route stage (-6.3 ps, on a scan input of the
return buffer) is read again on the routed database.

Detailed route
==============

The marker report of the S09 route after its second iteration (4,344
violations) puts 1,629 of them in the strip at y = 80 to 90 um east of
x = 90 um, where the traffic from the band over the last bank turns down
into the flow table, and about 600 in the first row region (x = 30 to
50 um, y = 90 to 110 um). The global route of S10 reads, in that strip,
M2 at 54 to 94% and M3 at 77 to 90% of capacity, and the cells of the two
row regions fill 74 to 81% of their area against 55% over the slice.

The detailed route of S10 ran on 9 threads. Its violations after each
round fell quickly to the fourth round and then by about 5% a round::

  round        0       1      2      3      4      5      6      7      8
  violations   15,570  4,937  4,496  2,577  2,059  1,876  1,743  1,675  1,590

  after round 8   M2   V2   M3   V3   M4   V4   M5   V5   M6
  CutSpcTbl        0    0    0   90    0   53    0    2    0
  EOL             13    0   42    0   40    0   19    0    1
  Metal Spacing   23    0  118    0   43    0   23    0    1
  Short           85   14  177    4  162    3   52    7   10
  eolKeepOut      72    0  133    0  247    0   84    0   24

The marker report of round 5 (1,876 violations) has 1,322 of them in the
strip y = 80 to 90 um from x = 90 to 130 um, most within 2 um of the
corner of the band and the last bank (x = 97, y = 87 um), and 435 along
the east edge of the first row region (x = 41 um). On the placement, the
cells in 2-um bins beside the band's east edge fill 90 to 135% of the bin
(cells are counted in the bin of their centre), and those beside the
region's edge 80 to 117%. The global placer pulls each region's cells
against the wall that faces their other ends, and the repair and hold
buffers that follow land there too.

At that pace the route would not have ended within the session, so it
was stopped in round 9 and started again with the rounds capped at ten
and without the antenna rounds after it (each would repeat the route
on a dirty layout). A trial that held half of a 5.4-um strip beside each
of the two walls with fixed decap cells did not help: at placement the
cells piled against the strip's far side instead (up to 146% in the
2-um bins at x = 104 um), and the trial was stopped before its tree.

The capped route (14 threads) repeated the first run's counts exactly,
round for round, and read 1,556 violations after round 9. The router's
round count is one more than the cap (rounds 0 to 10), and the stage
ended after round 10 with 1,356 violations in 223.5 minutes, writing
5_route.odb. The final stage, GDS and views had not run when this record
was written::

  round        0       1      2      3      4      5      6      7      8      9
  violations   15,570  4,937  4,496  2,577  2,059  1,876  1,743  1,675  1,590  1,556

  after round 9   M2   V2   M3   V3   M4   V4   M5   V5   M6
  CutSpcTbl        0    0    0   85    0   54    0    2    0
  EOL             13    0   43    0   42    0   18    0    1
  Metal Spacing   27    0  124    0   42    0   22    0    1
  Short           85   14  161    5  153    2   51    7   10
  eolKeepOut      72    0  133    0  239    0   81    0   24

Rounds 0 to 2 took 56 minutes beside the landing checks, and rounds 3 to
9 took 13 to 21 minutes each.
