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

The path is shallow (two gates of logic) and is mostly wire: ``fetched``
was placed in the middle block at x = 369.6 um, and ``fetched_last`` and
``fetched_first`` at x = 4 to 5 um in the west strip, so the path crosses
365 um through seven placement buffers::

     2   41.4   26.8   36.8   88.7 v place12891/Y (BUFx10_ASAP7_75t_SL)
     1    3.6   28.8  172.7  261.4 v place12889/Y (BUFx12f_ASAP7_75t_SL)
     1   27.7   26.5  105.6  571.9 v place11005/Y (BUFx12f_ASAP7_75t_SL)

The read decision that ``fetched`` enters feeds both the output stage and
the register-file addresses in the west strip and the queue's ``used`` and
``filled`` counts, which the merger in the middle block writes and reads,
so the placer can leave the flag on either side. T08 happened to keep it
west (-0.9 ps). A fix has to cut that decision in two, with the middle
block's counts taking the read a cycle later and the read bound adjusted
to match; it needs the bench and was not attempted here. The trial route
was not run on this placement, and the hold at FF still comes from the
old slice view.
