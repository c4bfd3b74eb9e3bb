Top level clock tree and first global route
===========================================

``make cts-skew_partitioner`` built the top's tree against the globally
routed partitions' views, whose insertion delays at SS are 235.5 ps (lane)
and 415.5 ps (sketch). The hook before the tree took the five partition
clock pins off ``core_clk``; the hook after it laid a repeated feed to each
pin and lengthened it until the block's registers line up with the top's::

    Top registers at 502.1 ps; the tree needs 103.2 ps more
    Top registers at 620.2 ps after 5 delay stages
    Feed of u_lane0: 7 delay stages, pin at 404.2 ps against 384.7, registers 19.5 ps from the top's
    Feed of u_lane1: 8 delay stages, pin at 391.8 ps against 384.7, registers 7.1 ps from the top's
    Feed of u_lane2: 5 delay stages, pin at 383.9 ps against 384.7, registers -0.8 ps from the top's
    Feed of u_lane3: 2 delay stages, pin at 379.8 ps against 384.7, registers -4.9 ps from the top's
    Feed of u_sketch: 5 delay stages, pin at 223.9 ps against 204.7, registers 19.2 ps from the top's

By this estimate the lanes' and the sketch's registers lie within 24 ps of
each other. A delay stage (BUFx4) adds about 20 ps, so a feed can overshoot
by that much; a finer step is still to be added. Repair after the tree left
setup 5.4 ps short on one scan enable pin and met hold with 5,451 buffers::

        final |  1 |  370 |  24 |  12 |  5 |  +0.0% |  -5.362 |  -2238.4 |  -9.5 |  11 | _39570_/SE
        final |  0 |  5451 |  0 |  +0.7% |  10.002 |  0.000 | u_input_stage3.g_chunk[1].main_register[7]$_DFF_P_/SI

Global route (``make grt-skew_partitioner``) did not converge. After 30
extra iterations to remove overflow the router dropped the clock nets'
non-default rules and began a second round, and the kernel then stopped it
for lack of memory, since the sketch's detailed route held 32 GB at the
time. Its last congestion report (``congestion-25.rpt``, capped at 20,000
entries) places the overflow as follows:

==============================================  ===================
Region                                          Overflow (tracks)
==============================================  ===================
Vertical, over the sketch                       10,053
Horizontal, over the lanes                      7,836
Horizontal, channel under the sketch            2,447
Horizontal, over the sketch                     1,678
Vertical, over the lanes                        1,533
Horizontal, south strip                         1,217
==============================================  ===================

Over a partition the top has only M7, which runs vertically, so every net
that must travel sideways over a block has no horizontal track, and every
net between the north strip and the channel under the sketch competes for
M7. The placement picture (``skew_partitioner_cts.png``) shows why so many
do: the placer keeps the register bank and the AHB-Lite slave in the north
strip but pulls the hot-set table into the channel under the sketch and the
vertical channels between the lanes, which are full of cells. The register
bank's reads of the table and its writes of splitters and keys therefore
cross the sketch, and the channel cells take the horizontal tracks that the
lane and sketch buses need. A count on the tree's database shows only 149 nets with pins both north
of the sketch and south of it, so the vertical overflow over the sketch is
not north-south traffic. It lies along the sketch's south edge, where the
GCells that hold its pins are partly inside the block. The horizontal
overflow over the lanes comes from the broadcasts, which enter each lane on
its west edge: the placer put their buffers in whichever vertical channel
was nearest the table, so a net such as ``net4625`` (``cam_write_key[3]`` of
lanes 0 and 1, driven from the channel between lanes 1 and 2) must cross a
lane, where no horizontal track exists. The next floorplan must keep
logic out of the vertical channels with soft blockages, so that only
repeaters and clock feeds stand there, fence the hot-set table, and check
global route at placement. Detailed routing,
extraction and sign-off of the top were not run.

A second floorplan tried soft blockages beside and between the lanes. Its
placement lost 112.9 ps of setup (from met to -112.9 ps, TNS -5,782 ps),
and a global route of each placed database alone (ten congestion
iterations, 0.25 layer adjustment, no clock tree) gave:

==============================================  ============  ===============
Region                                          Without       With blockages
==============================================  ============  ===============
Vertical, over the sketch                       9,744         9,806
Horizontal, over the lanes                      2,847         1,546
Horizontal, channel under the sketch            2,784         3,381
Total overflow                                  16,794        16,007
==============================================  ============  ===============

The blockages were taken back. Most of the vertical overflow over the sketch
lies on two-pin nets that run straight from the north strip to the channel
(``net5548``, ``net4917``: a repair buffer at y = 161 um driving a gate at
y = 68 um), and the router reports those GCells with no vertical capacity,
although the top's M7 straps cover only about 10% of M7 there (19.6 um of
200 um at y = 100 um). Why M7 over the sketch reads as full was not found
in this session; it is the first thing to settle before the top's floorplan
changes.
