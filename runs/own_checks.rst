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

Not checked
-----------

The shift simulation models the cells at their Liberty functions without
delays, so it says nothing about shift timing. Scan capture was not
simulated.
