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

The pin channels between the SRAMs (review case DR-09) were read from the
same global route, with a layer adjustment of 0.20 (at the platform's 0.25
two gcells north of the last bank still overflowed):

===============  ======  ======  ======  ======  ==================
Channel          M2      M3      M4      M5      Nets leaving north
===============  ======  ======  ======  ======  ==================
bank pair 0      45.3%   75.0%   34.2%   63.6%   383
bank pair 1      43.4%   74.6%   32.5%   65.4%   396
way pair         50.5%   76.4%   39.6%   57.7%   312
===============  ======  ======  ======  ======  ==================

M6 reads full there because the corridor closes it to the slice. After
the global route the slice read -127.5 ps of setup (the root gate's enable
from ``reset_n``, whose ungated register the tree balanced to the gated
leaves, 610 ps late against the gate's 167 ps) and -174.3 ps of hold at
the input-port registers, which sit behind a seven-buffer chain that lands
90 to 170 ps late at FF. The fixes (an ungated enable register apart from
the reset distribution, early clocking of the edge registers) belong to
the clock-tree pass.
