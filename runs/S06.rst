==============================================
S06: Slice reset copies and clock-tree balance
==============================================

Four runs of the slice from synthesis to global route, without scan,
followed the findings of S05. Figures are at SS with 943 ps unless marked
FF, and rest on the SRAMs' typical-only Liberty.

Reset distribution
==================

After S05's global route the worst setup path ran from the slice's reset
register through 25 cells to the flow table's ``init_done`` (-86.9 ps), a
single net with several thousand loads. Each large unit now takes its own
registered copy of the reset (``hla_reset_copy``), whose hierarchy is kept
in synthesis so that the four copies are not merged into one. The bench
passes unchanged, since every unit leaves reset in the same cycle. That
path has not been among the worst since.

Delay chains
============

The tree builder pads each branch up to the latest arrival of its
siblings. The ungated edge registers got 16 delay buffers and the direct
registers of the gated clock 7, so the port registers sat 70 to 100 ps
after the mean arrival, from which the port budgets count. Placement then
added 1,253 hold buffers on the inputs. ``cts_balance.tcl`` shortens each
chain until the sinks behind it sit at the mean of their clock:

==========================  =================  =================
Registers (SS, estimate)    Before (ps)        After (ps)
==========================  =================  =================
Mean arrival                444                441
Request edge (88)           508 to 542         436 to 468
Reset, wake, BIST start     522                440
Hold buffers added          1,253              714
==========================  =================  =================

Global route
============

With these fixes the flow's own report after global route read -1.8 ps
of setup. Timed again on the global route's parasitics, the tree was
much slower than the estimate it was built to, and not evenly so: the
mean arrival was 574 ps and the request edge registers 610 to 759 ps.
Two faults stood out in the clock path of ``u_request.edge_data[28]``::

  2   36.8  300.5  147.4  147.4 ^ core_clk (in)
 13   45.1   20.0   38.9  588.9 ^ clkbuf_4_11_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
           500.5  166.2  755.1 ^ u_request.edge_data[28]$_DFF_P_/CLK

The port drove 37 fF of wire to a root buffer at the centre of the slice,
and the leaf buffer of the edge registers stood 60 um from them. A run
that built the tree to the platform's clock wire estimate instead of M5's
came out 100 ps deeper (mean 545 ps at the tree) and left the root gate's
enable at -282 ps during repair after global route. It was stopped.

The next run carries three changes: a buffer beside each clock port, from
which the tree is built; the M5 estimate kept; and, after global route,
the constraints read again on the routed guides, the delay chains cut back
to that mean and timing repaired once more (``grt_post.tcl``). Clock slew
at the leaves and the spread inside the ICG subtrees (407 to 493 ps in the
return buffer) are not yet addressed.
