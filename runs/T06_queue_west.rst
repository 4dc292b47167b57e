==============================================
T06: Export queue in the west strip
==============================================

T04 left the merger's decision in front of two far loads, and T05 left
the middle block's north strip overflowing, because the export queue's
register files stood on the key store and closed M1 to M4 over a third
of the block's width between 84 and 112 um. Four changes were placed
together:

* the merger's pop reaches its key list a cycle after the record starts;
  the merger stays locked on that record for at least two more cycles,
  so it never reads a head that is about to move;
* a row is written to the queue a cycle after the merger forms it, from a
  row register, and the queue's read side counts only rows already
  written (``filled``), while the room for new records still counts from
  the merger's write (``used``);
* the counters' low part was narrowed to 4 bits (a 28-bit high part),
  because with 16-bit halves a mutant on the late copy survived: no
  counter of the bench then passed 65,535;
* the four register files stand in a column in the west strip, against
  slice 0, with their pins facing the export port's logic. The die grew
  to 698.92 um at 52.5% so that the middle block kept its width (95.14 um,
  pin channels of 14.09 um).

=========================  ==================  ==================
Figure                     T04                 T06
=========================  ==================  ==================
setup WNS, slow (ps)       -52.9               -351.2
setup TNS, slow (ps)       -1,757.2            -3,994.7
hold WNS, fast (ps)        -92.0               -94.1
top cells (placed)         41,239              41,612
die (um)                   691.15 x 129.60     698.92 x 129.60
overflow, CUGR, all        27,238              12,096
overflow in the top        24,040              5,984
overflow over slices       3,198               6,112
=========================  ==================  ==================

The overflow figures are from the same router session without pin
access for both placements. The middle block's overflow fell to a
quarter. No merger path fails any more, but two new ones do::

  u_counters.g_event[4].high[7] -> u_counters.g_event[4].high[31]   -351.2
  u_export.skid_count[0] -> u_export.exp_tdata[86]                  -117.6

The counters' 28-bit high part was mapped as a ripple (every later bit
fails by more), and the export port's output stage, which no longer fits
the 6-um logic band of the west strip beside the queue, was spread from
the die's edge to the middle block (its registers lie between x = 0 and
302 um), with 100-ps wires between them. Over the slices the overflow
moved to the die's margin rows above and below them (4,884 of the
6,112), where the router finds a few tracks of every layer outside the
slices' abstracts and runs wires along the die's edge.

T07 follows from these three causes. No trial route of the flow was run
on this placement, and the bench (17 of 17) and mutants (27 of 30 and 19
of 20) were run on its RTL.
