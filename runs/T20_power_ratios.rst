==============================================
T20 power ratios with extracted parasitics
==============================================

``make power-ratios`` (``scripts/sim/power_ratios.tcl``) ran on the first
pass's final netlists, the top of T20 and the slice of S13, with
sign-off's extraction of each level read into the flat netlist's names,
at the TT corner (0.7 V, 25 C) that sign-off's power check uses. The
idle and quarter-load runs kept the sweeper at its default interval of
1,024 cycles. Every loaded net was annotated (58,670 at the top and
79,360 in the slices), and every pin's activity came from the simulation
(478,891 of 478,891 pins).

These are the netlists that the revision replaces. The revised netlists
(region gates, padding behind the group gates) have no final database
yet, so their power has not been measured.

Results
=======

The table gives the standard-cell power of each run and the two ratios.

===============  ==========  ==========  ==========
Figure           Full load   Quarter     Idle
===============  ==========  ==========  ==========
standard cells   19.694 mW   9.269 mW    5.367 mW
ratio            n/a         47.06%      27.25%
limit            n/a         40%         15%
===============  ==========  ==========  ==========

On pin capacitance alone the same runs had read 15.426, 7.701 and
4.785 mW (49.9% and 31.0%).

Breakdown
=========

The breakdown by level and contributor, in mW, adds up to the standard
cells' total in each run. The ungated clock is every clock cell and pin
ahead of the first clock gate.

=======  ===============  ========  ========  ========  ===========
Level    Contributor      Full      Quarter   Idle      Idle budget
=======  ===============  ========  ========  ========  ===========
top      ungated_clock    4.1028    4.0481    4.0262    0.731
top      gated_clock      1.2855    0.3215    0.0029    0.016
top      hold_buffer      0.6577    0.4069    0.3196    0.352
top      sweeper          0.0003    0.0002    0.0002    0.001
top      counters         0.0426    0.0149    0.0000    0.001
top      other            7.5464    2.1174    0.2241    0.247
top      leakage_L        0.0515    0.0525    0.0533    0.059
top      leakage_R        0.0031    0.0035    0.0041    0.005
top      leakage_SL       0.0703    0.0828    0.0880    0.097
slices   ungated_clock    0.3894    0.3854    0.3825    0.088
slices   gated_clock      2.1774    0.7820    0.0204    0.026
slices   hold_buffer      0.1875    0.0486    0.0004    0.001
slices   other            2.9740    0.7941    0.0102    0.012
slices   leakage_L        0.0648    0.0655    0.0680    0.075
slices   leakage_R        0.0051    0.0052    0.0061    0.007
slices   leakage_SL       0.1366    0.1401    0.1609    0.177
=======  ===============  ========  ========  ========  ===========

The top's ungated clock is 75% of the idle power, and its clock delay
cells alone draw 3.09 mW of it in every run. Only the two ungated-clock
budgets fail at idle. The budgets are those of the plan (section Power
budget), derived for netlists without the padding ahead of the gates.

Not checked here
================

The macros' power (87.5, 57.0 and 38.9 mW) is left out of both ratios,
as the targets define them. The idle run drives ``ing_tdata`` toggling
while ``ing_tvalid`` is low.
