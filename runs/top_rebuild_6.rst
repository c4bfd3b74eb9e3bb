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

Build from make and sign-off
----------------------------

``make final-skew_partitioner`` from synthesis at commit cc24435 (global
route with the straggler hook: 4 buffers with both corners loaded, hold
+10.01 ps and setup -0.19 ps at the end of the stage; detailed route
43 min 26 s at 8 threads, 17.4 GB, one marker left against lane 3's
obstruction on M6 after 64 passes; the timing ECO read setup -43.6 ps and
hold -32.1 ps with OpenRCX and kept no swap). ``make signoff`` then ran on
the build folder with every stage up to date (``SIGNOFF_JOBS=12
SIGNOFF_RECORD=1``; ``build/signoff_all/summary.txt``)::

  lane_partition     SIGNOFF PASS, 26 checks
  sketch_partition   SIGNOFF OPEN, 26 passed; open: clocks (as on 2026-12-24)
  skew_partitioner   SIGNOFF FAIL, 21 passed; failed: structure, crossings, routing, ir;
                     open: slack, clocks, electrical, levels

  top slack          setup -43.7 ps at SS, 26 endpoints (least_estimate to search_candidate_key)
                     hold -21.6 ps SS, -10.9 ps TT, -11.0 ps FF on 27, 9 and 8 scan inputs
  top clocks         port register skew 65.5 ps (limit 58.8 ps) on 1 of 1,211; clock slew passes
  top electrical     2 slew pins at SS, worst 367.3 ps (limit 320 ps)
  top routing        1 M6 spacing marker, net12971 against u_lane3's obstruction
  top ir             VDD 11.91%, VSS 9.64%, both at u_sketch (195.048 um): the check's point
                     load of the sketch's 168.6 mW
  top structure      8 constant outputs, out*_hot_index[5:4], not listed
  top crossings      the static entry for the lanes' constant index pins matched nothing
  own checks         xcheck, scan_shift (final netlists of all levels), layout_check_selftest,
                     compare_traces, hot_index_probe, ir_partition_feed_selftest pass;
                     layout_check stopped at the sketch's utilization (59.1%) before the top;
                     flat_timing fails (below); ir_partition_feed did not run (below)

The structure and crossings failures were configuration: the top's
``out*_hot_index[5:4]`` are constant since commit 6b60d71, and the crossing
entry named lane pins that the top no longer reads. With an allowance for
the eight outputs and the entry removed, ``signoff --only
structure,crossings`` on the same build passes both (7 of 7, 10 of 10).
``make layout-check`` now runs every level with ``-k``; on its own, ``make
layout-check-skew_partitioner`` passes every check (SLVT 6.3%, channels
10.776 to 10.800 um, pin order, layers, ``rail_vias`` 5.4 um).

``make flat-timing`` (same run)::

  slow: setup -43.66 ps (as at the top), hold -21.6 ps (scan input, as at the top)
        core skew 199.8 ps (limit 100 ps; 247.6 ps on the build of 2026-12-24)
        lane to sketch 161.7 ps (limit 50 ps)
        accept loop +210.42 ps into u_lane0; bank loop +26.83 ps from the read data
        fabric_clk setup +774.0 ps, hold +36.1 ps
  fast: hold -11.07 ps, u_lane0/u_collector.offer_estimate[1] to select_estimate[1]
        core skew 129.2 ps, lane to sketch 112.9 ps

The ir check's VDD figure: a run of the ir check alone on the build of
2026-12-24 under signoff 1.6d had read 0.52%, and the 'tool:' row was
removed on that basis (commit 3719bd6). That run's grid log reads 7.6 mW of
power in all, against 197.5 mW here: the partitions' power had been left
out of it. A run of the ir check alone on this build reads 11.91% again, so
the row stands again.

A hold ECO on the routed top, tried and set aside
-------------------------------------------------

A top-only ECO step after the threshold voltage ECO was tried in the
build folder: an analysis session on the ECO's extracted parasitics (both
corners, scan enable released) listed every scan input under 15 ps of hold
(1,055, and 1,002 other endpoints under 15 ps but above 0), and an apply
session on the database read afresh put 1,088 BUFx2 delay buffers in front
of them with every other cell locked, destroyed the wires of 1,056 nets
(and of net12971), and ran the incremental global route and the detailed
router. The router's first pass left 2,397 markers, its second 443, and in
its third it stopped with ``DRT-1231`` (``u_hot_set_table.write_slot_estimate[7]``
SE has no access point), a net that the ECO had not touched, after 36
minutes. The step was taken out of the sources, and the top's ECO and GDS
stages were run again by ``make`` from the committed files. Next: a margin
that lists only the scan inputs that miss (27 at SS), and the wires of the
nets at the new buffers' neighbours destroyed as well before routing.
The rerun of the ECO and GDS stages gave a ``final.odb``, ``final.v`` and
``eco.odb`` byte-identical to those that were signed off (sha256); the new
``final.spef`` and ``final.gds`` differ from them, and both carry a date
stamp in their headers (not compared further).

``make ir-partition-feed`` (on this build, with the cell power of the
sign-off run's power check; run by hand after the restored stages, since
the ``make signoff`` step had stopped on the ECO step then in the sources)::

  VDD  PASS  worst 7.32 mV (1.045%) at u_sketch at 380.72, 122.94 um, limit 2.0%
  VSS  PASS  worst 7.73 mV (1.105%) at u_sketch at 380.08, 122.55 um, limit 2.0%
  VSS  top cells  4.04 mV (0.577%) at wire12984

The two slew pins are long nets along the north strip with small drivers
(an odb query of the final database): ``net5667`` runs 105 um from
``place5671`` (BUFx2) at x 323 um to ``_36382_`` at x 218 um, and
``u_register_bank.command_data[17]`` 93 um from ``_36425_`` (INVx2) at
x 222 um to ``place5437`` at x 315 um.
