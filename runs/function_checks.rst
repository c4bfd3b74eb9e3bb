Testbench and mutation checks
=============================

The self-checking testbench was run on the RTL by the sign-off command
(``signoff run signoff/skew_partitioner.toml --only lock,design,bench`` and
``--only mutants``) and by a private Verilator build of the same files for
seeds 1 to 3. This record follows the RTL from its first complete version to
the one that passes every run.

First runs
----------

Nine of the twelve runs passed on the first complete RTL. Three failed on
faults of the design, and the workloads missed the specification's 3.6
tuples per cycle on Zipf keys::

    %Error: ... table holds 9 keys after 24 distinct keys, expected 16
    FIGURE tuples_per_cycle_uniform 3.602
    FIGURE tuples_per_cycle_zipf 3.571

======================  ==================================================  =================================================
Run                     Cause                                               Fix
======================  ==================================================  =================================================
test=reset_core         A write that the core executed just before a core   The acknowledge returns a status bit, so ERROR
                        reset ended with ERROR yet took effect.             means exactly not executed (review row 13).
test=ahb, test=hotset   The pipelined minimum named one stale victim for    A replacement takes the first empty entry, else
                        two cycles, and a masked victim dropped the         the least entry not written within the tree's
                        replacement, so the table did not fill.             latency (DR3).
test=uniform, zipf      The collector released the lowest complete tag,     The collector releases the oldest complete tag
                        so after the tag count wrapped a lane waited on     first (review row 14).
                        a complete tag that was not chosen (1,000 to
                        1,134 cycles per lane in 20,000).
======================  ==================================================  =================================================

Queue depth 6 in place of 5 gave 3.600 and 3.574, which showed that the
depth was not the limit before the collector was found.

After the fixes
---------------

============================  ================  ================
Figure                        Before            After
============================  ================  ================
tuples_per_cycle_uniform      3.602             3.808
tuples_per_cycle_zipf         3.571             3.749
latency_cycles                7                 7
Runs passing (seed 1)         9 of 12           12 of 12
============================  ================  ================

The sign-off bench check passes with the figures above (3.798 to 3.808 and
3.746 to 3.749 over seeds 1 to 3).

Mutants
-------

The first mutation check caught 21 of 30 mutants and 13 of 20 control
mutants, under the bars of 26 and 14. The bench then gained exact count-min
checks for keys covering every bank and slot sent by two to four lanes at
once, counts above 8,192 and saturation at 65,535, an exact victim check over
a full table, a stale lane CAM entry after a clear, an access started during
a core reset, and a core reset in test mode::

    PASS  mutants   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                    control: 85 % (at least 70), 17 of 20 caught (1 set aside)

Six survivors remain. Two change nothing at the ports: a bit of a count
of the other lanes that only takes the values 0 to 3, and an output-stage
register that also loads while its output is not valid. Four stop a request
from merging into an entry of an earlier cycle in the request queue. Counts
stay right, and only the accept timing of a nearly full queue changes, which
the interface specification does not give cycle by cycle, so no port-level
test was written for them. They are listed as a known weakness of the bench.
The twelve runs take 15 s together.
