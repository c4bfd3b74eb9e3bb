Top rebuild for slew, rail vias, port skew and hold
===================================================

Commits 6b60d71 to the one that adds this record. The partitions were not
rebuilt: the top reads the routed partitions' views of
``runs/rebuild_3_both_routes.rst``. The top did not get past global routing
in this session, so its routed database, GDS and sign-off figures are still
those of ``top_rebuild_4.rst``, built from commit 1ee83c1 and no longer
matching the sources. Excerpts only; each figure names its log or run.

Causes on the rebuilt top of ``top_rebuild_4.rst``
--------------------------------------------------

Constant lane outputs. The 33 worst slew pins (up to 680 ps at SS) hang on
the nets of the lanes' ``offer_index[5:4]``, pins with a function of 0 and
no arc in the lane's view. A lane's indices name one of its 16 hot-set
entries, so the top now takes those bits as 0 (``rtl/top/skew_partitioner.sv``)
and an assertion reports a lane that drives them in simulation
(``make hot-index-probe`` sees it fail on a forced index). The top's
synthesis went from 23,348 to 22,698 cells, and the lookup of the refresh
flags lost the two levels of its index select that decoded those bits. The
sign-off bench (16 of 16 items) and ``make compare-traces`` (uniform and
Zipf, 24,381 cycles each, equal to the frozen RTL cycle for cycle) pass.

Rail vias. ``pdn_top.tcl`` gave the partitions' grid a halo of 0.54 um, the
distance of the rows' outer rails from the partitions, so the M5 straps of
the strips stopped short of those rails. With a halo of 0.27 um above and
below the partitions (left and right stay at 0.54 um) the straps reach the
rails and no row moves. A probe of the floorplan before the power grid::

  halo 0.54 on all sides:   rail_vias FAIL  longest span without a via 383.4 um, over it: 3
  halo 0.27 below and above: rail_vias PASS  longest span without a via 5.4 um, over it: 0

Remaining slew pins. About 150 pins read 320 to 400 ps at SS after routing
on long nets that the placement and global-route estimates had kept under
320 ps, so ``repair_design`` now works with a slew and capacitance margin of
20%.

Port register skew. Each chunk of an input or output stage has its own
gated clocks, and the tree builder balances the gates as sinks but not the
trees behind them. A probe of the rebuilt top's routed database (SPEF, SS)
read input stage 2's main registers at 462 to 478 ps and its skid registers
at 586 to 592 ps. The clock tree hook now delays each gated branch whose
registers arrive more than 20 ps (``PORT_GROUP_EARLY_PS``) before the mean
of the port groups, until it is within 10 ps.

Clock slew. The leaf of ``u_register_bank.command_data[9]`` spans 60 um and
read 64 ps of clock slew at TT. The leaf split passes over any leaf with a
sink that is not a register or gate clock pin, and this leaf holds one of the
tree builder's dummy loads (``clkload207``). The hook now sets the 361 dummy
loads aside for the split and returns them to their nets: 19 leaves were
split against 7.

Hold at the search candidate registers. Their data inputs lost 24 ps of hold
between the global route's repair (+10.0 ps) and sign-off (-14.3 ps at FF).
Extra clock uncertainty of 30 ps on those registers made the tree's repair
stall at -33.5 ps on their scan inputs until it reached its buffer limit
(``RSZ-0060``, 6,015 hold buffers), so it was taken out again. Instead, each
data input with less than 35 ps of hold slack after the repair gets a delay
buffer at its pin (``LATE_REGISTER_HOLD_PS``): 99 buffers in 3 rounds.

Global route
------------

The first two trees with these changes (the second after a tree that stopped
on the buffer limit, above) left global routing in round after
round of extra iterations, taking back the clock nets' non-default rules, as
in runs 1 to 3 of ``top_rebuild_4.rst``. A probe global route of each tree
database with the rules cleared and three extra iterations
(``-allow_congestion``) gave the cause::

  first tree:  522 gcells of overflow; 304 horizontal over the lanes at capacity 0,
               all on scan_out[6] and scan_out[7] (152 gcells each)
  second tree: 682 gcells; 151 horizontal over lane 3 at capacity 0 (one net of
               scan_out[7]), 465 vertical over the sketch in three columns
               (x 199, 290 and 308 um, capacity 3 and usage 4) on lanes 2 and 3's
               broadcast nets

Over a lane the top has no horizontal track, and in these runs the global
router never detoured such a net by the channel under the sketch or the
south strip. On the first tree, lane
3's ``scan_out`` pins on its east edge fed a buffer in the channel west of
lane 3 and then an output buffer in the channel west of lane 2, because the
legalizer had moved each buffer from over a lane to its nearest channel. Two
steps now keep such nets in one channel. Before detailed placement,
``flow/scripts/lane_channel_cells.tcl`` moves every cell that stands over a
lane to the channel or side strip nearest to its pins at lane height. Before
each legalization in the clock tree hook, every cell at lane height moves to
the channel or strip nearest to its pins at lane height, a partition pin
counting ten times. On the third tree's database, built before that step, 8
nets had pins at lane height in more than one channel (among them
``scan_in[0]`` and ``[1]`` of lane 3, whose input buffers stood in the
channel west of lane 2). The fourth tree, built with the step, had 3 such
nets, each on a gate that combines two lanes' signals, and its probe route
overflowed on exactly those three nets::

  fourth tree: 1,130 gcells; 605 horizontal over the lanes at capacity 0 (_17978_ 303,
               lane_drained[1] 151, net6203 151), 469 vertical over the sketch in four
               columns (x 101, 199, 279 and 308 um) on broadcast nets

A cell whose pins at lane height lie in more than one channel now moves to
the channel under the sketch, so that each of its nets climbs its own
channel. On the fourth tree's database the step moved 2 cells, and no net
was left with pins at lane height in two channels.

Fifth tree and what is left
----------------------------

The fifth tree (commit 0221e90; 803 hold buffers at the tree, 99 on the
late registers' data inputs, 26 port-group delay buffers, 19 leaves split)
again left global routing in extra iterations. Its probe route with the
rules cleared::

  fifth tree:  513 gcells; 465 vertical over the sketch in three columns (x 101, 199
               and 308 um, capacity 3 and usage 4), 32 horizontal in the north strip,
               none over the lanes

The columns stand above the channels west of lanes 1, 2 and 3. Each carries
that lane's broadcast nets from the north channel and the lane's offer key
nets to the hot-set table, which now leave the channel through the slew
repair's buffers (``place6209``, ``place6261``, ``place6310`` and others, in
the channel at lane height or in the channel under the sketch). The
congestion report puts the overflow on M3 and M5, although over the sketch
the top can route only M7. Two settings were tried on this tree and neither
helped:

=====================================================  =========================
Setting                                                Probe overflow (gcells)
=====================================================  =========================
As committed (M2 to M7 derated by 25%)                 513 (M3 312, M5 156)
M7 derated by 15% everywhere                           516 (M3 312, M5 161)
M7 derated by 5% over the sketch (region adjustment)   3,945 (M3 2,661, M5 824)
=====================================================  =========================

The region adjustment was committed, run and reverted. The rebuilt top of
``top_rebuild_4.rst`` had converged without the slew margins, so a sixth
build dropped them (commit 5f73ff7, reverted in e094e61). Its global route
also stayed in extra iterations and took back clock rules, and its probe
route read the same three columns, now on broadcast nets alone::

  sixth build: 504 gcells; 465 vertical over the sketch (x 101, 199 and 308 um,
               capacity 3 and usage 4), 24 horizontal in the north strip

So the slew margins are not the cause. The same probe on the routed
database of ``top_rebuild_4.rst``, whose own global route had converged
(wires removed, its cells as they stand after its repairs), reads::

  rebuilt top of top_rebuild_4.rst: 543 gcells; 310 vertical over the sketch in two
               columns (x 101 and 199 um, capacity 3 and usage 4, broadcast nets),
               230 horizontal over the sketch at capacity 0

So a probe of three iterations does not tell whether those columns clear in
the flow's thirty. The flow's own global route writes a congestion report
every five extra iterations (``congestion-N.rpt`` in the stage's reports);
those of the sixth build after 10 and 15 iterations hold no gcell over the
sketch or the lanes, only the north strip's east end::

  congestion-10.rpt: 80 gcells; 128 horizontal and 390 vertical overflow in the north strip
  congestion-15.rpt: 89 gcells; 125 horizontal in the north strip, x 254.8 to 287.3 um,
                     y 160.7 to 183.0 um, capacity 22 to 25 and usage one more;
                     nets from the hot-set table, the register bank's splitter clocks
                     and the north strip's clock leaves

A seventh build (commit 3da0ed7) derates M2 by 18%
instead of 25% in global routing, for one more horizontal track there. It
halved the overflow but did not clear it; it was stopped to close the
session at 04:56, in its fourth round of extra iterations, after taking back
three clock rules (splitter clocks 15 and 9 of the register bank)::

  congestion-5.rpt:  23 gcells in the north strip, x 260.5 to 278.2 um
  congestion-25.rpt: 47 gcells (52 overflow) in the north strip, x 254.8 to 282.2 um
  second round, congestion-20.rpt: 27 gcells in the north strip

The next trial gives the north strip's east end more horizontal room (the
north strip's utilization, or the spread of the hot-set table's cells there)
or fewer clock nets with non-default rules through it; the tree now splits
19 leaves against 7, and the splitter clocks of the register bank are the
rules the router takes back first.

Not run in this session on the new sources: detailed routing, the timing
ECO, GDS, sign-off, flat timing and ``make layout-check`` of the top. The
fixes above were judged on the tree stage's log and the probe routes only.
The measured effects are these: the rail via probe of the floorplan, 22,698
cells from synthesis, 26 port-group delay buffers, 19 split leaves and 99
late-register hold buffers on the tree.
