==============================================
T04: Key-list head, split counters, placement
==============================================

The rerun after T02 placed at -62.8 ps. Its worst path started at a key
list's read pointer, which selected one of seven 114-bit entries and then
reached the export queue's write data; one net of that pointer alone took
212 ps. The next was a counter's 32-bit carry (-51.4 ps), an OR chain of
fifteen gates behind a long wire from the registered amounts::

  u_export.g_slice[3].list_read[1] -> u_export.g_rf[0].u_rf.u_macro   -62.8
  u_counters.amount_held[0] -> u_counters.count[31]                  -51.4

The RTL was changed in two places. Each slice's key list now keeps its
oldest entry in a head register, with the other six places in a ring
behind it, so the merger reads a flop and the list still holds seven
entries. Each counter adds in two 16-bit halves, and the low half's
carry is registered into the high half. The snapshot copies the high half
a cycle after the low half, so both halves still give the count of one
cycle, well before the write response three ``reg_clk`` cycles later.
T06 and T07 changed where the parts split.

The top was then placed from the committed flow (``make top-place``) on
the slice's abstract and timing views as ``make slice-abstract`` had last
written them, copied aside because the slice was being rebuilt at the
time.

==========================  ==================  ==================
Figure                      rerun after T02     T04
==========================  ==================  ==================
setup WNS, slow (ps)        -62.8               -52.9
setup TNS, slow (ps)        -1,402.7            -1,757.2
hold WNS, fast (ps)         -7.7                -92.0
hold TNS, fast (ps)         -1,228.8            -40,496.2
top cells (placed)          41,222              41,239
die (um)                    690.44 x 129.60     691.15 x 129.60
top's own utilization       74.0%               73.4%
==========================  ==================  ==================

No counter path is left among the worst twenty. Every failing endpoint
is now in the merger: the decision (a beat buffer's count, the eligible
slices, the round robin) selects the slice to take, and that decision
enabled the pop of slice 0's key list (114 flops, behind a buffer tree
with two stages of 135 ps) and formed the queue's write data::

  u_export.g_slice[1].count[0] -> u_export.g_slice[0].head[104]      -52.9
  u_export.g_slice[1].count[0] -> u_export.g_rf[2].u_rf.u_macro      -45.2

Both are taken up in T06. The fast corner's hold reads far worse than at
T02. With ideal clocks the report times the slice's return data at
-76 ps from the slice's ``core_clk`` pin, so every return register at the
top misses hold by about 92 ps::

  u_slice1/core_clk -> u_slice1/rsp_ret_data[134]   -76.0
  u_export.g_slice[1].arrival[134] hold slack        -92.0

The fast view carries clock-tree path arcs of 211 to 309 ps besides its
output arcs of about 290 ps, and the figure depends on how the two meet
with ideal clocks. It is judged only once the top's tree and the slices'
early tap exist.

The bench passed (16 of 16). A mutant run with these counters caught 25
of 30, one short of the limit, with the late copy's enable among the
survivors (T06). Both timing figures rest on the
SRAMs' typical-only Liberty and on slice views that will change with the
slice's rebuild, so they are estimates.
