===============================================
T12: Top clock tree with early slice taps
===============================================

The top's tree is built for its registers alone. The slices' clock pins
and the twelve SRAM clock pins are taken off ``core_clk`` before the tree
builder runs (``flow/hla_top/cts_pre.tcl``), because the builder puts
macros on a tree of their own and balances that tree against the
registers only on average. After the tree is built
(``flow/hla_top/cts_post.tcl``), each slice is fed from the root through a
buffer beside its clock pin, with repeaters beside the pins of the slices
on the way, and delay buffers bring its port registers to the mean latency
of the top's registers. Each SRAM gets its own buffer beside its pins. The
figures rest on the development copy of the slice views
(``build/top_dev/slice_views``) and on the SRAMs' typical-only Liberty, so
all are estimates.

Slice insertion delay
=====================

The slice's port registers are clocked later than its clock pin by the
slice's own insertion delay. It was taken from the views in two steps. The
clock-to-output arc of each of the 217 outputs was read at the smallest
load of its table (1.44 fF). The register-to-pin part of the same path
(clock-to-output of the port register, the output inverter and buffer) was
then timed on the slice's placed database with an ideal clock, the same
derates and 1.44 fF on every output, for example::

  u_return_buffer.rsp_ret_last$_SDFF_PN0_/CLK (DFFHQNx1_ASAP7_75t_L)   0.0
  .../QN                                                           71.8
  _13678_/Y (INVx1_ASAP7_75t_R)                                    94.6
  output342/Y (BUFx2_ASAP7_75t_L)                                 124.3
  rsp_ret_last (out)                                              124.7

The difference, port by port, is the latency of that port's register. Its
median is the figure given to the flow (``TOP_SLICE_INSERTION_SLOW`` and
``_FAST`` in ``flow/hla_top/config.mk``):

==========  =================  =====================  =======================
Corner      Median (ps)        Range over 217 ports   Views' clock-tree arcs
==========  =================  =====================  =======================
SS          404                394.5 to 551.7         351 to 465 (rise)
FF          242                232.9 to 344.3         211 to 299 (rise)
==========  =================  =====================  =======================

Only the BIST outputs lie far above the median. The views' own
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs bracket the
figure. The stock tree builder would have used the mean of the latter's
rise and fall (493 ps at SS), which is the latest register in the slice
and not a port register.

Tree
====

The builder balanced ``core_clk`` with 178 delay buffers, mostly padding
the ungated registers to the depth of the gated ones. The shared steps
then moved 1,834 tree buffers beside their loads (16,314 um in all) and
cut 40 delay buffers back to the mean. The stock legalization after the
tree failed on one buffer that the builder had left over a slice
(``DPL-0036`` on ``delaybuf_1_tck``): every legalization of the top's
later stages now takes the placement's displacement limit
(``flow/hla_top/legalize.tcl``).

Each SRAM clock pin takes 25 fF. Hung on the nearest leaf net, as a first
run did, the SRAMs were clocked 33 to 166 ps after the registers' mean at
SS (the leaf buffer slowed with the load). Each SRAM now has a buffer
beside its pins, driven from the ungated tree net whose latency brings it
nearest to the mean. The register tree was then delayed at its root by
five buffers (19.1 ps each) until the latest slice met the mean, and the
slices received 1, 5, 6 and 1 delay buffers before their feed buffers
(slices 0 to 3). Each slice is balanced on the mean of its SS and FF
skew, because the feed's wire scales less than the cells between the
corners.

``reg_clk`` is timed with ``core_clk``. Its tree came out about 400 ps
shallower, and the first complete run stopped in repair at -399 ps on
``u_csr.csr_rdata[0]``, a ``core_clk`` to ``reg_clk`` path. The
``reg_clk`` root now takes delay buffers until its registers' mean meets
``core_clk``'s (21 buffers, 7.1 ps past it between the corners). ``tck``
is asynchronous and is left as built.

Skew at the slices and SRAMs
============================

The stage writes ``4_clock_skew.txt`` after its repair, on placement
parasitics with the tree's wires estimated on M5. A slice's skew is its
pin latency plus its insertion delay, less the mean latency of the top's
``core_clk`` registers, as the port budgets count it. The table gives the
figures after repair:

=========  ==============  ==============  =============  ============
Macro      Pin at SS (ps)  Pin at FF (ps)  Skew at SS     Skew at FF
=========  ==============  ==============  =============  ============
u_slice0   236.1           162.2           -27.6          17.5
u_slice1   255.3           162.6           -8.3           18.0
u_slice2   260.7           160.6           -3.0           15.9
u_slice3   217.1           145.9           -46.6          1.3
key store  653.4 to 665.4  385.2 to 395.9  -14.3 to -2.3  -1.5 to 9.3
export RF  651.6 to 673.1  428.9 to 434.0  -16.1 to 5.4   42.3 to 47.3
=========  ==============  ==============  =============  ============

The registers' mean was 667.7 ps at SS and 386.6 ps at FF. Three slices
meet the 30 ps budget at both corners, and slice 3 misses it at SS by
16.6 ps. The slices had been balanced to -7.3 to 5.8 ps (the mean of the
two corners), but the registers' mean rose by about 24 ps at SS in the
legalization and repair that followed, and the feeds' long wires
(up to 150 um between buffers, across a slice) spread each slice's SS and
FF skew by 30 to 48 ps. The register files' feeds show the same spread.

Timing after the tree
=====================

The tree's own repair started from -314.1 ps of setup, on the enable of
a clock gate (``_63587_/ENA``). A gate is clocked at the top of its
branch, several hundred ps before the registers that launch its enable,
so every gating check lost that difference once the clocks were
propagated. The repair took 29 minutes and ended with::

  setup  final  WNS  -143.1 ps  1,032 endpoints  u_export.row_held[206]/D
  hold   final  WNS  -168.5 ps  348 hold buffers  u_export.g_slice[3].held/SI

The repair's last message gave 348 hold buffers, but the database holds
10,948 (T14).
  RSZ-0062 Unable to repair all setup violations.
  RSZ-0064 Unable to repair all hold checks within margin.

The stage took 56 minutes.

Global route
============

The route uses FastRoute with the top's layer settings and the slice
margins closed, as in the trial. Over each slice it offers M6 only 3
tracks in every gcell of the open band (0.57 um), and none outside it,
against about 9 M6 tracks in that height. FastRoute halves the capacity
of a layer whose via is wider than 0.8 of its pitch in every gcell above
a macro obstruction on the layer below (its "transition layer" rule), and
the slice's abstract obstructs all of M5. The corridor therefore has about
a third of the tracks that the plan counts (1,120 at a cut of slice 1),
and the buses detour outside the band, where nothing is free. The
congestion reports place the overflow over the slices::

  round 10: 10,175 congested gcells, total overflow 14,055
  u_slice1   horizontal 11,194   u_slice0   1,230   u_slice2   1,065
  top's own area                                          501

The rounds slowed from one minute to over three, and the route was
stopped in round 16 of 30, after 38 minutes, so the stage wrote no
database, no overflow table and no timing at global route. The trial's
CUGR route of the same placement had 5,121 of overflow, 4,613 of it in
the top's own area. FastRoute cannot pass the corridor while the slice's
abstract obstructs M5 under it. The likely fix is the trial's router
(``global_route -use_cugr``) in this stage as well, whose guides the
detailed router reads in the same way. That was not tried.

The following table compares the placed top of T11 with this run:

===============================  ==================  ==================
Figure                           T11                 T12
===============================  ==================  ==================
Clocks                           ideal               propagated, built
Slice skew at SS (ps)            n/a                 -46.6 to -3.0
Slice skew at FF (ps)            n/a                 1.3 to 18.0
SRAM skew at SS (ps)             n/a                 -16.1 to 5.4
Setup WNS, slow (ps)             -1.6                -143.1 (a)
Hold WNS, fast (ps)              -89.6               -168.5 (a)
Global route overflow            5,121 (CUGR)        14,055 (b)
===============================  ==================  ==================

(a) The repair's own final figures after the tree, on placement
parasitics.
(b) FastRoute at round 10 of 30; the route was stopped in round 16.

Failed or unchecked
===================

- Slice 3 misses the 30 ps skew budget at SS (-46.6 ps). The slices are
  balanced before the ``reg_clk`` delay, the scan stitch and the repair,
  which moved the registers' mean by about 24 ps, and they are not
  balanced again afterwards.
- The gating checks and the export's register-file read paths
  (``u_export.row_held``) keep -143.1 ps of setup, and the scan input of
  ``u_export.g_slice[3].held`` keeps -168.5 ps of hold. Neither path was
  traced further.
- The stage's slice balance re-times both corners for every buffer it
  adds and took about 12 minutes.
- Global route with FastRoute cannot pass the corridor as the slice's
  abstract stands, and was stopped. No detailed route, final stage or GDS
  was run. The ``top-route`` and ``top-final`` targets exist but have not
  been exercised.
- ``tck`` was not balanced against anything (it is asynchronous), and
  its own spread and ``reg_clk``'s were not checked against the port-skew
  rule.
- Every figure rests on the development slice views and on placement
  parasitics for the tree; the global route's parasitics were not read.
