==============================================
T03: Top trial global route
==============================================

The placed top of T02 was routed globally with ideal clocks, on M2 to M7,
with the top's own M6 adjustment of 0.2 and the slices read from their
abstracts with the M6 corridor open over each SRAM row. The run finished
with congestion::

  M2   279290   142338   50.96%    4 / 0 / 44335
  M3   361292   167855   46.46%    0 / 4 /     6
  M4   285610   110642   38.74%    6 / 0 / 44776
  M5   335781   104612   31.15%    0 / 1 /     1
  M6   668595   423609   63.36%    4 / 0 / 50674
  M7  1047184    18756    1.79%    0 / 1 /     1
  Total                            14 / 6 / 139793
  Total wirelength: 620907 um

The corridor over each slice was cut at three places. Its use stays far
below the track count:

==========  ======  ===========  ======
Slice       Nets    M6 tracks    Use
==========  ======  ===========  ======
u_slice0    266     1,312        20.3%
u_slice1    470     1,312        35.8%
u_slice2    280     1,312        21.3%
u_slice3    0       1,312        0.0%
==========  ======  ===========  ======

The overflow therefore does not come from the corridor's capacity. Of the
10,005 congestion markers, 5,421 lie over slice 1 and 2,834 over slice 2
(x from 150 to 300 um and from 400 to 550 um), most of them horizontal
with a capacity of 0: the router has put east-west segments on M2, M4 and
on M6 outside the corridor, where the slices' abstracts leave no tracks.
M7 runs north-south in ASAP7, so the only east-west layer over a slice is
the M6 corridor, which covers 84 of the slice's 129 um. Nets whose pins
lie north of the SRAM row must reach the corridor through the channels,
and the channels beside the middle block are where the remaining markers
sit. Setup after this route read -118.7 ps (TNS -104,480 ps) at SS, from
the detours.

The plan's first fallback (keeping the slices' own signals off M6
altogether, about 1,800 tracks over each slice) and moving the top's
buses into the corridor's rows by pin placement are the candidate fixes;
neither was tried in this pass. The overflow is listed as open.
