===============================================
S08: Slice floorplan, the band over the last bank
===============================================

With scan, the slice's global route never converged (S07): 600 to 700
congested gcells stayed in one strip north of the SRAM row, over the
fourth sketch bank (x = 78 to 95 um). Every east-west wire of the slice
has to cross that band, because the 84-um macros leave no horizontal
track below it and the M6 corridor over the row belongs to the top. The
return buffer's rows of the second pair were packed into the same band.

Cause
=====

The congestion report of S07 was read per net. Of 2,261 nets in the
congested gcells, 1,382 were return buffer nets, short ones between its
registers and their selection logic. In 5-um bins the band reached 65 to
87% cell area, while the logic area above the flow-table ways (x = 100 to
137 um) was nearly empty. Only 623 nets had to cross the band.

Attempts
========

Each attempt was judged at placement or at global route. The count of
nets with pins both west and east of the band is a quick measure.

===================================  ===========  ==============================
Change                               Nets across  Result
===================================  ===========  ==============================
S07: rows over their pair's channel  623          700 congested gcells, no end
Row regions widened to the core      2,005        14,680 congested at round 10
Blockage in global placement         n/a          GPL-0307 divergence
Blockage after global placement      2,372        stopped after placement
Return registers west of the band    3,072        stopped after placement
Second pair's rows east of the band  1,273        514, 268 at rounds 10, 20
... with holder cells in placement   1,199        0 overflow after 18 rounds
===================================  ===========  ==============================

Widening the row regions to the core's edge (with a place density of 0.50)
first stopped timing-driven placement with RSZ-2008 (wire step options
empty), and without timing-driven placement the second pair's rows spread
across the band, so their selection logic pulled 1,190 row bits over it.
A placement blockage over the band broke the global placer's regions: it
counted the blockage's 742 um2 against every region, including the
461 um2 bank regions, and diverged. Added after global placement, the
blockage made legalization push the cells that had been placed over the
band to its edges, at up to 100% in 5-um bins; the selection logic landed
on the east side and drew the rows across. The global placer also keeps
every other cell out of a region, so a region must be sized for its own
cells (a band-wide region stopped with GPL-0301, 152% utilization).

Fix
===

- The last pair's return buffer rows and the return registers sit in a
  region east of the band, beside the return pins. The other pair's rows
  stay over its channel. Only that pair's old rows and the first pair's
  selected rows then cross.
- During global placement the band is held by fixed decap cells (2,190
  DECAPx10), which a blockage replaces once global placement ends, so
  that legalization, the clock tree and repair keep out of it too.

The trial with these two changes reached zero overflow after 18 rounds
(18 congested gcells at round 10, at the first pair's region edge and the
corner of the last bank)::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2      349912     92922    26.56%      0 / 0 / 0
  M4      344994     80979    23.47%      0 / 0 / 0
  M6      134391     36270    26.99%      0 / 0 / 0
  Total   1715196    422398   24.63%      0 / 0 / 0

That trial ran as a separate flow variant on the netlist of S07. The
slice was then built again from synthesis with the gating change of T11
before its detailed route (S09).
