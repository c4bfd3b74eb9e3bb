Sketch rebuild of commit 4a18f0d: detailed route, timing ECO, clock ECO
======================================================================

The sketch's make build of commit 4a18f0d (leaf balance and kept accept
buffers) resumed from its global route on a new session. This record covers
the detailed route and the ECO stage, which was stopped.

Detailed route
--------------

``5_2_route`` on eight threads::

  violations by iteration: 31,545  5,450  4,511  237  19  0
  Elapsed time: 2:38:21, peak memory 33.75 GB

Timing ECO
----------

``flow/backend/eco_timing.tcl`` under OpenRCX::

  ECO before: worst setup -39.6 ps (functional), worst hold -2.3 ps (scan enable free),
              0 slew and 0 capacitance violations
  ECO round 1: 51 swaps taken back for hold
  ECO round 1: 87 cells swapped to a faster flavour, worst setup 11.3 ps, worst hold -2.3 ps

Clock ECO
---------

The decision session (``5_6_eco_route_decide.log``) read the clock slew at
TT over 60 ps on 41 register clock pins (worst 111.0 ps, ``held_tag[4]`` of
row 2, bank 2, return slot 2) and no port register beyond 58.8 ps of the
mean. Every slow leaf was the gated net of a return-slot or queue-entry
gate with 8 sinks, 3 to 5 of them 48 to 93 um from the leaf buffer. It
listed 33 clock buffers and, for the scan inputs that the new buffers make
later, 113 delay chains of 671 cells.

The scratch route then had 849 changed nets and 1,052 nets across the new
cells, kept 48,101 neighbours as regular wiring and held 48,320 nets. Two
tries stopped on a pin without an access point, each on a different
register of a neighbour net::

  try 1: [ERROR DRT-1231] Pin gen_row[0].gen_bank[6].u_queue.gen_entry[3].gen_lane[1].stored_slot[0]/SI
  try 2: [ERROR DRT-1231] Pin gen_row[1].gen_bank[3].u_bank.increment[8]/D

The third try routed, but did not converge (violations by iteration)::

  10,979  545  258  23  18 (7 times)  42 (7 times)  209  206 ...  166 ...
  317  314 ...  258 ...  607  601  601

It was stopped in its 37th iteration, after 1 h 45 min of the stage, so the
build has no ECO, hold, final or view stage of this sketch.

Cause and next step
-------------------

The slow leaves come from the tree, not from routing: their sinks stand far
from the leaf buffer. The leaf split after the tree
(``split_clock_leaves.tcl``, 40 um) split 12 leaves on this build, and the
leaf balance then ran. The split must reach the gated leaves that the
decision session names, so that the routed sketch needs no clock buffers
and no scan-input delay chains after detailed routing. Where leaves still
need repair, it belongs before detailed routing, on the global-route
database, where the full detailed route then routes the change with
everything else. The split skipped them because each such leaf also carries one of the
tree builder's dummy loads (``clkload*``), and the split passes over a leaf
with any sink but a register or gate clock pin. The top's hook already set
those loads aside around the split; ``split_clock_leaves.tcl`` now does it
for both levels. The sketch's tree stage of the next build logged::

  Clock leaf split: dummy loads set aside and restored: 889
  Clock leaves split: 129                          (12 before)

An odb count of the leaves in ``cts.odb`` (a register's distance from its
leaf driver, Manhattan):

================================  =============  ==============
Tree stage                        Before (12)    After (129)
================================  =============  ==============
Leaves                            1,277          1,394
Leaves with a register > 40 um    44             15
Leaves with a register > 60 um    34             0
Farthest register                 94.9 um        53.0 um
================================  =============  ==============

That build then stopped in its global route stage. The first global route
had no overflow (41.58% usage), but after the repair (111 buffers for slew,
123 setup endpoints, 1,657 hold endpoints, 993 s) the incremental route
ended with::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The build of the same commit without the split's change had 1,404 hold
endpoints at this stage, and its incremental route passed. The tree stage
of this build added 117 more leaf drivers, moved to the centres of their
halves, and 660 leaf delay buffers against 544. ``congestion.rpt`` names one
global-route cell::

  violation type: Vertical congestion
    srcs: 17 nets, among them clknet_0__072343_, clknet_0__072342_ and clock_leaf_delay_467
    comment: capacity:18 usage:19 overflow:1
    bbox = (140.7900, 65.5500) - (141.3600, 66.1200)

So the stage failed on one track of one cell, where two gated trees' root
nets and a leaf delay chain cross. The stock incremental route after repair
stops on any overflow. How to clear it (room around the leaf delay chains,
or the router's adjustment on that layer) has not been tried; a new global
route is the next work on the sketch, so its routed clock slew is not known
yet.
