Sketch clock items: diagnosis and a tree-stage trial
====================================================

The sketch's whole sign-off run of 2026-12-24 (``top_rebuild_4.rst``) left
two clock items open: clock slew of 133.7 ps at TT on 20 register clock pins
(limit 60 ps) and port register skew of 64.7 ps at SS on 3 of 597 port
registers (limit 58.8 ps). Probes of the routed database (``final.odb`` with
its SPEF, ``func.sdc``, propagated clocks) read the same figures. The trial
below ran in a separate work tree from the placed database of that build; no
change was committed and the sketch was not rebuilt.

Causes
------

Clock slew. The 20 pins sit on four gated or ungated leaves, each driven by a
BUFx12 with 8 to 12 sinks and each carrying one of the tree builder's dummy
loads (``clkload*``). ``split_clock_leaves.tcl`` passes over a leaf with any
sink but a register or gate clock pin, so none was split:

===================================  =====  =======  ==================
Leaf                                 Sinks  Span     Routed TT slew
===================================  =====  =======  ==================
``clknet_1_1_0__072471_``            9      63.5 um  131.5 to 133.7 ps
``clknet_1_0__leaf__072321_``        9      80.7 um  111.9 ps
``clknet_1_0_0__072476_``            9      74.0 um  94.7 ps
``clknet_leaf_237_core_clk_regs``    12     31.8 um  68.8 ps
===================================  =====  =======  ==================

The first leaf's buffer stayed at its branch point, 60 um from its eight
registers, which lie within 6 um of each other. The tree stage's own
estimate reads none of these pins over 60 ps at TT; routed wire resistance on
these leaves is about twice the estimate's.

Port register skew. ``queue_slot[3]`` and ``queue_slot[1]`` of bank 0 in row
0 arrive 64.7 and 62.1 ps after the mean of 453.2 ps at SS, at the end of
seven levels of the ungated tree. ``stored_tag[2]`` of an entry of bank 1's
queue arrives 63.2 ps early behind a gate with a short subtree. The port
registers span 390 to 518 ps, more than the 117.6 ps window, so moving the
mean alone cannot pass. The tree stage's estimate had the same registers at
+22.4 and -42.5 ps.

Trial
-----

Changes to ``post_cts_sketch.tcl`` and ``backend.mk`` of the sketch only:
dummy loads set aside during the leaf split (as the top's hook does), a split
span of 30 um instead of 40 um, a copy of the leaf buffer at each far sink of
leaves with two or three sinks over the span, a leaf buffer more than 10 um
from its sinks' centre moved there, and a port register step (late
registers fed one level up, early ones behind delay buffers, to within 15 ps
in the estimate). Clock tree stage on four threads, placement parasitics:

==========================================  ===========  ===========
                                            As built     Trial
==========================================  ===========  ===========
Leaves split                                32           237
Register leaves over 40 um / 60 um          87 / 42      0 / 0
Register pins over 60 ps at TT              0            0
Port register skew at SS (estimate)         42.5 ps      36.1 ps
Worst hold after repair                     +7.4 ps      -73.7 ps
Scan-input hold buffers                     14           2,933
==========================================  ===========  ===========

A global route of the trial (no repair round) left no register clock pin
over 60 ps at TT, but the port register skew rose to 96.1 ps at SS with 30
registers over: the delay buffers and the feeds from one level up stretch far
more under global-route parasitics than in the estimate they were sized by.
The hold repair stalled at -73.7 ps on scan inputs whose chain neighbours now
sit on differently timed branches.

The leaf steps are worth keeping for the next sketch build; the port
register step is not, and any port alignment would need global-route
parasitics. Not checked: detailed route, extraction and sign-off of either
trial, the leaf steps alone (their hold cost and port skew), and their cost
against the sketch's utilization, which is already over its band.
