Sketch partition clock tree, first run
======================================

The first run of ``make cts-sketch_partition`` built the tree and repaired
setup, and was stopped in hold repair. It ran on four threads beside the lane
partition's run.

Before the tree, ``flow/backend/pre_cts_sketch.tcl`` took the 48 clock pins
of the 24 counter macros (``rclk`` and ``wclk``) off ``core_clk``. After it,
``flow/backend/post_cts_sketch.tcl`` connected each pin to the nearest leaf
of the ungated register tree, then read the constraints again and
repaired::

    Macro clock pins taken off the clock net: 48
    Leaves of the register tree: 403
    gen_row\[2\].gen_bank\[7\].u_bank.u_ram.u_macro/rclk on clknet_leaf_193_core_clk_regs, 20.8 um from its buffer

The leaves lie 2.6 to 20.8 um from the macro clock pins. As in the lane
partition, the clock gates went on a tree of their own, ahead of the
register tree. A second session on the same tree, without repair, read these
paths at the slow corner with placement parasitics:

==================================  =========  ==================================
Path                                Slack      Note
==================================  =========  ==================================
Worst setup, before repair          -75.5 ps   queue word to a queue clock gate
Bank loop, before repair            -59.9 ps   macro ``rclk`` at 475 ps, read 240 ps
Accept (``lane0_req_bank[2]`` to    +30.9 ps   reference pin behind two gates
``lane0_accept``), before repair
Worst hold, before repair           -122.3 ps  scan path into ``write_word[1]``
==================================  =========  ==================================

The bank loop starts at a macro clocked 475 ps after the edge, at the end of
twelve tree buffers, and ends at a return register behind two clock gates at
356 ps, so the tree costs it 120 ps. The clock arrivals ranged from 185 ps
(a return register) to 513 ps (a macro ``rclk``). The macros are now on the
register tree, but that tree is about 120 ps later than the gated branches.
The hold skew from ``forward_data`` to a macro's ``wclk`` was 113 ps.

Setup repair met the slow corner with placement parasitics::

    [INFO RSZ-0094] Found 187 endpoints with setup violations.
        final |      10 |      79 |       26 |      1 |     3 |    +0.0% |    0.206 |        0.0 |        0.0 |      0 | ...
    [INFO RSZ-0046] Found 7387 endpoints with hold violations.

Hold repair then ran for about five minutes. The worst hold slack stayed at
-94.4 ps on the scan input of ``gen_row[2].gen_bank[2].u_bank.write_word[1]``
from iteration 30 to 7,380 while total hold slack fell slowly. The run was
stopped at iteration 7,920, with 4.5% of area added, when it was judged not
to converge. Its last lines had started to move again:

=========  ===========  ============  =========
Iteration  Hold WNS     Hold TNS      Area
=========  ===========  ============  =========
0          -122.3 ps    -66,294 ps    +0.0%
3,000      -94.4 ps     -26,736 ps    +2.1%
7,200      -94.4 ps     -24,010 ps    +3.9%
7,920      -44.7 ps     -12,210 ps    +4.5%
=========  ===========  ============  =========

No database was written and global route was not run. The hold misses come
from the same structure as in the lane partition: gated branches clocked
well ahead of the register tree, so scan links and the macro inputs see
skews of 60 to 120 ps. The next run should balance the gated branches and the
register tree first, not add more hold buffers. Every figure that passes
through a macro rests on its typical-only Liberty view with a 10% derate, so
it is an estimate.
