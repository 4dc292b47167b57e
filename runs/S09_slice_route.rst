=====================================
S09: Slice through global route
=====================================

The slice was built again from synthesis with the gating change of T11
and the floorplan of S08 (the second pair's rows east of the band over
the last bank, the band held free). Figures are at SS with 943 ps and
rest on the SRAMs' typical-only Liberty.

Global route
============

At a layer adjustment of 0.10 the route left total overflow 5 after 30
rounds, in three gcells at the east edge of the first row region
(x = 40.5 to 41.0 um), with the layers used to 26%. The router's advice
of a smaller adjustment was taken: at 0.05 the route had 46 congested
gcells at round 10, most of them over the corner of the last bank, and
ended with no overflow after 17 rounds::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2      379440     97517    25.70%      0 / 0 / 0
  M3      501027     162477   32.43%      0 / 0 / 0
  M4      377058     80315    21.30%      0 / 0 / 0
  M5      448081     57125    12.75%      0 / 0 / 0
  M6      134634     36524    27.13%      0 / 0 / 0
  Total   1840240    433958   23.58%      0 / 0 / 0

Use of each pin channel (M6 is the top's corridor, obstructed)::

  channel            M2      M3      M4      M5    nets north
  18.88-31.86 um    31.9%   58.7%   17.8%   44.6%   386
  65.32-78.30 um    28.9%   60.1%   15.0%   44.1%   389
  111.76-120.42 um  34.3%   67.2%   21.7%   28.1%   283

Hold on the global route
========================

The flow's own repair after global routing ran before the clock balance,
on the tree as the builder had estimated it. It found 1,120 hold
violations (worst -204.8 ps on a scan input, ``u_request.request_seq[3]``),
put about 1,100 hold buffers in, and the incremental route that followed
stopped with GRT-0232 (congestion too high). The stage now skips that
repair: the clock balance and a setup repair run in the project's own
step, the repair first, since the balance's cuts edit the database
outside the resizer and the repair then stopped with EST-0104
(inconsistent parasitics state). Hold is left to the routed database.

After the setup repair and three delay-buffer cuts (mean arrival
643 ps)::

  worst slack max -19.2
  worst slack min -230.3
  Design area 9306 um^2 55% utilization.

The worst hold misses are on scan inputs. The same database timed at FF
with placement parasitics and the tree builder's M5 wire model for the
clock gives a worst hold of -31.7 ps (``reset_n`` on its scan input, 82 ps
of skew from ``u_request.request_seq[7]``), where the global route's
parasitics give -230.3 ps. The two differ only in their parasitics, and
the failing paths are short, so the difference lies mostly in the clock's
routed wire, which the tree builder's model does not see (not measured
branch by branch here). The chains were stitched in bands of arrival on
that model. Bringing the routed clock's delay into
the tree and the stitch is the next step, ahead of a hold repair on the
routed database.

Detailed route
==============

The detailed route started from this database with six threads and had
not ended when this record was written. Its violations after each
iteration, each taking 22 to 23 minutes::

  iteration 0   15,319
  iteration 1    4,344
  iteration 2    4,160

  after iteration 2   M1   M2   V2   M3   V3   M4   V4   M5   V5   M6
  CutSpcTbl            0    0    0    0  166    0   97    0   15    0
  EOL                  0  156    0  105    0   93    0   19    0    6
  Metal Spacing       10   84    0  403    0  114    0   28    0    6
  Short                0  215   27  349    5  260    6   38    1   12
  eolKeepOut           0  732    0  338    0  527    0  102    0   21

The count barely fell in the second iteration, so the route is not
converging at this pace; where the markers lie was not yet read (the
router writes its report at the end). No 5_route, 6_final or GDS exists
yet.

Scan
====

``make scan-shift`` on the global-route database (5_1_grt.odb, written
out as Verilog, zero-delay) shifts two loads through all eight chains
with their reported lengths (509 and 510), in 1,722 cycles::

  PASS: all 8 chains of hla_slice shift two loads with the reported lengths

Layout
======

``runs/slice_placed.png`` shows the placed slice: the band over the fourth
bank is empty, the second pair's rows and the return registers fill the
north-east corner beside the return pins, and the flow table sits above
its ways. It was drawn by ``flow/common/picture.tcl`` from
``3_place.odb`` and reduced with ``convert -resize 50% -colors 16``.
