==============================================
T07: Wider west strip, split counters, margins
==============================================

T06 left three causes, and each got its own change:

* the counters now add in three parts (bits 3:0, 15:4 and 31:16), each
  carry registered into the next part, and the snapshot copies the upper
  parts a cycle after the low part, the top part with its owed carry
  added, so the copy is still the count of one cycle;
* the west strip's logic band beside the export queue is 14 um instead of
  6 um, so the port's output stage, the counters and the registers fit
  beside the die's edge. The die grew to 705.89 um at 52.0% so that the
  middle block kept 94.06 um (pin channels of 13.55 um);
* the trial route closes M2 to M6 in the die's margin rows above and
  below each slice, so the open band is the only way across a slice.

The placement from ``make top-place`` met setup at the slow corner, and
the trial route from ``make top-grt`` (CUGR, with pin access) read::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     548    1939     168    1455      32     4142
  u_slice0 band              0      31      32       4      41       8      116
  u_slice0 outside           0       0      61       6      13       0       80
  u_slice1 band              0       1      84      10     184       2      281
  u_slice1 outside           0       0     211      13      19       0      243
  u_slice3 band              0       0      13      51       0       0       64
  u_slice3 outside           0       0       0       2       1       0        3
  total                                                                    4929

The corridor over slices 0 to 3 carried 339, 696, 377 and 0 nets on 1,120
tracks (30.3%, 62.1%, 33.7% and 0.0%).

==========================  ==================  ==================
Figure                      T05 (T04 placed)    T07
==========================  ==================  ==================
setup WNS, slow (ps)        -52.9               0.1
setup TNS, slow (ps)        -1,757.2            0.0
hold WNS, fast (ps)         -92.0               -93.4
top cells (placed)          41,239              41,294
die (um)                    691.15 x 129.60     705.89 x 129.60
die utilization             53.6%               52.4%
top's own utilization       73.4%               66.2%
trial overflow (CUGR)       29,127              4,929
trial setup WNS, slow (ps)  -538.3              -299.0
==========================  ==================  ==================

The congestion picture of the trial no longer shows the middle block's
north strip red. What is left lies where the corridor's buses leave
slice 1 for the middle block (its west channel, level with the top of
the band) and in the band over slice 1 itself, on M4 and M6. Setup after
the trial route misses by 299 ps on the queue's counters (``filled`` to
``used`` and ``fetched_last``, through the read decision), whose paths
now run between the queue's read side in the west strip and its write
side in the middle block, with the route's detours on top. Both are the
next work: the corridor's exit into the middle block, and keeping the
queue's read control beside the register files.

Failed or unchecked: the overflow is not zero; hold at the fast corner
(-93.4 ps, all on the return registers behind the slices' fast views, as
in T04) is not repaired, since that waits for the tree; the die is at
52.0% against the planned 53%, and the plan's floorplan (export queue on
the key store) no longer matches the layout. The bench passed (17 of
17). Mutants caught 26 of 30 and 19 of 20 on this RTL before the bench's
register test was taken past 65,536 counts; the survivor from these
changes was the carry into bits 31:16 stuck at 0, which no counter of
the bench then reached. Every figure rests on the copied slice
views and the SRAMs' typical-only Liberty, so all are estimates.
