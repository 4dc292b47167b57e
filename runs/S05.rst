==============================================
S05: Slice clock tree and global route
==============================================

The placed slice of S04 was taken through the flow's clock tree step and
global routing on M2 to M6, with M6 kept free of signal routing over the
SRAM row.

Global routing of earlier placements left 33 overflows (M4 and M5 at the
mouths of the sketch banks' pin channels) and then 11; with the channel
settings of the committed flow it finished with none::

  M2   332691   98331   29.56%   0 / 0 / 0
  M3   407654  124333   30.50%   0 / 0 / 0
  M4   309598   57113   18.45%   0 / 0 / 0
  M5   368043   54407   14.78%   0 / 0 / 0
  M6   117777   26437   22.45%   0 / 0 / 0
  Total wirelength: 241181 um

After the clock tree the slice read a setup WNS of -412.7 ps (TNS
-55,252 ps). The port budgets count from the mean clock arrival once the
tree is built, and the flow's tree step ran without timing repair, so
this figure is not yet a judgement of the tree. It is the first work of
the clock-tree pass, together with hold.
