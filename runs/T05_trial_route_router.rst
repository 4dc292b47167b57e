==============================================
T05: Trial global route, the router's capacity
==============================================

T03 found the top's trial route overflowing over slices 1 and 2 while its
own count of the M6 corridor read at most 36% used. The router's gcell
grid was read back after routing the placement with every signal net but
one left out, so that what it holds is the router's own capacity. Free
tracks in one gcell column across slice 1, bottom to top, and in the
middle block (M6 adjustment 0.10)::

  slice 1  M6  0 2 3 3 0 3 3 1 3 3 3 3 0 3 3 0 3 3 3 ... 0 0 0   351 in all
  slice 1  M7  0 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 ... 0 0 0
  middle   M6  8 8 8 8 8 2 8 8 2 8 8 8 8 6 8 7 0 8 8 ...        1,555 in all

FastRoute gives the layer above a block's topmost fully obstructed layer
under half its tracks: 3 of the 9 M6 tracks in a gcell over the slice's
open band, against 8 in the middle block. With the slice's M6
obstructions taken out of a copy of its abstract M6 still read 3; with
every obstruction taken out it read 8, and with M1 to M4 only, M5 dropped
to 4 instead. Over a slice's height the corridor so holds 351 tracks in
the router's model against 1,008 real ones after the adjustment, and
slice 1's 700 crossing nets cannot fit. The same rule closes M7 above the
band, where M6 is obstructed. The overflow of T03 comes from this model,
not from the corridor.

The trial now routes with CUGR, OpenROAD's other global router, whose
grid gives the same column 994 M6 tracks (8 a gcell) at the same
adjustment. The corridor report
is unchanged, and a new report sums the overflow of the router's grid by
region and layer. On the placement of T04 (M6 adjustment 0.20)::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0    1245   16225     469    7150     105    25194
  u_slice0 band              0      30      89      60      56      12      247
  u_slice0 outside           0       8     775      13     185       5      986
  u_slice1 band              0       2      87      11     465      13      578
  u_slice1 outside           0       8    1555      30     340       2     1935
  u_slice2 band              0       0       3       0       0       0        3
  u_slice2 outside           0       0     184       0       0       0      184
  total                                                                   29127

The same placement was also routed by each router in a session of its own,
without the detailed router's pin access, which the table compares. The
overflow sum of the FastRoute session equals the router's own total
(143,817), so the two columns count alike.

=========================  =============  ==========
Figure                     FastRoute      CUGR
=========================  =============  ==========
overflow, all              143,816        27,238
overflow over slices       142,463        3,198
overflow in the top        1,353          24,040
routing time               81 s           27 s
=========================  =============  ==========

The corridor use of the trial was 35.2%, 63.4%, 33.3% and 0.0% over
slices 0 to 3 (394, 710, 373 and 0 nets on 1,120 tracks).

What overflows now is the top's own area. The router's congestion map,
drawn over the cells, shows it red across the middle block's
north strip, the 17 um between the export queue's register files
(y 84 to 112 um) and the north edge. The key store and the register files
obstruct M1 to M4 over most of the middle block's width, so that strip
carries the block's east-west M2 and M4 wiring, and it holds 8,421 cells
filling 75.7% of its area. T06 takes the register files out of the middle
block. The rest (margin rows over the slices, whose 0.27 um lie outside
the slices' obstructions) is small.

Setup after the trial read -538.3 ps (TNS -90,914 ps), from the detours
around the congested strip. The FastRoute column is from three
congestion iterations rather than the thirty of T03 (which took 53
minutes), so it is a bound, not the router's best. CUGR writes no
congestion report of its own, so the region sums are read from the grid
that it leaves in the database.
