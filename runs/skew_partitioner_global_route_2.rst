Top level global route with M7 open over the partitions
=======================================================

``make grt-skew_partitioner`` at commit 809c4ef, on the partitions'
globally routed views, four threads.

The global router closes the top routing layer over any block whose
abstract obstructs the layer just below it, so with M7 on top it saw no M7
over either partition, although only power straps use M7 there. The top's
``flow/skew_partitioner/global_route.tcl`` routes signals on M2 to M8 with M8
derated to nothing, so that M7 keeps its tracks and no guide uses M8;
``detail_route.tcl`` puts M7 back on top for the detailed router. With it:
hard blockages over the channels around the lanes during global placement
(``flow/scripts/pre_global_place_top.tcl``, removed before detailed
placement), one BUFx4 per lane for each of the 99 broadcast nets in the north
channel west of its lane, and the north strip sized at 30% fill
(``NORTH_STRIP_UTILIZATION``).

Placement: worst setup +46.9 ps, no negative slack. After the tree the
flow's repair log reads, under the flow's constraints (scan enable free)::

    final |  6 | 897 | 84 | 39 | 22 | +0.0% |  -36.210 | -2278.5 | -1290.9 |  68 | _39572_/SE
    final |  0 | 125 |  0 | +0.7% | -126.686 | -126.686 | u_hot_set_table.select_estimate[26]$_DFF_P_/SE

Global route, after 30 extra iterations::

    M2   494920   176854   35.73%   1 / 0 / 3
    M4   494701   163565   33.06%   1 / 0 / 3
    M6   304297    72734   23.90%   1 / 0 / 4
    M7   713910    61805    8.66%   0 / 0 / 0
    Total  3129136   734147   23.46%   3 / 0 / 10
    [ERROR GRT-0116] Global routing finished with congestion.

Ten gcells of overflow remain, all in the north strip, against about 16,000
before (run "Top level clock tree and first global route"). Open: the
north strip's last overflow, the scan enable's hold at the flops' SE pins
(shift paths) and the setup on scan enable paths under the flow's
constraints.
