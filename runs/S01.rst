==============================================
S01: Slice synthesis and the HOPS choice
==============================================

The slice was synthesized at the WC corner with both allowed values of
``HOPS``, with Yosys clock gating and the flow's own synthesis script.
The counts are mapped ASAP7 cells, SRAMs excluded.

=====  ===========  ========================  ===========
HOPS   Cells        Cell and SRAM area (um2)  Sequential
=====  ===========  ========================  ===========
4      17,516       8,621                     13.6% of area
3      14,738       6,800                     not read
=====  ===========  ========================  ===========

Four hops come nearer the estimate of 24,000 cells a slice, so ``HOPS``
stays at 4. Repair buffers and the clock tree add cells at placement.
