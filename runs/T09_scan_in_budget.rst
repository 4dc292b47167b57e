==============================================
T09: Shift budget on scan_in in the flow's mode
==============================================

T08 missed placed setup by 82.1 ps only on the shift paths from
``scan_in[0]`` and ``scan_in[1]``, whose ports the pin placer put about
420 um from the first flops of their chains. The flow's own constraint
mode timed those paths at 943 ps, although ``scan_in`` reaches only SI
pins, which take data only while shifting at 10 ns. The flow's mode now
gives ``scan_in`` the shift budget, as it already gave ``scan_en`` and
``test_mode``; the sign-off modes are unchanged. The top was placed again
from synthesis on the same development copy of the slice views.

The shift paths no longer show, but this placement moved the export
queue's read control, and its function paths now miss::

  slow   setup WNS    -58.1 ps  TNS     -256.8 ps  hold WNS     10.9 ps
  fast   setup WNS    141.6 ps  TNS        0.0 ps  hold WNS    -87.4 ps
  -58.1  u_export.fetched$_SDFF_PN0_/QN  -> u_export.fetched_last$_DFFE_PP_/D
  -57.3  u_export.fetched$_SDFF_PN0_/QN  -> u_export.fetched_first$_DFFE_PP_/D
  -47.6  u_export.fetched$_SDFF_PN0_/QN  -> u_export.read_index[0]$_SDFF_PN0_/D

==========================  ===============  ===============
Figure                      T08              T09
==========================  ===============  ===============
Setup WNS, slow (ps)        -82.1 (shift)    -58.1
Function paths (ps)         -0.9             -58.1
Setup TNS, slow (ps)        -108.1           -256.8
Hold WNS, fast (ps)         -87.4            -87.4
Die utilization             52.4%            52.4%
Top utilization             65.0%            65.1%
==========================  ===============  ===============

The ``fetched`` flag enables the queue's read index, its counts and the
fetched row's flags, and the read decision adds it to the port and skid
occupancy. The path is shallow, so the miss is the distance between the
flag and its loads in this placement; T08 met it at -0.9 ps. The trial
route was not run on this placement, and the hold at FF still comes from
the old slice view.
