Top rebuild 6: gated clock branches at default spacing
=====================================================

The top's tree database of the seventh build of ``top_rebuild_5.rst``
(commit 3da0ed7, unchanged since) routed again from global routing on.
The partitions were not rebuilt: the top reads the routed partitions' views
of ``runs/rebuild_3_both_routes.rst``. Excerpts only; each figure names its
log or run.

Cause of the unconverged global routes
--------------------------------------

The router's own congestion reports of the sixth and seventh builds put
every remaining overflow in the north strip's east end (x 255 to 287 um,
y 161 to 183 um), horizontal, one track short, and the first rules that the
router took back were those of the register bank's splitter clocks. A count
of the clock nets that carry a non-default rule in the seventh tree's
database (an odb scan of ``build/skew_partitioner/cts.odb``)::

  nets with a non-default rule:           253
  of them with a pin north-east of (250, 155) um: 104
  gated branches (a clock gate's output and the level under it, one rule each): 102
  splitter clocks of the register bank:   30, roots from x 245 to 306 um, y 171 to 174 um
  key clocks of the hot-set table:        16, roots from x 256 to 291 um, y 168 to 177 um

The tree builder gives the root nets of each tree a rule of double spacing,
and each clock gate's branch is a tree of its own, so 46 ruled roots of
30 to 60 um ran side by side along the congested rows. Since the seventh
build, ``flow/skew_partitioner/global_route.tcl`` (the top's hook ahead of
global routing) clears the rule on every tree of at most two nets whose
root a clock gate drives. The trees of the clock ports and the strips keep
their rules::

  Gated branch clock nets with default spacing: 204; clock nets that keep the tree's rule: 49

Global route (``make grt-skew_partitioner``, commit 3719bd6)
--------------------------------------------------------------

From the seventh tree's database, with M2 derated by 18% as in
``top_rebuild_5.rst``. Log ``5_1_grt.log`` of the backend work folder::

  first global route:  0 overflow on every layer, 2 min 29 s (was unconverged after an hour)
                       total wirelength 419,106 um, 33,257 nets
  repair_design:       82 slew violations, 136 buffers in 81 nets (20% margins)
  repair_timing:       setup -81.1 ps to -17.8 ps on 142 endpoints (worst on scan enable pins
                       of the AHB slave's registers, which the flow's SDC leaves free);
                       hold -74.1 ps to -18.6 ps within the 10 ps margin on 1 endpoint,
                       3 hold buffers
  stage:               14 min 18 s, design area 56,613 um2

A probe of the global-route database at SS in the functional mode alone
(one corner loaded, ``constraints/skew_partitioner/func.sdc``, parasitics
from the global route, in a scratch folder)::

  setup: -4.0 ps on 2 endpoints (u_hot_set_table.entry_valid to a key clock gate's enable;
         u_lane3/offer_index to select_refresh, which captures 100 ps late on purpose)
  hold:  +8.41 ps worst, no endpoint below 0

Detailed routing started from this database.

Hold miss at output stage 3 and its cause
-----------------------------------------

The same probe at FF (hold) read one endpoint below 0::

  -17.2 ps  u_lane3/out_key[19] -> u_output_stage3.g_chunk[0].skid_register[19] D

The capture clock's last net, ``clknet_3_5__leaf_u_output_stage3.g_chunk[0].skid_clock``,
read 68.2 ps of wire delay and 205 ps of slew at the register: its leaf
buffer stood at (346.5, 62.8) um, in the channel under the sketch, and its
five registers at y 4.5 to 6.6 um in the south strip, and the global route
took that net 40 um east on M2, 56 um down the east side strip on M3 and
40 um back. An odb scan of the database found 16 registers of output stage
3's first chunk (main and skid registers of bits 8, 14 to 18, 23, 27 and
28) in the north strip at x 341 to 348 um, y 161 to 164 um, so that chunk's
two gated trees spanned both strips, with their middle levels and leaf
buffers at lane height. The floorplan sizes the south strip for the edge
staging cells, but the strip is no fence, and the global placer had put
them there. ``flow/scripts/pre_detail_place_top.tcl`` now moves every edge
staging register (``SOUTH_STRIP_CELLS``) that stands north of the sketch to
the south strip at its own x before detailed placement, and with it every
cell north of the sketch whose other pins all lie south of the sketch. On
the seventh build's placement database before legalization it moves 16
registers and 2 other cells.

Trial of the move (worktree and build folder of its own, from the same
synthesis database; same thread count)::

                                   seventh tree           with the move
  delay buffers of the tree        105 (2 + 103)          75 (2 + 73)
  hold buffers at the tree         803 (+0.9% area)       5,850 (+0.8% area)
  late-register hold buffers       99                     96
  port register groups             26 delay buffers       14 delay buffers
  global route                     0 overflow             0 overflow, 421,640 um
  repair at global route           setup -17.8 ps         setup +0.04 ps (flow constraints)
                                   hold -18.6 ps (1)      hold -23.3 ps (2, within the margin of 10 ps)

Register clock arrivals at SS with placement parasitics (an sta probe of
each tree database, clock wires on M5)::

                          seventh tree            with the move
  all top registers       mean 625.3 ps           mean 578.1 ps
  u_register_bank         598.5 to 677.5 ps       558.3 to 590.6 ps
  u_hot_set_table         582.3 to 737.4 ps       529.1 to 695.5 ps
  u_input_stage*          606.4 to 652.6 ps       569.5 to 617.4 ps
  u_output_stage*         604.9 to 641.2 ps       569.6 to 606.3 ps
  lane clock pins         401.7 to 416.1 ps       354.4 to 368.4 ps
  sketch clock pin        171.2 ps                123.9 ps

The global-route database of the trial at SS and FF, one corner loaded each
(probe as above)::

  func SS:  setup -0.19 ps on 1 endpoint (entry_valid to a key clock gate's enable)
            hold -23.3 ps on 2 endpoints (write_candidate_key to g_key[*].key_register SI)
  func FF:  setup met; hold -0.07 ps on 1 endpoint (the same scan input)
  shift SS: met (setup, hold +32.4 ps); shift FF: met (hold +10.1 ps)

The two scan inputs are the stragglers that the stock repair left
(``RSZ-0064``). ``flow/skew_partitioner/global_route_repair.tcl``, a new
hook after the top's global route, gives each data or scan input under the
hold margin a delay buffer at its pin when its setup slack is over 50 ps.
Run by hand on the trial's database at SS: 2 buffers in one round, hold
+10.5 ps, setup unchanged (-0.19 ps).

Reset guard of the hot-index check
----------------------------------

A whole sign-off run of the sketch under signoff 1.6d (2026-12-25, before
the change below) failed only its gate simulation, 0 of 24: the top's check
of commit 6b60d71 reported ``lane 1 offers index 45, beyond the hot set`` at
1 ns, from registers that start at random values before the bench's reset.
An index names an entry only with a hit or a hot tuple (Skew partitioner
interface, "Hot flag and hot index"); otherwise it is a left-over value. The check now starts
once ``core_rst_n`` has been low for three cycles and looks only at offers
with ``offer_hit`` and outputs with ``out_hot`` (commit cc24435, simulation
only). After it::

  signoff --only gatesim (sketch):   PASS 24 of 24 items, 423 s
  make compare-traces:               PASS, uniform and zipf, 24,381 cycles each
  make hot-index-probe:              PASS (index 45 without a hit unreported,
                                     index 17 with a hit reported)
  top synthesis:                     synth.odb byte-identical; the netlist text differs
                                     only in source line attributes

The top was then rebuilt from synthesis by ``make final-skew_partitioner``,
since its synthesis inputs had changed.
