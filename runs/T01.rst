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
