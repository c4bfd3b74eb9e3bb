Four-state reset run and scan shift
===================================

Two of the project's own checks were added and run on the sources and placed
databases of this checkout: ``make xcheck`` and ``make scan-shift``.

Four-state reset run
--------------------

``make xcheck`` compiles the top level's file list from its design file with
the counter macro model (memory at X) and a behavioural model of the clock
gate cell, and runs the bench ``tests/xcheck_tb.sv`` in Icarus Verilog. Both
resets are held for their minimum lengths, tuples are offered on all four
lanes from the first edge after the core reset ends, and the 31 splitters
and the group width are written over AHB-Lite. The bench fails on an unknown
``inL_ready``, ``outL_valid``, ``ahb_hreadyout`` or ``ahb_hresp``, on an
unknown ``outL_hot`` (and ``outL_hot_index`` while hot) of a valid output, on
an unknown ``outL_bucket`` of a tuple taken after the splitters were written,
on a wrong output key, and when it does not reach its last step.

.. code-block:: text

   xcheck: checking control outputs from 18.2 ns
   xcheck: core reset released at 28.2 ns, tuples offered from the next edge
   xcheck: access to 000 ended with ERROR 2 times during the core reset, then OKAY
   xcheck: STATUS shows the clear finished at 723.8 ns (core cycle 615)
   xcheck: tuples passed per lane: 691 685 687 691, 811 outputs with a checked bucket, 652 hot
   xcheck: PASS after 817 core cycles

The run takes 17 s.

To see it fail, the reset of ``out_valid`` in the top's tuple skid buffer was
removed in a copy of the sources (``scripts/xcheck.py --root COPY``). The copy
was not kept.

.. code-block:: text

   xcheck: FAIL 18.8 ns: out_valid of lane 0 is unknown
   xcheck: FAIL end not reached within 20000 core cycles (outputs 0 0 0 0)

Scan shift
----------

``make scan-shift`` writes the netlist of each placed level with OpenROAD,
traces every chain from ``scan_out[i]`` back through buffers and the flops'
``SI`` and ``QN`` pins to ``scan_in[i]``, and then simulates the netlist's
shift cone with the Liberty function of every cell in it. The cone holds the
cells that drive the ``SI``, ``SE`` and ``CLK`` pins of the scan flops and the
scan outputs. Clock gate enables and flop data inputs are left at X, so a
chain passes only when ``scan_en`` alone makes it shift. With ``scan_en`` and
``test_mode`` at 1, a 64-bit pattern is shifted into every chain at once and
must come out after the chain length, inverted when the chain has an odd
number of flops. The top's chains 0 to 15 come from the partitions, which are
black boxes in its netlist, and are checked in the partitions' own netlists.

========================  ======  ======================  ===========
Level                     Chains  Flops per chain         Result
========================  ======  ======================  ===========
``lane_partition``        2       2,030 and 2,031         pass
``sketch_partition``      8       1,527 (six), 1,528      pass
``skew_partitioner``      3       2,179, 2,180 and 93     pass
========================  ======  ======================  ===========

Every scan flop of each netlist is on a chain. The run of all three levels
takes 16 s.

Two broken copies of the lane netlist were checked and not kept. With the
``SI`` pin of ``cam_index[1]`` moved to an undriven net, the trace fails:

.. code-block:: text

   scan_shift: FAIL lane_partition: chain 0 is broken after 1147 flops (last cam_index[1]$_DFF_P_), reached no scan input

With the ``SE`` pin of ``cam_index[5]`` moved to an undriven net, the trace
passes and the simulation fails:

.. code-block:: text

   scan_shift: FAIL lane_partition: chain 0: bit 0 of the pattern came out as X, expected 0 after 2030 cycles

Hot-index assertion probe
-------------------------

The top takes bits 5 and 4 of each lane's offer index and hot index as 0,
because a lane's indices name one of its 16 hot-set entries, and an
assertion in ``rtl/top/skew_partitioner.sv`` reports a lane that drives them
in simulation. ``make hot-index-probe`` compiles the top's RTL with
``tests/cases/hot_index_probe_tb.sv`` in Icarus Verilog, which forces lane 0's
offer index to 17 with its offer valid for one cycle after reset, and passes
only if the bench reaches its end and the assertion reported the forced
index (2 s):

.. code-block:: text

   hot_index_probe: PASS the assertion reported the forced index:
   ERROR: rtl/top/skew_partitioner.sv:169: lane 0 offers index 17, beyond the hot set

The sign-off bench (16 of 16 items, every test) and ``make compare-traces``
(uniform and Zipf, 24,381 cycles each, cycle for cycle against the frozen
RTL) passed with the assertion in place, so no lane drove those bits in any
of those runs.

Partition feed of the top's grid
--------------------------------

The sign-off IR check loads a hardened block's own-run power onto the block
instance, and its solver draws that current at one node in the middle of each
supply pin shape of the block. On the top that puts the sketch's 168.6 mW on
16 nodes at x = 195.048 um (``ir/VDD.current.csv`` of the run of 2026-12-24
evening), where the sketch draws it through 560 M6 to M7 vias on each rail
along its 376 um stripes, and the check reads 83.4 mV (11.9%) at u_sketch.
``make ir-partition-feed`` stands in for that part. It dumps the top's VDD
and VSS special wires with OpenROAD, builds a resistor network from M1 to M9
(sheet resistance from the flow's RC setting, each via as its cuts in
parallel), holds every M9 strap at the supply, spreads each partition's
power from ``runs/signoff.csv`` evenly over the M6 to M7 vias on its pins,
loads the top's cells on their rails at the per-instance power of the
sign-off power check, and solves the network with a preconditioned
conjugate gradient in numpy (12 s). It fails when a database, power figure or
via site is missing, a line does not parse, or the solver does not converge.

On the routed top of 2026-12-24 evening (``top_rebuild_4.rst``)::

   VDD  u_sketch      560     240.869      7.28     1.040%     4.58  380.72, 122.94
   VDD  top cells   33382      10.864      4.34     0.620%     1.51  230.55, 6.88 (hold9912)
   VSS  u_sketch      560     240.869      7.70     1.100%     4.25  380.08, 122.55
   VSS  top cells   33382      10.864    186.52    26.646%     1.91  203.90, 161.59 (delaybuf_88_core_clk)
   VDD  PASS  worst 7.28 mV (1.040%) at u_sketch at 380.72, 122.94 um, limit 2.0%
   VSS  FAIL  worst 186.52 mV (26.646%) at top cell delaybuf_88_core_clk at 203.90, 161.59 um, limit 2.0%

The VSS miss is the rail without vias of that build. ``make
ir-partition-feed-selftest`` runs seven cases: the database as built passes,
a missing database, a missing power figure and a missing cell power table
stop with FAIL, the sketch fed through one via of each rail fails at
779.7 mV, the sketch with no via fails for want of a via site, and the mesh
with the M8 to M9 vias kept only on the outer M9 straps fails at 285.2 mV.
The model leaves out the package and bumps (every M9 strap is an ideal
source), the partitions' own grids (each has its own 1.0% at its level) and
any peak inside a rail segment.

Not checked
-----------

The shift simulation models the cells at their Liberty functions without
delays, so it says nothing about shift timing. Scan capture was not
simulated.
