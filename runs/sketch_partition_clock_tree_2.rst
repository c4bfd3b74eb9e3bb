Sketch partition clock tree, second run
=======================================

The second run of ``make cts-sketch_partition`` started from a placement of
the same netlist as the first (77,644 cells, synthesis output identical byte
for byte) and was left to finish. The 48 macro clock pins were taken off
the clock net before the tree and hung on the nearest of 403 leaves of the
register tree after it. Setup repair met the slow corner and hold repair
converged in about ten minutes, so the first run's stop was premature::

    [INFO RSZ-0094] Found 187 endpoints with setup violations.
        final |  10 |  79 |  26 |  1 |  3 |  +0.0% |  0.206 |  0.0 |  0.0 |  0 | ...
    [INFO RSZ-0046] Found 7387 endpoints with hold violations.
        final |  0 |  7398 |  0 |  +6.2% |  6.224 |  0.000 | gen_row[2].gen_bank[2].u_bank.write_word[1]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 7398 hold buffers.

Hold ended 6.2 ps above zero, short of the 10 ps margin. The 7,398 hold
buffers (6.2% of the area) sit mostly on scan links between the gated
branches and the register tree. The figures rest on placement parasitics
and on the macro's typical-only view with a 10% derate, so they are
estimates.

A third run moved late macro clock pins up the register tree. At the tree
the register mean was 426.3 ps (placement parasitics), and a pin more than
15 ps late moved to its leaf buffer's input, four rounds, keeping a move
only where it brought the pin closer to the mean::

    Round 0: 48 macro clock pins moved up, 11 kept
    Round 1: 48 macro clock pins moved up, 3 kept
    Round 2: 45 macro clock pins moved up, 1 kept
    Round 3: 44 macro clock pins moved up, 0 kept

The macro pins still spread from 397.8 to 576.2 ps, since the wire from a
leaf's parent is longer than the one level it saves, and hold repair then
stopped 34.6 ps short with 4,388 buffers (RSZ-0064). The change was taken
back. At global route of the second run the register groups were clocked
at these means (SS):

==========================================  =====  =========  =========  =========
Clock pins                                  Count  Minimum    Mean       Maximum
==========================================  =====  =========  =========  =========
Registers on the ungated tree               4,778  442.7 ps   463.6 ps   538.5 ps
Registers behind one gate                   3,600  421.5 ps   452.5 ps   492.6 ps
Registers behind two gates                  3,840  395.6 ps   443.8 ps   493.9 ps
Macro clock pins                            72     490.3 ps   517.5 ps   556.1 ps
==========================================  =====  =========  =========  =========

The 160 ps spread breaks the 100 ps core skew on its own. The macros need
taps of their own, built to the register mean (for example a leaf cluster
per macro row driven from a mid-level net), rather than leaves of the
register tree.
