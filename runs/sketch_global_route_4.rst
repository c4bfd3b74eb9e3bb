Sketch global route with default spacing on the gated branches
==============================================================

The sketch's global route stage of commit 064331a stopped on one track of
overflow in every trial from the tree stage of commit 3ea229d, each time in
a cell that carried root nets of gated branches under the tree builder's
rule of double spacing (``runs/sketch_global_route_3.rst``). This build
gives those nets default spacing before the first route
(``flow/backend/gated_branch_rules.tcl``, sourced by
``flow/sketch_partition/global_route.tcl``; the rule that the top's global
route already applied, now shared by both).

Build: ``make grt-sketch_partition`` on eight threads on a new machine, from
an empty build folder (synthesis, placement and tree made in the same
session from the inputs of commit 3ea229d; the tree stage repeated that
commit's figures: 129 leaves split, 12,071 hold buffers, 241 scan-input
hold buffers).

Tree database, read with ``openroad`` before the change: 826 nets carry a
non-default rule. 408 rules (one for each clock gate: the return slots'
and queue entries' gates) cover two nets each, the gate's output and the
``clknet_0`` net under it; the other two rules cover the register tree's
root (4 nets) and the clock port's root with its delay chain (6 nets).

``5_1_grt.log``::

  Gated branch clock nets set to default spacing: 816; clock nets that keep the tree's rule: 10; clock gate outputs: 408
  [INFO GRT-0096] Final congestion report:
  Total          3328418       1355486           40.72%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:03:15
  Took 821 seconds: repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
  Global route repair round 1: overflow in 0 cells after the design repair, 0 after the timing repair
  worst slack max 8.30
  worst slack min -10.74
  Global route repair round 2: overflow in 0 cells after the design repair, 0 after the timing repair
  worst slack max 20.35
  worst slack min 5.21

The first route took 3 min 15 s (7 min with the rules) and used 19.7% of
M5 and 53.2% of M2. Round 1 repaired 49 slew and 1 capacitance violations
(84 buffers), setup from -54.1 ps to +20.4 ps (117 cells resized, 14
buffers) and 1,849 hold endpoints (2,008 hold buffers); round 2 took 143
more hold buffers for 159 endpoints. No cell overflowed after any
incremental route, so the stage's reroute and spreading did not run. The
stage took 31 min 15 s; figures are in the flow's constraints with
global-route parasitics. The detailed route started on this database.
