Fairness ECO: RTL and bench
===========================

The ECO revision's RTL is ``eco/fairness.patch``, a patch of
``rtl/sketch/accept_logic.sv`` that ``make eco-rtl`` applies to a copy in
``build/eco/rtl``. The frozen RTL does not change. This record covers the
RTL, the reference model and the bench; the routed-database ECO, its sign-off
configuration and its layout have not been made.

Rule
----

Four flops record the lanes that requested and were not accepted (also under
the hold of a clear or a reset). A lane refused in the previous cycle is
also accepted when each of its three queues has room for every lane refused
then, counted on every queue. The base rule still applies to every lane.

A count of the refused lanes for each queue was also written and mapped: its
new logic alone took about 524 gates, over the 400 cells that the ECO may add
or move. The count for all queues took 155 gates and four flops, mapped
alone by Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and
``abc`` with the RVT TT cells, outside the flow) with the base module's nets
as its inputs. The whole module mapped the same way went from 1,526 cells
(96 flops) to 1,806 (100 flops), since the mapper restructures the logic
around the change. The requirement's estimate is about 120 gates. The
difference against the per-queue rule: when the refused lanes wait on
different queues, each needs room for all of them, so a lane can be refused
again where a per-queue count would take it. It is never stricter than the
base rule.

Bench
-----

The ``fairness`` run (``tb/skew_partitioner_tb.sv``) sends bursts of one to
four tuples from all four lanes to row 0, bank 5 (about 0.95 tuples per
cycle against one pop per cycle), each lane with its own words and its own
banks in rows 1 and 2. A probe top (``tests/cases/fairness_probe.sv``)
copies the sketch's ``lane*_req_bank`` and ``lane*_accept`` ports into the
bench, which tracks the queue's room from the accepts seen and compares
every accept with the rule of the revision selected by ``+revision``. It
also checks that the queue never overfills and, in the ECO revision, that a
refused lane went ahead of another lane at least once.

``scripts/eco_bench.sh`` builds the bench under the probe top with the
sign-off bench's Verilator settings. Runs of the session that wrote it:

================================  ===========================  =============================
Run                               Frozen RTL                   ECO RTL
================================  ===========================  =============================
``fairness``, ECO rule, seed 1    FAIL, 22 of 3,102 cycles     PASS, a refused lane went
                                  differ                       ahead in 21 cycles
``fairness``, ECO rule, seeds     FAIL, 32, 17 and 26 differ   PASS
2 to 4
``fairness``, base rule           PASS                         FAIL
``make eco-bench`` (13 runs)                                   PASS
Uniform and Zipf, tuples/cycle    3.808 and 3.749              3.827 and 3.774
Latency, cycles                   7                            7
================================  ===========================  =============================

``make eco-bench-base`` runs the ``fairness`` run on the frozen RTL and
passes only when it fails there. On the frozen RTL the new bench gave the
same port traces as the bench before it in all 15 of its runs (uniform and
Zipf 24,382 trace lines each); ``make compare-traces`` was not run on it.
The model (``model/partitioner_model.py --revision eco``) follows the rule,
and its base output is unchanged for uniform and Zipf at seeds 1 and 2.

Not checked: a refusal under the hold, refused lanes on different queues,
merges, several contended queues at once, and any netlist. The longest run
of refusals of any lane in the ``fairness`` workload is 4 cycles in both
revisions. The ``fairness`` run is in neither CI nor the sign-off bench
list.

Accept buffers in the base
--------------------------

A first netlist edit on the placed sketch (``runs/fairness_eco_netlist.rst``)
found that synthesis had folded the accept decision into the next state of
the room flags of seven queues: 21 of the 96 room flag inputs read the room
flags past the accept's last gate, so rewiring the accept would leave a lane
that the new rule takes uncounted in those queues. The base accept logic now
passes each lane's decision through a kit buffer behind a wrapper
(``rtl/lib/keep_buffer.sv``), which synthesis keeps, and the room logic, the
push stage and the ports read its output. A synthesis of the sketch with the
buffers (the flow's synthesis in a scratch folder) gave 77,669 cells against
77,644, and the edit script's structural check passed on it: every path from
the room flags reaches a flop input through the accept. The change is not
functional, so the frozen RTL's port traces must stay equal
(``make compare-traces``).
