Rebuild from an empty build folder, the sketch's clock repair, the top's tree
=============================================================================

Commits 78f4a34 to d438500 and later. The build folder was empty at the
start (a new machine), so every database below was built by ``make`` from
committed files. Figures come from the logs named with them; excerpts only.

Parallel make
-------------

``make -j3 final-lane_partition place-sketch_partition place-skew_partitioner``
first failed in synthesis: the ORFS sub-make inherited the job server and
ran its canonicalization and synthesis steps at once (``1_1_yosys_canonicalize.rtlil``
not found). ORFS now runs as one job (``-j1``) inside a parallel make.

Lane partition: sign-off again
------------------------------

Rebuilt through ``make final-lane_partition`` and ``make views-lane_partition``,
then ``signoff run signoff/lane_partition.toml -j 4 --record`` (run
``lane_partition_final_2``)::

  ECO before: worst setup 3.1 ps (functional), worst hold 7.7 ps (scan enable free), 0 slew and 0 capacitance violations
  SIGNOFF PASS lane_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  figures: ... cell_area_um2=2859.4 ... setup_slack_ns=0.006552 hold_slack_ns=0.007683 timed_endpoints=16998 ...

The recorded figures in ``runs/signoff.csv`` are unchanged from run
``lane_partition_final``: the flow repeats exactly at four threads.

Sketch partition: clock leaves, macro hold margin, repair margins
-----------------------------------------------------------------

Run ``sketch_partition_final`` left clock slew (140 ps at TT on 139 bank
write-word registers), macro read-address hold (-11.6 ps at FF), 176 slew
pins and a few ps of setup. Changes (commit 4963e66):

* leaves over 40 um (half perimeter) split by a copy of their driver: 28
* the macro clock pins on the nearest register-tree leaf, as before
* 41 ps of hold uncertainty on the macros' read clock, in the flow only
* ``repair_design`` before ``repair_timing`` after the tree; 20% slew and
  load margins and 20 ps of setup margin; a second repair round at global
  route (``flow/sketch_partition/global_route_repair.tcl``)

Two trials of a clock buffer for each macro were stopped during the tree's
repair (``4_1_cts.log``)::

  buffer fed from the nearest leaf's feed:      macros 62 to 124 ps behind their banks' registers
  and moved one level up when late:             30 to 60 ps behind; worst scan-input hold before repair -143 ps (was -62)

From make (``4_1_cts.log``, ``5_1_grt.log``)::

  Clock leaves split: 28
  [INFO RSZ-0032] Inserted 7500 hold buffers.                  (after the tree, hold 6.2 ps against the 10 ps margin)
  Final congestion report: Total ... 42.65% ... 0 / 0 / 0      (global route)
  worst slack max 20.09                                        (global route, flow constraints)
  worst slack min 9.71
  _132076_/C  320.00  341.09  -21.09 (VIOLATED)               (the one slew pin left, flow's estimate)

Detailed routing at eight threads (``5_2_route.log``): 36,119, 6,314,
5,117, 183, 6, 1, 1 and 0 violations, 2 h 43 min, 33.0 GB peak; the second
and third passes' violations were mostly M2 end-of-line keep-outs (2,178
of 5,117). The timing ECO under OpenRCX (``5_4_eco.log``)::

  ECO before: worst setup -44.6 ps (functional), worst hold -1.9 ps (scan enable free), 1 slew and 0 capacitance violations
  ECO round 1: 44 swaps taken back for hold
  ECO round 1: 146 cells swapped to a faster flavour, worst setup 7.6 ps, worst hold -1.9 ps
  ECO after: worst setup 7.6 ps (functional), worst hold -1.9 ps (scan enable free), 1 slew and 0 capacitance violations

The top's detailed route could not run beside it: two starts (six and
three threads) were stopped by the kernel for memory at 15.3 GB, with the
sketch's route at 33 GB of the machine's 47 (the top's runs were marked
first to go).

Top: clock tree
---------------

From make, with the sketch's and lanes' global-route views
(``4_1_cts.log``; setup and hold in the flow's constraints after the tree's
repair; figures at SS unless named):

==========================================  ===========  ===========  ==================
Tree                                        Setup        Hold         Hold buffers
==========================================  ===========  ===========  ==================
strip roots, refresh flags 100 ps late      -48.96 ps    met          2,809
and leaves over 40 um split (8), search     -16.18 ps    -68.96 ps    (scan inputs short)
key 100 ps late
and search estimate 100 ps late, scan-      +0.17 ps     met          821
input hold step
==========================================  ===========  ===========  ==================

The first tree clocked ``u_minimum_tree.least_estimate[0]`` at 677 ps behind
60 ps of leaf wire and 180 ps of slew (its neighbours 613 ps, the
north-strip capture 516 ps), and the search candidate's compare against it
missed by 49 ps. The search key and estimate registers' own paths had 314
and 754 ps to spare, so they capture 100 ps late. The scan-input step
(``post_cts_top.tcl``) found nothing left to do on the last tree; on the
second tree's database it placed 208 buffers in 7 rounds and left no scan
input short.

Global route (``5_1_grt.log``): 0 overflow, setup -2.86 ps at
``u_hot_set_table.g_key[13].u_key_gate.u_cell/ENA`` after repair, 488 more
hold buffers, hold met.

Sketch: whole sign-off
----------------------

Run ``sketch_partition_final_2`` (``signoff run signoff/sketch_partition.toml
-j 4 --record`` on the make-built final database, after ``make
views-sketch_partition``)::

  FAIL  slew/func/SS: 1 pins over; worst _132076_/C 0.361 ns (at most 0.32)
  FAIL  hold/func/FF: -0.001324 ns (at least 0), ...gen_return[2].held_count[7]$_DFFE_PP_/QN to ...gen_bank[7].u_bank.gen_return[3].held_tag[4]$_DFFE_PP_/SI; 2 of 26716 endpoints miss
  FAIL  drop/VDD: 1.4547 % (at most 1), 10.2 mV at gen_row[2].gen_bank[5].u_bank.u_ram.u_macro
  FAIL  drop/VSS: 1.3471 % (at most 1), 9.43 mV at gen_row[1].gen_bank[5].u_bank.u_ram.u_macro
  FAIL  port_skew/func/SS/core_clk: 0.069588 ns (at most 0.0588), ...gen_bank[4].u_bank.write_word[1]$_DFF_P_/CLK at 0.4826, mean 0.413; 5 of 597 port registers over
  FAIL  slew/func/TT: 117.36 ps (at most 60), ...gen_bank[4].u_bank.write_word[1]$_DFF_P_/CLK; 125 of 12218 pins over
  PASS  gatesim 24 of 24, drc 3 of 3, mutants 2 of 2, lvs 7 of 7, equiv 6 of 6, power 3 of 3
  figures: ... cell_area_um2=13065 ... power_mw=168.25 period_ns=1.176 setup_slack_ns=0.011272 hold_slack_ns=-0.001324 ...
  SIGNOFF OPEN sketch_partition (not signed off): 23 passed; open: ir, slack, clocks, electrical

Against run ``sketch_partition_final``: setup from -5.4 ps (output) to
+11.3 ps, the macro read-address holds met (61 endpoints missed by up to
11.6 ps), slew pins from 176 to 1, clock slew from 140 to 117 ps. The worst
clock pin's leaf, ``clknet_leaf_178_core_clk_regs``, also carries two
macros' ``rclk`` and ``wclk``, hung on it after the tree. ``make
layout-check-sketch_partition``: SLVT 13.6%, utilization 57.9% (band 51% to
58%), every other check passed.

A scratch clock tree of the sketch (``do-cts`` in a work folder outside the
build, from the make-built placement) moved the leaf split after the macro
clock pins were hung on, with ``rclk`` and ``wclk`` counted as leaf sinks: it
split the same 28 leaves, so the leaves that carry macro pins span under
40 um and their clock slew comes from their load, not their length. It was
stopped after the split.

Top: detailed route
-------------------

``make final-skew_partitioner NUM_CORES_skew_partitioner=7`` from commit
d438500, started after the sketch's route had ended (``5_2_route.tmp.log``)::

  passes:      15,285   3,415   2,780   323   46   20   18 violations
  first pass:  26 min;  second: 36 min, 18.6 GB peak

It was still running when these figures were written.
