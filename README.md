# Skew partitioner

The skew partitioner tags every tuple of a hash join with one of 32 output
buckets. Four lanes each take one tuple per cycle (a 32-bit dictionary-encoded
key and a 64-bit row ID) and return it with a bucket, a hot flag and a hot-set
index. A count-min sketch of three rows by eight SRAM banks counts the keys,
and a table of the most frequent keys marks heavy hitters, which are spread
round-robin over a programmed group of buckets. The block is implemented in
ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top level with two hardened
partitions: the lane partition, placed four times, and the sketch partition
with 24 `fakeregfile_64x64` macros. The specification is `doc/specification.rst`,
and what the ports and registers show is `doc/interface.rst`.

![Top level after detailed routing](runs/skew_partitioner_routed.png)

## Status

The design is **not signed off**. The lane is signed off; the sketch and
the top have changed since their last sign-off and are being laid out
again. The fairness ECO has its RTL patch, bench run, netlist edit, routed
stage and sign-off configurations; its routed stage did not converge in a
trial on the routed sketch, so neither revision has a signed-off layout.

The RTL changed in three ways since the last signed-off layout (commit
7b252db). Four faults were repaired in commits a34b984 to fe0b34c (misses
of a key held in the hot-set table or being entered were lost or took the
replacement grant from a new key; a least entry refreshed every cycle or
two could never be replaced; the core reset was asserted asynchronously into
synchronous-reset logic; `fabric_rst_n` had 750 ps of input delay instead
of the AHB-Lite budget of 1.1 ns, `runs/hot_set_reset_repair.rst`). Each
lane's accept in the sketch passes through a kept buffer, the fairness
ECO's point of change (commit a0b574f). The sketch's flow delays the
clock leaves behind its clock gates (commit 6ea200d).

The top's clock tree had not been built on the repaired RTL. Trials of its
tree stage on the sketch's global-route views found three causes of setup
misses, fixed in commit 2947176 (`runs/top_tree_trials_8.rst`): the core
reset's input delay counted from the mean register's clock latency, which
`-ignore_clock_latency` does not take off (-269.6 ps on `in3_ready`); the
global placer left 71 key registers south of the sketch, 160 um from their
loads; and the key gates, whose enables end the replacement decision, were
clocked by the depth of the tree behind them ahead of their registers. With
the reset's input delay on the clock, the registers moved north, the clock
gates upsized and delayed, and the key registers capturing 50 ps late, the
trial tree met setup after repair (+0.16 ps) and its global route had no
overflow, setup +1.68 ps and hold +10.01 ps in the flow's constraints.
These trials were not routed in detail and are not the top's build.

The sketch of commit 4a18f0d was routed in detail with 0 violations (2 h
38 min on eight threads, 33.8 GB) and its timing ECO took setup from -39.6
ps to +11.3 ps with 87 threshold voltage swaps. Its clock ECO then listed
33 clock buffers for 41 register clock pins over the 60 ps slew limit, all
on gated leaves whose sinks stand 48 to 93 um from the leaf buffer, and 671
delay cells for the scan inputs that those buffers make later. Its scratch
route of 1,901 nets stopped twice on a pin without an access point and did
not converge on the third try (601 violations in its 37th iteration), and
was stopped (`runs/sketch_clock_eco_2.rst`). So the sketch has no final
database or views of this commit, and the top cannot be built on it. The
slow leaves had been passed over by the split after the tree, because each
also carries one of the tree builder's dummy loads; the split now sets them
aside on every level (commit c83fe2c). On the sketch's next tree it split
129 leaves instead of 12, and no register stands more than 53 um from its
leaf driver (94.9 um before). That build then stopped in its global route:
the route after the stage's repair (1,657 hold endpoints) ended with one
track of overflow in one cell, where two gated trees' root nets and a leaf
delay chain cross (GRT-0116), and the build without the change had passed.

The sketch's global route stage was rebuilt and tried again from the same
tree (`runs/sketch_global_route_3.rst`). Routing every net again after the
repair cleared the overflow but took setup at global route from -8.2 ps to
-163.3 ps and hold from -17.1 ps to -46.6 ps (detours on the tree's nets);
the detailed route started on such a database was stopped. Routing the nets
of the overflowing cell again, and spreading the cells beside it, moved the
one track of overflow to a neighbouring cell, and with more M5 capacity it
moved to a cell south of the macros; each such cell carries root nets of
the gated branches, which take more than one track under the tree's
non-default rule. The stage (`flow/sketch_partition/global_route_repair.tcl`)
now routes the overflowing cells' nets again and spreads their cells, and
stops on any overflow left, so `make` stops the sketch at global route. The
tree's non-default rule on the gated roots and the logic density in the
channels between macros are the next work, then the sketch's detailed
route, ECO stages, views and sign-off, and the top's build on its views.

The fairness ECO's routed stage (`make eco-route`, `eco/fairness_route.tcl`)
ran on a copy of the routed sketch of commit 4a18f0d: 195 cells added, none
moved, every room flag load behind the new accept, and 704 nets to route.
Its scratch route (the sketch clock ECO's method, most nets held as special
wiring) fell from 3,583 violations to 42 and then rose again (150 in its
26th iteration), and was stopped (`runs/fairness_eco_netlist.rst`). The
stage now destroys the changed and crossing nets' wires, routes them by the
incremental global route and runs the detailed router over the whole block
with every other wire in place (commit 3ea229d); that form has not run,
since the sketch has no routed database of its current flow.

Unless a row names another run, every figure of the sketch and the top
below, and the flat figures, come from the layout of commit 7b252db and its
sign-off of 2026-12-26.

- **Lane partition: signed off.** SIGNOFF PASS, 27 checks (signoff 1.6d,
  `signoff run signoff/lane_partition.toml -j 4` of 2026-12-27 on the make
  build from an empty build folder at commit 3ea229d; lane inputs are
  unchanged since commit 48f0771), setup +6.55 ps, hold +7.68 ps, cell area
  2,859.4 um2, power 5.40 mW, the same figures as its runs of 2026-12-25
  and 2026-12-26. The first run of that day failed bench, coverage,
  mutants, gatesim, power, ir and record: the lane's bench reads the
  sketch's RTL, whose accept buffers (commit a0b574f) need
  `rtl/lib/keep_buffer.sv`, which the lane's design file did not list; it
  does now. Detailed route: 0 violations in 2 h 05 min on four threads.
- **Sketch partition: timing and clocks closed, FAIL on routing, DRC and
  IR.** SIGNOFF FAIL, 24 checks pass: setup +3.8 ps at SS, hold +3.1 ps at
  FF and +11.2 ps at TT in both modes, clock slew 56.4 ps (limit 60 ps), port
  register skew 52.8 ps (limit 58.8 ps), electrical limits, gate simulation
  (24 of 24), equivalence, LVS, mutants, power and grid. It fails on:
  - routing: 418 markers, every one between a net that the clock ECO's
    scratch session routed again and a net that it held as special wiring;
    the router checks no end-of-line or corner rule against special wiring,
    so its own count of 0 did not see them (`runs/sketch_hold_eco_1.rst`);
  - DRC: M2.S.6, M3.S.6 and M4.S.2 markers around the clock ECO's new
    buffers, of the same cause;
  - IR: VSS 1.0021% (7.02 mV, limit 1%) at one of the two macro leaf
    buffers that the hold ECO moved to SLVT (0.93% before).
  The hold ECO (`flow/sketch_partition/hold_eco.tcl`, a stage of its own
  after the clock ECO) took hold at FF from -12.6 ps on 8 endpoints to
  +3.1 ps with 17 threshold voltage swaps; its session read the same
  figures as sign-off on every endpoint. A trial that routed the clock ECO
  with the rerouted nets' neighbours as regular wiring did not converge
  (1,286 router violations from its fifth iteration) and was taken back;
  the flow builds the scratch route of commit 1577c24. The cause found: a
  held special wire box of shape type NONE is read by the router with
  extended ends, half a width past the real line end; with boxes of another
  shape type the same trial fell to 90 router violations in 6 iterations
  (not built or signed off, `runs/sketch_hold_eco_1.rst`).
- **Top: timing and clocks closed, FAIL on routing and DRC.** SIGNOFF
  FAIL, 25 checks pass: setup +2.9 ps and hold +2.9 ps in both modes at SS,
  TT and FF, clocks (port register skew 51.2 ps, clock slew 38.4 ps),
  electrical, crossings (10 of 10), LVS, gate simulation, equivalence,
  mutants, coverage, power and grid. It fails on:
  - routing: net12971 (from wire12974 north of lane 3 to wire12975 east of
    it) keeps its M5 to M7 via stack 0.08 um from lane 3's M6 obstruction,
    inside the 0.3 um M6 strip that the top's route now keeps clear along
    every partition edge: one Metal Spacing marker and one Short with that
    strip; the router left the same markers through every iteration of the
    route and of the routing ECO;
  - DRC: M2.S.6 1 and M3.S.6 9 markers, all inside the sketch's outline:
    the sketch's own.
  Open, on the pending list: ir (VDD 11.913%, VSS 9.643% at the sketch's
  point load; a `tool:` row, tried again with the same figures;
  `make ir-partition-feed` stands in) and levels (the sketch's run is FAIL).
- **Flat timing** (`scripts/flat_timing.py`, the command of
  `make flat-timing`, run directly since the build was current) fails: the
  accept loop meets setup by +210.75 ps and the bank loop by +6.65 ps at
  SS; the worst core path is -5.71 ps at SS (the top's minimum tree into
  lane 0's collector, which the top's sign-off times through the lane's view
  and passes), hold +11.21 ps at SS and -7.42 ps at FF (lane 0 into the
  hot-set table, +2.9 ps in the top's sign-off); core skew 198.7 ps at SS
  (limit 100 ps), lane to sketch 144.6 ps (limit 50 ps).
- On the same build: `scripts/check_layout.tcl` passes every check of the
  top (SLVT 6.5%, channels 10.776 to 10.800 um, pin order, layers, rails)
  and fails the sketch's utilization (59.1% against 51% to 58%); the scan
  shift simulation passes through every chain of the three final netlists;
  `scripts/ir_partition_feed.py` (the command of `make ir-partition-feed`)
  with the top's power from this sign-off passes: VDD 7.32 mV (1.046%), VSS
  7.73 mV (1.105%), limit 2.0%.
- `make signoff` has not been run end to end from an empty build folder:
  the partitions' detailed routes alone take 1 h 28 min and 2 h 43 min
  here, so a full rebuild of all three levels does not fit in one working
  session on this machine.
- CI (`.ci/run`) passed on the landing of commit f160b00 (1,601 s), and at
  commit 4878306 in a fresh clone with an empty
  home folder ("ci: 9 passed, 0 failed"), in 60 minutes at low priority
  beside three layout runs (26 minutes at commit 69d1b65 beside one); it now
  also builds the reset probe. CI runs the flow through global placement,
  so the ECO scripts are not part of it.

The RTL is frozen at commit fe0b34c, the commit of the functional repairs
above (tag `rtl-freeze-2`; `make compare-traces` names the commit, since a
checkout may lack the tag). It was frozen before at commit 2c0c2c2 (tag
`rtl-freeze`), and functional repairs move the freeze. A later RTL change
needs a reason from a report, a review or a failing test, and must keep the
sustained workload's port traces equal to the frozen RTL's cycle for cycle
(`make compare-traces`). Two such changes were made after fe0b34c. Each
lane's accept in the sketch passes through a kept buffer, for the fairness
ECO (commit a0b574f; `make compare-traces` passes on it, 24,381 cycles of
uniform and Zipf keys each). The
register bank's `clear_start` leaves out the core reset term, which its two
users already take, so that the reset synchronizer's output no longer runs
through the command decode into the table's flush (commit 7d43ffa, -340 ps
at placement before it); `make compare-traces` passes on it (uniform and
Zipf, 24,381 cycles each). Before the repairs, three such changes were made
to the RTL of commit 2c0c2c2. Simulation-only reset guards on three assertions (commit
df06d8f), for the failing gate simulations; the synthesized netlists did not
change. For the sign-off slew of 680 ps on the nets of the lanes' constant
index bits (`runs/top_rebuild_4.rst`), the top takes bits 5 and 4 of each
lane's offer index and hot index as 0, since a lane's indices name one of
its 16 hot-set entries (commit 6b60d71). The assertion that came with it
fired in the sketch's gate simulation on registers that start at random
values before reset, and on indices without a hit, which the interface
leaves undefined; it now starts after a reset and looks only at hits and hot
tuples (commit cc24435, simulation only; the top's synthesis database did
not change). `make hot-index-probe` sees it pass over an index of 45
without a hit and fail on an index of 17 with a hit. Figures
below come from the runs recorded in `runs/`; each row names its source.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty | lane sign-off +6.6 ps; sketch +3.8 ps; top +2.9 ps; flat -5.71 ps (top into lane 0) | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db (lane: "make signoff" run of 2026-12-25 at commit ee7d087) | met at every level; open in flat timing |
| Accept loop, flat | setup met in flat timing | +210.75 ps worst (into u_lane0) at SS | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db | met |
| Bank read-modify-write loop | one cycle | +6.65 ps from the macro read data at SS, flat (macro view typical only: estimate) | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db | met (estimate) |
| Hold at SS and FF, 8 ps | met | lane +7.7 ps, sketch +3.1 ps and top +2.9 ps beyond the 8 ps uncertainty, every corner and mode; flat -7.42 ps at FF (lane 0 into the hot-set table) | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db (lane: 2026-12-25) | met at every level; open in flat timing |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup | worst fabric_clk setup +773.79 ps at SS, hold +12.53 ps at FF, flat | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db | met |
| Clock-domain crossings | every crossing listed with its scheme | 9 entries; the crossing check on the routed top passes 10 of 10 | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db | met |
| Tuple and AHB-Lite port budgets | 470 ps, 1.1 ns | in the SDC; `signoff run --early` passes on every level | `constraints/`, CI | met in the constraints |
| Sustained workload | at least 3.6 tuples per cycle, uniform and Zipf-1.0 | 3.808 and 3.749 | `signoff run --only lock,design,bench` at commit 7d43ffa | met on RTL |
| Latency port to port | at most 14 cycles | 7 | `signoff run --only lock,design,bench` at commit 7d43ffa | met on RTL |
| Hot-set entries | 16 to 48 | 16 | `rtl/lib/skew_partitioner_pkg.sv` | met |
| Size | about 115,000 cells | 154,812 from synthesis (sketch 77,669, lanes 12,542 each, top 26,975) | synthesis reports (top at commit 7d43ffa, the four CAM searches of the table adding most of its 4,277 cells over commit 6b60d71; sketch at commit a0b574f) | over the estimate, not padded or cut |
| SLVT share | at most 35% of cells | lane 8.6%, sketch 13.4%, top 6.5% | `scripts/check_layout.tcl` on the builds of commit 7b252db (lane: 2026-12-25) | met on every level |
| Utilization | lane 56%, sketch 52% | routed lane 65.9% of 4,367 um2 (band 55% to 62%); routed sketch 59.1% of 32,473 um2 (band 51% to 58%) | `scripts/check_layout.tcl`, lane 2026-12-24, sketch 2026-12-26 | open on both |
| Channels between partitions | at most 12 um | 10.776 um to 10.800 um | `scripts/check_layout.tcl` on the top of commit 7b252db | met |
| Outline | about 2.5:1 | 390.10 x 183.60 um (71,622 um2), 2.12:1, from the top's floorplan with the 6.48 um south strip | `make grt-skew_partitioner` at commit 2d6acbb | open |
| Pin order | south edge, interleaved by lane, LSB first from the west | 832 of 832 in order | `make check-skew_partitioner` | met after placement |
| Routing layers | partitions M6, top M7, M8 and M9 power | partitions signal on M2 to M6; top signal on M2 to M7, mesh on M8 and M9; every net routed | `scripts/check_layout.tcl` on the builds of commit 7b252db | met |
| Detailed routing | no marker | lane none; sketch 418 (the clock ECO, each against a net held as special wiring); top 2 (net12971 beside lane 3) | sign-off routing check, lane 2026-12-25, sketch and top 2026-12-26 | open on the sketch and the top |
| Core skew across the hierarchy | 100 ps | 198.7 ps at SS, 129.6 ps at FF, flat | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db | open |
| Lane-to-sketch skew | 50 ps | worst pair 144.6 ps at SS, 102.0 ps at FF, flat | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db | open |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane within 1.0%; sketch 0.76% VDD, 1.0021% VSS; top 11.913% VDD and 9.643% VSS at the sketch (the check's point load, listed as a tool limit; `scripts/ir_partition_feed.py`: VDD 1.046%, VSS 1.105%, pass) | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db (lane: 2026-12-25) | met on the lane; open on the sketch (VSS) and at the top |
| Scan | full scan, every flop but the reset synchronizers | a pattern shifts through every chain of the routed netlists | `scripts/scan_shift.py --stage final` on the builds of commit 7b252db | met |
| Mutants | 85% and 70% | lane 27 of 30 and 16 of 20; sketch 30 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | lane and sketch: their sign-off of 2026-12-25 and 2026-12-26; top: `signoff --only design,bench,mutants` on the RTL of commit 7d43ffa with the bench of commit 0ca8d9b | met on every level |
| Four-state run | no control output unknown after reset | none unknown, macros starting at X | `make xcheck` | met on RTL |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, in CI | met |
| Gate simulation, equivalence, DRC, LVS, power | pass | gate simulation, equivalence, LVS and power pass on every level (LVS traces metal to the pins; the kit has no LVS deck); DRC passes on the lane and fails on the sketch and at the top (the sketch's clock ECO) | sign-off and flat timing of 2026-12-26 on the make builds of commit 7b252db (lane: 2026-12-25) | open (DRC) |
| Fairness ECO | second revision | RTL patch (`eco/fairness.patch`), model and bench run done: the `fairness` run fails on the frozen RTL (22 of 3,102 cycles differ) and passes on the patched copy, with 3.827 and 3.774 tuples per cycle (also under `signoff --only lock,design,bench` of `signoff/sketch_partition_eco.toml`); the netlist edit adds 195 cells (4 flops) and moves none on the placed and on the routed sketch of commit 4a18f0d, and its accept cone proves equal to the patched RTL; the routed stage's scratch route did not converge, so the ECO has no routed database, GDS or sign-off | `make eco-bench`, `make eco-bench-base`, `runs/fairness_eco_rtl.rst`, `runs/fairness_eco_netlist.rst` | open |

Detailed routing takes 1 h 28 min for the lane on four threads and 2 h 43
min for the sketch on eight (33 GB), with each partition's own global route
layer capacities, and 43 min for the top on eight (17.4 GB) since its gated
clock branches route at default spacing. Timing ECOs on routed databases
are threshold voltage swaps, since the resizer's repair stops in the router
on a database read from disk on this version. The partitions use the shared
script (`flow/backend/eco_timing.tcl`, `eco_apply.tcl`), which took the
sketch from -44.6 to +7.6 ps (OpenRCX). The top has its own
(`flow/skew_partitioner/eco_timing.tcl`), which also swaps clock gates and
repairs hold by slower cells, and a routing ECO for drivers that a swap
cannot bring under the slew limit (`flow/skew_partitioner/eco_route.tcl`,
32 minutes, since the detailed router works over the whole die again). At
the top, the
global route opens M8 at no capacity so that M7 stays open over the
partitions, each strip has its own clock root, leaves over 40 um are split
after the tree, the edge staging registers are kept in the south strip, and
the hot-set table's refresh flags and search candidate registers capture
100 ps late on purpose (`TOP_REGISTER_SKEW`); trials are in
`runs/partition_signoff_2.rst`, `runs/rebuild_and_top_tree.rst`,
`runs/top_rebuild_5.rst` and `runs/top_rebuild_6.rst`.

Known weaknesses of this session's work: the scratch route that both
sketch ECO stages use did not converge on either (the clock ECO's 1,901
nets, the fairness ECO's 704); `flow/sketch_partition/eco_route.tcl` still
holds its own copy of the wire take-back that `flow/backend/scratch_route.tcl`
now shares with the fairness ECO; the top's key registers capture 50 ps
after the mean on purpose (`CLOCK_GATE_SKEW`), inside the 100 ps by which
the refresh flags already do, so the core skew target stays out of reach
as long as those flags need their skew; the top's new placement and clock
hooks ran only in trials on the sketch's global-route views.

Known weaknesses: in the sketch's control draw, mutant 106 survives (a write
to one return slot of row 2, bank 0, lane 3 that overwrites bit 5 of the
other slot's count); it reaches the ports only when both slots are full and
row 2 holds the key's lowest counter, and no test makes that case. Three of
the lane's 30 mutants and four of its 20 control mutants survive. The lane's
accept gates are clocked by the project's own hook after the tree, with
delay buffers ahead of each gate, and the partition feeds at the top step in
delay buffers of about 20 ps, so a feed can overshoot its target by that
much. In the top's clock tree trial with strip roots its registers spread
over about 150 ps at SS (the south strip behind long wires), which the core
skew target of 100 ps does not allow; the leaf split has not yet been
measured against it. The sketch's macro clock pins hang on the nearest
register-tree leaf after the tree, which leaves those leaves' clock slew
over the limit; two trials of a clock buffer for each macro were stopped
(`runs/rebuild_and_top_tree.rst`). The sketch's post-tree hook holds its own
copy of the leaf split that `flow/backend/split_clock_leaves.tcl` gives the
top, until the sketch is next rebuilt.
The south strip is no placement fence: the top's hook moves edge staging
registers that the global placer leaves north of the sketch back to it
before legalization, with the cells that only they reach, so their other
neighbours stay where the placer put them. Hold on the scan inputs of
registers behind clock gates lost 20 to 30 ps between the global route's
repair (+10 ps with both corners) and the routed top; the top's ECO now
repairs it by swaps. The shared ECO script that the partitions use still
takes clock buffers of the launching path as setup candidates (it swapped
five of the sketch's leaf buffers to SLVT) and passes over cells whose
names hold a bus index; the top's own script fixes both, and the partitions
take it up at their next build, since any change to a partition's database
sends the top back to its tree. The sketch's clock ECO routed its changed nets in a scratch session with
every other net held as special wiring; the router checks no end-of-line or
corner rule against special wiring, which left 418 markers that sign-off
reads (`runs/sketch_hold_eco_1.rst`). The scratch session now keeps the
nets within 0.8 um of the rerouted ones as regular wiring and holds the
rest as boxes of shape type COREWIRE (commit cbb632b), the form in which a
trial fell to 90 router violations in 6 iterations; it has not yet been
built through the router's full iterations. The sketch's hold ECO moved two
macro leaf buffers to SLVT, which took VSS drop over 1% by 0.0021 points
there; it now never swaps a clock buffer to SLVT (commit e6acff7), which is
not yet built either. The top's route kept a 0.3 um M6 strip along every
partition edge, and net12971 still sits inside it beside lane 3, so that
strip is no cure. On the repaired RTL (commit 7d43ffa) the top's mutation
check leaves survivors 10 and 31 of its full draw, both equivalent at the
ports (bit 0 of a count compared with 2; a push valid inside a term that
every user gates with it again), and 92 of its control draw (an output
stage's main register loading idle data while `outL_valid` is low, in
fields the interface leaves undefined then); the shared-entry room check in
the hot_bank run catches the request queues' sharing mutants (1, 27, 97 and
105).

## Building and testing

The installed `signoff` command is required: it is the project's sign-off and
judges what the flow builds. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator and Icarus Verilog come with the machine image.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`, 27 minutes on 15 cores from an empty build folder in a fresh clone at commit ee7d087): bench checks, both partitions through placement with the sketch's floorplan check, and `signoff run --early` on every level |
| `make place` | every level through global and detailed placement, databases in `build/LEVEL/` |
| `make check-LEVEL` | floorplan and scan targets on the placed level |
| `make xcheck`, `make scan-shift` | four-state reset run on the RTL, scan shift through every chain of the placed netlists |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make hold-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | clock tree, global and detailed route, the timing (and the sketch's clock) ECO on the routed database, the sketch's hold ECO after it, GDS and netlist, and a partition's timing views |
| `make layout-check`, `make flat-timing` | the targets of the routed levels that sign-off does not measure, and flat timing across the hierarchy |
| `make compare-traces` | port traces of the sustained workloads against the frozen RTL |
| `make hot-index-probe` | forces a lane's offer index beyond the hot set, without a hit (must pass unreported) and with one (must be reported) |
| `make reset-splitter-probe` | the bench's `reset_splitter` run under a probe top that delays the core reset into the register bank and three lanes by part of a cycle, swept across a splitter write; every lane and the read-back must agree with the response (`scripts/reset_splitter_probe.sh OUT COMMIT` takes another commit's RTL, and fails on commit fdee845) |
| `make ir-partition-feed`, `make ir-partition-feed-selftest` | static drop of the top's grid from the M9 straps to the partitions' supply pins, each partition's power spread over its M6 to M7 vias, and its self-test |
| `make signoff` | every level to GDS, the ECO revision of the sketch and the top, `signoff run` on each of the five configurations, and the project's own checks (hours from an empty build folder; `SIGNOFF_JOBS` sets the cores of each run, `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`) |
| `signoff run signoff/skew_partitioner.toml --only lock,design,bench` | the testbench on the RTL |
| `python3 model/partitioner_model.py --check` | the reference model's self test |
| `make eco-rtl`, `make eco-bench`, `make eco-bench-base` | the fairness ECO's RTL (the frozen RTL with `eco/fairness.patch`, in `build/eco/rtl`), the bench on it with the `fairness` run, and the `fairness` run on the frozen RTL, which must fail |
| `make eco-synth`, `make eco-route`, `make eco-final`, `make eco-views`, `make eco-top-gds`, `make flat-timing-eco` | the ECO revision: the patched RTL through the flow's synthesis (sign-off's equivalence reference), the netlist edit and its route on a copy of the routed base sketch, its GDS and views, the frozen top's GDS with the ECO sketch, and flat timing with the ECO sketch (in `build/sketch_partition_eco` and `build/skew_partitioner_eco`) |
| `scripts/eco_accept_check.py` | a SAT check of an edited netlist's accept cone against the patched RTL (commands in `runs/fairness_eco_netlist.rst`) |

`build/` is best made a link to a folder outside the checkout. Every stage
reruns when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `lib` (package and wrappers), `lane`, `sketch`, `top` |
| `macros/` | simulation model of the counter macro with the LEF's pins |
| `tb/` | self-checking top-level testbench |
| `model/` | cycle-level reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `scripts/` | pin order generator and floorplan check |
| `signoff/`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, design review, pin order |
| `runs/` | run table, run records and layout pictures |
