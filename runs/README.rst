==========================================
hannayite-int: Run Table
==========================================

.. sectnum::

Runs
====

The table lists every run that decided something, in order. Setup
figures are at the SS corner with 943 ps, 28 ps uncertainty, 5% OCV and
10% on the SRAMs, with parasitics estimated from placement or from the
global route; they rest on the SRAMs' typical-only Liberty and are
estimates. Hold is at the FF corner. Each run has a record beside this
table.

=====  ======  =======================  ========  ==========  ========  ==========  =====  ==========
Run    Level   Stage reached            WNS (ps)  TNS (ps)    Hold      Overflow    DRC    Area (um2)
=====  ======  =======================  ========  ==========  ========  ==========  =====  ==========
S01    slice   synthesis, HOPS 4 and 3  n/a       n/a         n/a       n/a         n/a    8,621
S02    slice   detailed placement       -58.1     -58.1       not read  n/a         n/a    8,773
S03    slice   detailed placement       -235.7    -333.7      not read  n/a         n/a    8,770
S04    slice   detailed placement       0.0       0.0         not read  n/a         n/a    8,753
S05    slice   global route             see S05   see S05     not read  0           n/a    8,753
T01    top     detailed placement       -242.8    -288,934    not read  n/a         n/a    see T01
T02    top     detailed placement       -16.2     -186.1      -5.6      n/a         n/a    see T02
T03    top     global route (trial)     -118.7    -104,480    -5.3      139,793     n/a    see T02
=====  ======  =======================  ========  ==========  ========  ==========  =====  ==========

Area is the cell and SRAM area that the flow reports for the level (the
slice's own SRAMs included). No run has reached detailed routing, so no
DRC count exists yet.
