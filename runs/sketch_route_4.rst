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
