Queue depth from the cycle model
================================

The queue depth of the sketch partition was set with the cycle model in
``model/partitioner_model.py``. The model follows the specification's
pipeline: edge staging, the L0 skid buffer, L1 to L4 with their hold rules,
the request of three rows with a 4-bit tag, the 16-entry collector and offer
filter, the accept rule and push stage, the 24 queues with the same-word merge,
the bank stages B1 to B3 with return credits, the round-robin return arbiters,
and the hot-set table with its refresh and replacement rules. An accept in
cycle t is pushed in t+1, popped in t+2, written in B2 in t+3, held in a
return slot in t+4 and seen on the return port in t+5. The hot-set updates
follow the rules but are not cycle-exact to the RTL.

Keys are dictionary codes 0 to 2^20-1, either uniform or Zipf-1.0 with
P(code k) proportional to 1/(k+1). Every lane is offered a tuple in every
cycle and every output is always ready. Throughput is output transfers per
cycle over 20,000 cycles after a warm-up of 2,000 cycles. The splitters are
spaced evenly over the code range and the group width is 4, which does not
affect throughput.

Commands
--------

Each point was one run, three at a time::

    for seed in 1 2; do
      for slots in 2 1; do
        for workload in uniform zipf; do
          for depth in 4 5 6 7 8; do
            python3 model/partitioner_model.py --workload $workload --queue-depth $depth \
              --return-slots $slots --seed $seed --cycles 20000 --warmup 2000
          done
        done
      done
    done

A run takes 2 to 3 seconds and ends like this::

    run zipf queue depth 5 return slots 2 seed 1 warm-up 2000 measured 20000 cycles
    pops 240213 merges 5217 replacements 160 refreshes 21923 least estimate 188 run time 3 s
    FIGURE tuples_per_cycle_zipf 3.7224

Results
-------

Tuples per cycle with two return slots per bank and lane:

=====  ================  ================  =============  =============
depth  uniform (seed 1)  uniform (seed 2)  Zipf (seed 1)  Zipf (seed 2)
=====  ================  ================  =============  =============
4      3.3369            3.3605            3.2414         3.2230
5      3.8074            3.7870            3.7224         3.7331
6      3.9387            3.9375            3.9064         3.9085
7      3.9644            3.9695            3.9533         3.9489
8      3.9730            3.9691            3.9585         3.9525
=====  ================  ================  =============  =============

Depth 5 is the least depth that keeps 3.7 tuples per cycle on both workloads,
so ``QUEUE_DEPTH`` is 5. Because its Zipf margin is small, depth 5 was also
run with seeds 3 and 4 and with 60,000 measured cycles:

========  ======  ========  =============
workload  seed    cycles    tuples/cycle
========  ======  ========  =============
uniform   3       20,000    3.8087
uniform   4       20,000    3.8081
uniform   1       60,000    3.7979
Zipf      3       20,000    3.7232
Zipf      4       20,000    3.7182
Zipf      1       60,000    3.7293
========  ======  ========  =============

With one return slot per bank and lane, the same runs give:

=====  ================  ================  =============  =============
depth  uniform (seed 1)  uniform (seed 2)  Zipf (seed 1)  Zipf (seed 2)
=====  ================  ================  =============  =============
4      3.0499            3.0418            2.9159         2.9298
5      3.3632            3.3521            3.2326         3.2393
6      3.4826            3.4833            3.3647         3.3651
7      3.5469            3.5367            3.4144         3.4120
8      3.5528            3.5619            3.4216         3.4152
=====  ================  ================  =============  =============

One slot stays below the 3.6 required on Zipf keys at every depth, as the
design review found for its one-slot case (3.2 to 3.5).

The uncontended latency is 7 cycles port to port
(``python3 model/partitioner_model.py --workload latency`` prints
``FIGURE latency_cycles 7``).

Self test
---------

``python3 model/partitioner_model.py --check`` runs the single-tuple latency,
a fill of the hot-set table from empty with distinct keys, a directed run of
four lanes on four banks of row 0 with one and two slots, and short runs of
both workloads at depths 4, 5 and 8. It asserts that no return slot is written
while full, that the credits of every bank and lane add up, that no queue
overflows, that every tag completes, that outputs leave each lane in order,
that each victim was the least entry not written within the minimum tree's
latency, that no estimate falls, and that no count is below the true frequency
of its key. It ends with ``CHECK PASS`` in about 5 seconds.

The check was seen to fail with the credit test removed::

    python3 -c "
    import sys
    sys.path.insert(0, 'model')
    import partitioner_model as model
    model.credits_available = lambda credits, lanes: True
    model.main(['--check'])
    "

which stops in the directed run with::

    AssertionError: return slot of queue 16 lane 0 written while full at cycle 21

With the B2 forwarding turned off in the same way, the check stops with
``AssertionError: row 0 count 1 below true count 2 of key 0``.

Notes
-----

A credit that the return arbiter frees in a cycle can be taken by a pop in the
same cycle, because the popped entry writes its slot two edges later. The
depth rests on this. A copy of the model whose pops saw only the credits held
at the start of the cycle gave 3.67 tuples per cycle on Zipf keys at depth 5
and 3.84 at depth 6 (seed 1), so an RTL that takes the credit one cycle later
needs depth 6. The room flags are registered and do not count the pop of the
current cycle. An entry that is popped in a cycle takes no merge in that cycle.

The hot-set table is modelled with a minimum-tree latency of 2 cycles. The
victim is the least entry among those not written (replaced, or refreshed to a
larger estimate) within that latency and not refreshed in the same cycle. Only
the model was run. The RTL figures come from the testbench.
