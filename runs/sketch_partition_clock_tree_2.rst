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
