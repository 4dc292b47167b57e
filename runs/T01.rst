==============================================
T01 and T02: Top placement
==============================================

T01 was the first placement of the top's own logic, with the four slices
placed from the slice's abstract and the eight SRAMs in the middle block.
It failed setup by 243 ps, with a TNS of -288,934 ps. Grouping the failing
endpoints by start and end unit gave::

  518  exp_tready -> u_export
   72  u_export -> exp_tdata
   67  u_keystore -> u_counters
   13  u_ingress -> u_counters

The collector's ready selected the data of the 258 export port registers,
so 500 ps of input delay met a mux in front of every flop. The counters
decoded the slices' decisions and carried 32 bits in one cycle. The RTL
was changed so that ``exp_tready`` only enables registers, which synthesis
turns into clock-gate enables, and the counters add an amount registered
a cycle earlier.

T02 placed that RTL, with the top's own repair after detailed placement.

========================  ==================  ==================
Figure                    T01                 T02
========================  ==================  ==================
setup WNS, slow (ps)      -242.8              -16.2
setup TNS, slow (ps)      -288,934            -186.1
hold WNS, fast (ps)       not read            -5.6
top cells (placed)        not read            41,101
die (um)                  694.66 x 129.06     690.39 x 129.60
die utilization           53.0%               53.6%
top's own utilization     60.3%               73.9%
========================  ==================  ==================

T02's worst path is a counter's 32-bit carry (915 ps arrival against
899 ps required). Hold at the fast corner is left to the clock-tree pass,
where hold repair runs. The top's own utilization is above the plan's 49%
because the top's logic is about twice the estimate (plan, section 1).

Caveat. T01 to T03 read the slice from an abstract and a Liberty view made
in the flow's scratch folder (the abstract from the slice's clock-tree
database, the Liberty with the 40% port budgets), not from views that
``make`` builds, so every top figure is an estimate. A later rerun of the
top with changed placement settings (step bound 1.02, M6 adjustment 0.10)
placed at -62.8 ps (TNS -1,402.7 ps), worse than T02 and outside the
-47 ps target; its worst paths are the export key-list read pointer into
the export queue's write data (212 ps on one net, a 7-deep mux) and a
counter's 32-bit carry (-51.4 ps). Its trial route overflowed by 104,615,
8,950 of 11,560 overflowed gcells over slice 1. Those settings did not
land, and which of the two placements the committed flow reproduces has
not been checked.
