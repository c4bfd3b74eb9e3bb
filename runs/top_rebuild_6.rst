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
