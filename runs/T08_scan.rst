==============================================
T08: Scan chains at the top
==============================================

The top now carries its own scan. Once the floorplan is built,
``scan_swap.tcl`` turns 11,551 flops on ``reg_clk`` and ``core_clk``
into their SDFH twins and puts the SE pins of 88 clock gates on
``scan_en``. It leaves out the 12 synchronizer flops (``u_core_reset``,
``u_reg_reset`` and the four ``u_*_sync`` pairs of the TAP and the
BIST), the 40 flops on ``tck`` and the two ``tck`` gates, which keep
their ties. ``scan_stitch.tcl`` then builds 16 chains by location. Each
takes about 722 of the top's flops, ``reg_clk`` first, and one chain
of each of two slices, the western pair for chains 0 to 7 and the
eastern pair for chains 8 to 15. A lockup latch (``DLLx1``) stands
where a chain passes from ``reg_clk`` to ``core_clk``. The slice's
chain lengths are read from its stitch report, which follows
``TOP_SLICE_RESULTS``.

The scan twins are 0.27 um wider than the flops, so the top's cells
grow by about 846 um2 after the die is sized. ``size.tcl`` now counts
each flop at its twin's size, and at the same 52% the die is 718.42 um
wide instead of 705.89 um. The whole difference goes to the middle
block (106.59 um, pin channels of 19.82 um).

Stitched as the scripts are written, once after the first global
placement and again before repair, the placement lost the export port.
The first placement has no pins, and it puts the port's output stage
(``skid``, ``skid_count``, ``exp_tlast``) in the middle block at
x = 345 um. The chains stitched there tie every one of those flops to
two neighbours in the middle block, and the second placement left the
stage there (x = 357 um), 350 um from the port's pins on the west
edge, where T07 had it at x = 6 to 9 um. Repair began with 954
failing endpoints (T07: 56) and stood at -171.8 ps on ``exp_tlast``
for over 1,100 moves, so the run was stopped. The second stitch also
kept the wire buffers of the first chain ahead of the new first flop,
so that ``scan_in[8]`` reached a flop 36 um from its pin through seven
buffers and missed by 279 ps::

  scan_in[ 8] port 352.5,129.5  first u_keystore.g_slice[0].pending[304]  at 355.6,93.6  slack -279.4
  u_export.skid_count*   x 358.0..359.0    (T07: 9.0)
  u_export.exp_tlast*    x 357.0           (T07: 6.0)

The top therefore stitches only once, before repair, on the final
global placement (``PRE_RESIZE_TCL``). Until then each SI pin stays on
its own flop's QN, as ``scan_swap.tcl`` leaves it, and both placements
see the netlist as in T07 apart from the larger flops and the
``scan_en`` net. The output stage is back at the west edge (x = 2 to
5 um).

With the single stitch, ``make top-place`` gave 16 chains of 1,740 to
1,742 flops with one lockup latch, and ``make top-check`` passed on
them and caught all five planted faults (broken chain, gate enable,
registered enable, synchronizer at a chain's head, lockup latch
bypassed)::

  scan: 11551 flops on 16 chains of 1740 to 1742
  check_scan: passed
  5 passed, 0 failed
  slow   setup WNS    -82.1 ps  TNS     -108.1 ps  hold WNS     10.6 ps
  fast   setup WNS     -1.0 ps  TNS       -1.0 ps  hold WNS    -87.4 ps

The function paths cost little. Nine D pins miss by 0.1 to 0.9 ps, the
worst from ``u_sweeper.toggle_seen`` to ``u_distributor.req_data``
through the middle block's repeaters. The two misses that count are
shift paths from a port. ``scan_in`` has no load when the pins are
placed, so the pin placer stacks the 16 ports at the east end of their
range over the middle block (x = 422 to 424 um) and the ``scan_out``
ports at its west end (x = 317 to 319 um). Chains 0 and 1 take the
westmost flops, and their heads are the export port's output register
and a register-file flop beside the west edge::

  scan_in[ 0] port 423.5,129.5  first u_export.exp_tdata[11]  at 2.0,1.2    slack -82.1
  scan_in[ 1] port 422.8,129.5  first u_csr.write_addr[8]     at 1.1,71.9   slack -22.4
  scan_in[ 2] port 422.7,129.5  first u_export.row_held[0]    at 164.7,11.5 slack 1.5

After the 566 ps input delay these 420 um of wire leave no margin.
Within the north range the best place for ``scan_in[0]`` is still 315
um from the west strip, so the fix is a pin on the west edge for the
chains that start there, which waits for a placement run.

The trial route from ``make top-grt`` (CUGR, with pin access) read::

  region                    M2      M3      M4      M5      M6      M7    total
  top                        0     325    1922     142    1311      12     3712
  u_slice0 band              0      20      10       8       6       4       48
  u_slice0 outside           0       1      50      10      14       1       76
  u_slice1 band              0       0       9       1     181       2      193
  u_slice1 outside           0       0     154      12      16       1      183
  u_slice3 band              0       0      12      47       0       0       59
  u_slice3 outside           0       0       0       1       0       0        1
  total                                                                    4272

The corridor over slices 0 to 3 carried 330, 683, 345 and 0 nets on
1,120 tracks (29.5%, 61.0%, 30.8% and 0.0%). The overflow fell by 657,
mostly on the top's M3 and M6, with a middle block 12.5 um wider. The
signal nets come to 442,265 um of half-perimeter against 419,626 um in
T07 (5.4% more). Of that the ``scan_en`` tree takes 7,148 um with 310
buffers, and 91 of the 11,607 nets that carry a chain are longer than
50 um. Setup after the trial misses by 241.4 ps from the register
file's configuration (``u_csr.cfg_bin_shift``, beside the west edge) to
the distributor's entries in the middle block, a 384 ps stage of wire
across slices 0 and 1 that fans out to 43 loads. The queue's counters
of T07 no longer lead. The shift path from ``scan_in[1]`` misses by
16.5 ps.

==========================  ==================  ==================
Figure                      T07                 T08
==========================  ==================  ==================
setup WNS, slow (ps)        0.1                 -82.1 (-0.9 (a))
setup TNS, slow (ps)        0.0                 -108.1
hold WNS, fast (ps)         -93.4               -87.4
top cells (placed)          41,294              41,325
top cell area (um2)         6,217.9             7,047.4
die (um)                    705.89 x 129.60     718.42 x 129.60
die utilization             52.4%               52.4%
top's own utilization       66.2%               65.0%
scan chains                 none                16 of 1,740 to 1,742
trial overflow (CUGR)       4,929               4,272
trial setup WNS, slow (ps)  -299.0              -241.4
trial setup TNS, slow (ps)  -17,444.2           -44,653.2
==========================  ==================  ==================

(a) Function paths only. The two worse misses are the shift paths
from ``scan_in[0]`` and ``scan_in[1]``.

Failed or unchecked: setup misses at placement on the two shift paths
from the ports, and the west-edge scan pins that would fix them have
not been tried. The trial's TNS is two and a half times that of T07.
Its worst paths start at two configuration registers
(``cfg_bin_shift`` and ``cfg_sweep_interval``), and the rest of the
TNS was not broken down. The copied slice views carry no timing arcs on
``scan_in`` and ``scan_out``, so every path into or out of a slice's
chain is untimed at the top and the ``scan_out`` ports show no slack.
Hold at the fast corner is not repaired, as in T07, and the fast
corner's setup miss of 1.0 ps at placement was not traced. Shift was not
simulated on the stitched netlist. The run as the scripts are written
(stitch after the first placement) was stopped during repair, so its
placed figures are those before repair. Every figure rests on the
copied slice views and the SRAMs' typical-only Liberty, so all are
estimates.
