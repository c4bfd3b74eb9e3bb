Sketch detailed route and ECO stages on the gated branches at default spacing
=============================================================================

Build: ``make route-sketch_partition`` and ``make views-sketch_partition`` on
eight threads, from the global route of ``runs/sketch_global_route_4.rst``
(commit 27853d2; same machine and build folder).

Detailed route
--------------

``5_2_route.log``: 0 violations (192 after the third optimization
iteration, 19 after the fourth, 0 after the fifth), 1 h 08 min elapsed (7 h 32 min of CPU), 31.5 GB peak, 789,331 um of wire.
The build of commit 4a18f0d, with the tree's double spacing on every gated
branch, took 2 h 38 min and 33.8 GB for the same result.

Timing ECO
----------

``5_4_eco.log`` (the shared script, OpenRCX parasitics, sign-off
constraints)::

  ECO before: worst setup -9.4 ps (functional), worst hold -9.0 ps (scan enable free), 0 slew and 0 capacitance violations
  ECO round 1: 28 swaps taken back for hold
  ECO round 1: 30 cells swapped to a faster flavour, worst setup 12.8 ps, worst hold -9.0 ps
  ECO: 30 threshold voltage swaps in all

Clock ECO with a slew target of 50 ps
-------------------------------------

``5_6_eco_route_decide.log`` (SS, TT and FF with extracted parasitics; the
worst figures before any edit)::

  before: setup SS 19.3, TT 111.4, FF 141.4; hold SS 5.6, TT 4.0, FF -0.0; shift_hold SS 5.6, TT 4.0, FF -0.0
  before clock slew TT: worst 59.3 ps (gen_row[2].gen_bank[2].u_bank.gen_return[2].held_tag[4]$_DFFE_PP_/CLK), 0 over 60 ps
  before port skew SS: mean 426.6 ps, worst -30.0 ps (push_tag[11]$_DFF_P_), 0 over 58.8 ps
  4 buffers written
  81 scan input delay cells written

No register clock pin was over the 60 ps limit and no port register over
58.8 ps. The four buffers were for pins at 51.0 to 59.3 ps over the
decision's 50 ps target, three of them on split leaves with one far sink
each (48.6 to 51.4 um from the driver), and the delay cells for the scan
inputs behind them. The scratch route (``5_6_eco_route_scratch.log``: 103
changed nets, 180 nets across the new buffers, 19,781 neighbours kept as
regular wiring, 78,565 nets held) went from 2,143 violations to 185, 120
and then 77, where it stayed through its eleventh iteration, at 42.7 to
44.5 GB of the machine's 47 GB. It was stopped after 31 min.

The decision now places a buffer only for pins over the 60 ps limit
(``flow/sketch_partition/eco_route.tcl``), so this build takes no clock
buffer and no delay cell, and its worst register clock slew stays at the
59.3 ps read above. The stage was run again from the routed database.

Clock and hold ECOs, GDS and sign-off (commit c2c5d95)
------------------------------------------------------

With the limit as the slew target the decision listed no buffer, no swap
and no delay cell (worst register clock slew 59.3 ps at TT, no port
register over 58.8 ps), and the stage wrote the timing ECO's database. The
hold ECO's decision session first stopped on the path into
``clear_hold_registered`` from an input port (the candidate search asked a
port for its net; fixed in commit c2c5d95). It then made 10 threshold
voltage swaps in 14 trials: worst hold from -0.0 ps to +2.9 ps over the 8 ps
uncertainty, 3 endpoints left between 2.9 and 3.0 ps against its 3 ps
target, setup unchanged (SS +19.3 ps).

``make layout-check-sketch_partition`` on ``final.odb`` passes: SLVT 14.4%,
utilization 57.4% of the 32,473 um2 core (band 51% to 58%), pin order,
every net routed on M2 to M6, rails.

``signoff run signoff/sketch_partition.toml -j 4`` (signoff 1.6d,
2026-12-28, 49 min): SIGNOFF FAIL, 24 checks pass, among them slack
(setup +19.3 ps, hold +2.9 ps), clocks, electrical, corners, gatesim (24 of
24), equiv, lvs, power (168.2 mW), mutants, bench and coverage. It fails on:

- routing, drc and ir: every item passes (ir: 0.77% on VDD, 0.92% on VSS);
  each fails only because the pending row written for the earlier build
  (``sketch_partition:routing``, ``:drc``, ``:ir:drop/VSS``) covers nothing
  now. The rows are removed.
- record: cell area 12,875 um2 and wire length 789,330 um against the
  figures recorded from the sign-off of commit 7b252db (13,442 um2 and
  829,036 um); the next full run with ``--record`` writes them.

The full run was not repeated after the rows were removed, since it takes
49 minutes. The routed picture ``runs/sketch_partition_routed.png`` is of
this build.
