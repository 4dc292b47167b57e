==============================================
S02 to S04: Slice placement
==============================================

S02 was the first placement on the designed floorplan (six SRAMs in a
row along the south edge, mirrored in pairs, pins on the east edge). It
closed to -58 ps with a single failing endpoint.

S03 added the placement regions that hold each sketch bank's logic in its
SRAM's pin channel. Setup then failed by 236 ps::

  Startpoint: g_bank[0].u_bank/u_sram.u_macro
  Endpoint: u_bist.bist_fail[2]$_SDFFE_PP0P_
   239.80  239.80 v g_bank[0].u_bank/u_sram.u_macro/rd_out[33] (fakeram_256x128)
    94.45  334.25 v _23877_/Y (OR4x1_ASAP7_75t_SL)
   ...
    12.62 1134.90 v u_bist.bist_fail[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)
          -235.70   slack (VIOLATED)

The BIST compared a whole 128-bit read word across the slice, from the
south SRAM row to the BIST engine in the north, in the cycle after the
read. The RTL was changed so that each SRAM's word is compared against the
background next to the SRAM, in its own hierarchy, into registered 16-bit
flags, and the engine folds the flags a cycle later.

S04 placed that RTL on the same floorplan.

=====  ===========  ===========  ==============
Run    WNS (ps)     TNS (ps)     Utilization
=====  ===========  ===========  ==============
S02    -58.1        -58.1        54%
S03    -235.7       -333.7       54%
S04    0.0          0.0          52%
=====  ===========  ===========  ==============

S04's worst slack at placement is +89.8 ps before the final repair. Hold
was not judged at placement.
