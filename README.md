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

The design is **not signed off**. The partitions were built by `make` from
committed files at commits a56edbc to 8705325 (`runs/rebuild_3_both_routes.rst`,
`runs/sketch_macro_clock_drivers.rst`). The top was built by `make` from
synthesis to detailed route at commit cc24435 (`runs/top_rebuild_6.rst`),
and its ECO and GDS stages again at commit 1118864 with the top's own timing
and routing ECO (`runs/top_eco_1.rst`). `make signoff`
(`scripts/signoff_all.sh`) then ran on that build folder at commit ee7d087
on 2026-12-25 with every stage up to date, so nothing was rebuilt: it ran
`signoff` whole on all three levels with `--record` and the project's own
checks. The figures below come from that run unless a row names another.
After it, the top's ECO and GDS stages ran once more at commit 7e85905, whose
routing ECO keeps lane 3's edge clear beside the last router marker; a whole
`signoff` run of the top, `make flat-timing`, `make layout-check-skew_partitioner`
and `make ir-partition-feed` ran on that build (the "top run at 7e85905"
below). Since then the sketch's clock ECO was built by `make` at commit
1577c24 (below), so the build folder holds that sketch beside the top of
7e85905, whose tree was balanced to the sketch's earlier views.

- **Lane partition: signed off.** SIGNOFF PASS, 26 checks (signoff 1.6d),
  setup +6.6 ps, hold +7.7 ps, cell area 2,859.4 um2.
- **Sketch clock ECO: clocks closed, hold at FF open.** The sketch's ECO
  stage now has a routing ECO of its own (`flow/sketch_partition/eco_route.tcl`,
  `runs/sketch_clock_eco_1.rst`): 12 leaf buffers for clock slew, 15 clock
  buffer swaps for port register skew, 196 delay cells on the 42 scan inputs
  behind the new buffers, and a route of the changed nets in a scratch
  session with every other net held (0 router markers). The build folder's
  sketch is the `make` build of commit 1577c24. `signoff run --only
  clocks,slack` on it (2026-12-26): clock slew 56.4 ps at TT (limit 60 ps)
  and port register skew 52.8 ps (limit 58.8 ps) pass; setup +3.8 ps at SS;
  hold +1.3 ps at TT and -12.6 ps at FF on 8 endpoints (a port register's D
  input and four macro inputs behind leaves that the swaps made faster). The
  rest of the sketch's sign-off has not run on this build. Before it (build
  8705325, `make signoff` of 2026-12-25) the sketch was OPEN on clocks alone:
  clock slew 133.7 ps on 20 pins and port register skew 64.7 ps on 3 of 597
  port registers; setup +10.4 ps, hold +1.7 ps, IR 0.76% VDD and 0.93% VSS,
  DRC, LVS, gate simulation (24 of 24) and mutants passed;
  `make layout-check-sketch_partition` read 59.1% utilization, over its 58%
  band.
- **The top's build predates the sketch's ECO.** Its stages up to the ECO
  are the `make` build of commits cc24435 and 7e85905; its GDS stage ran
  again at commit d475f32 on the sketch of build 8705325. A stopped `make`
  had rewritten the stamps of its route and ECO stages; they were computed
  again from the same inputs and those databases were marked current by
  hand, not rebuilt. With the sketch's
  new views, the next `make` rebuilds the top from its tree, now with M6
  kept clear along every partition edge before its first detailed route.
  The figures below are from the top run at 7e85905.
- **Top: routed, not signed off.** In the top run at 7e85905, 28 checks
  pass, timing among them: setup +12.0 ps and hold +2.6 ps in both modes at
  SS, TT and FF, port register skew, clock slew and the electrical limits
  within bounds, routing with no marker, and design, bench, coverage,
  mutants, gate simulation, equivalence, crossings, DRC, LVS, power and
  grid. Its verdict was FAIL on levels alone, because that run's output
  folder sat beside partition runs from before an RTL change; the levels
  check run alone beside the `make signoff` partition runs (same GDS and
  RTL) reads OPEN. Two items stayed open, each listed in `signoff/pending`:
  - ir: 11.91% on VDD and 9.64% on VSS at the sketch, where the check draws
    the sketch's 168.6 mW at one node in the middle of each supply pin
    shape; a tool limit, for which `make ir-partition-feed` stands in and
    passes (VDD 7.32 mV or 1.045%, VSS 7.73 mV or 1.105%, limit 2.0%);
  - levels: the sketch's own run was OPEN, and is not PASS on its ECO build
    either.
- **Causes found and fixed in the top's ECO** (`runs/top_eco_1.rst`): the
  ECO's timing view had lost the parasitics of 54 clock nets that share a
  name with their buffer (the partition feeds among them), so it read lane
  3's launch clock 90 ps early and judged setup and hold on a wrong view.
  With the nets renamed before extraction its worst setup and hold equal
  sign-off's. The hold misses sat behind ICGx1 RVT clock gates that drive a
  long wire to their branch; 23 gates moved to LVT, one to SLVT for the late
  port register, and 501 threshold voltage swaps in all took setup from
  -43.7 ps to +12.0 ps and hold from -21.6 ps to +2.6 ps. A routing ECO gave
  the last slew driver a BUFx4f, and routed net12971 again with M6 kept
  clear for 0.3 um along lane 3's east edge, which removed the router's
  last marker (the `make signoff` run at ee7d087 still had it, moved 1.2 um
  by a smaller obstruction).
- **Flat timing (`make flat-timing`)** fails: the accept loop meets setup by
  +210.43 ps and the bank loop by +26.83 ps at SS; the worst core path is
  -6.56 ps at SS (the top's minimum tree into lane 0's collector, which the
  top's own sign-off times through the lane's view and passes), hold
  +12.01 ps at SS and -7.66 ps at FF (lane 0 into the hot-set table); core
  skew 200.2 ps at SS (limit 100 ps), lane to sketch 161.8 ps (limit 50 ps).
  The top run at 7e85905 reads the same figures.
- `make layout-check-skew_partitioner` passes every check (also in the top
  run at 7e85905, as does `make ir-partition-feed`). In the same
  `make signoff` run the project's own checks xcheck, scan shift (final
  netlists of all three levels), compare-traces, hot-index probe,
  ir-partition-feed and both self-tests pass; layout-check fails on the
  partitions' utilization.
- `make signoff` has not been run end to end from an empty build folder:
  the partitions' detailed routes alone take 1 h 28 min and 2 h 43 min
  here, so a full rebuild of all three levels does not fit in one working
  session on this machine.
- CI (`.ci/run`) passed at commit ffd1bbb in a fresh clone with an empty
  home folder in 24.5 minutes ("ci: 9 passed, 0 failed"); CI runs the flow
  through global placement, so the ECO scripts are not part of it.

The RTL is frozen at tag `rtl-freeze` (commit 2c0c2c2; `make
compare-traces` names the commit, since a checkout may lack the tag): a
later RTL change needs a reason from a report, a review or a failing test,
and must keep the sustained workload's port traces equal to the frozen
RTL's cycle for cycle (`make compare-traces`, PASS for uniform and Zipf,
24,381 cycles each, in the "make signoff" run of 2026-12-25 at commit ee7d087). Three such
changes were made. Simulation-only reset guards on three assertions (commit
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
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty | lane sign-off +6.6 ps; sketch +10.4 ps (+3.8 ps on its clock ECO build of commit 1577c24, `signoff --only clocks,slack`); top +12.0 ps; flat -6.56 ps (top into lane 0) | "make signoff" run of 2026-12-25 at commit ee7d087 (sign-off and `make flat-timing`) | met at every level; open in flat timing |
| Accept loop, flat | setup met in flat timing | +210.43 ps worst (into u_lane0) at SS | `make flat-timing`, "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Bank read-modify-write loop | one cycle | +26.83 ps from the macro read data at SS, flat (macro view typical only: estimate) | `make flat-timing`, "make signoff" run of 2026-12-25 at commit ee7d087 | met (estimate) |
| Hold at SS and FF, 8 ps | met | lane +7.7 ps, sketch +1.7 ps (-12.6 ps at FF on 8 endpoints on its clock ECO build of commit 1577c24) and top +2.6 ps beyond the 8 ps uncertainty, every corner and mode; flat -7.66 ps at FF (lane 0 into the hot-set table) | "make signoff" run of 2026-12-25 at commit ee7d087 | met at every level in that run; open on the sketch's ECO build and in flat timing |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup | worst fabric_clk setup +774.11 ps at SS, hold +12.53 ps at FF, flat | `make flat-timing`, "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Clock-domain crossings | every crossing listed with its scheme | 9 entries; the crossing check on the routed top passes 10 of 10 | "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Tuple and AHB-Lite port budgets | 470 ps, 1.1 ns | in the SDC; `signoff run --early` passes on every level | `constraints/`, CI | met in the constraints |
| Sustained workload | at least 3.6 tuples per cycle, uniform and Zipf-1.0 | 3.808 and 3.749 | `signoff` bench | met on RTL |
| Latency port to port | at most 14 cycles | 7 | `signoff` bench | met on RTL |
| Hot-set entries | 16 to 48 | 16 | `rtl/lib/skew_partitioner_pkg.sv` | met |
| Size | about 115,000 cells | 150,510 from synthesis (sketch 77,644, lanes 12,542 each, top 22,698) | synthesis reports (top at commit 6b60d71, unchanged since) | over the estimate, not padded or cut |
| SLVT share | at most 35% of cells | lane 8.6%, sketch 13.4%, top 6.6% | `make layout-check-LEVEL`, "make signoff" run of 2026-12-25 at commit ee7d087 | met on every level |
| Utilization | lane 56%, sketch 52% | routed lane 65.9% of 4,367 um2 (band 55% to 62%); routed sketch 59.1% of 32,473 um2 (band 51% to 58%) | `make layout-check-LEVEL`, 2026-12-24 | open on both |
| Channels between partitions | at most 12 um | 10.776 um to 10.800 um | `make layout-check-skew_partitioner`, "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Outline | about 2.5:1 | 390.10 x 183.60 um (71,622 um2), 2.12:1, from the top's floorplan with the 6.48 um south strip | `make grt-skew_partitioner` at commit 2d6acbb | open |
| Pin order | south edge, interleaved by lane, LSB first from the west | 832 of 832 in order | `make check-skew_partitioner` | met after placement |
| Routing layers | partitions M6, top M7, M8 and M9 power | partitions signal on M2 to M6; top signal on M2 to M7, mesh on M8 and M9; every net routed | `make layout-check-LEVEL`, "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Core skew across the hierarchy | 100 ps | 200.2 ps at SS, 129.6 ps at FF, flat | `make flat-timing`, "make signoff" run of 2026-12-25 at commit ee7d087 | open |
| Lane-to-sketch skew | 50 ps | worst pair 161.8 ps at SS, 112.9 ps at FF, flat | `make flat-timing`, "make signoff" run of 2026-12-25 at commit ee7d087 | open |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane within 1.0%; sketch 0.76% VDD, 0.93% VSS; top 11.91% VDD and 9.64% VSS at the sketch (the check's point load, listed as a tool limit; `make ir-partition-feed`: VDD 1.045%, VSS 1.105%, pass) | "make signoff" run of 2026-12-25 at commit ee7d087 | met on both partitions, open at the top |
| Scan | full scan, every flop but the reset synchronizers | a pattern shifts through every chain of the routed netlists | `make scan-shift` (final stage), "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Mutants | 85% and 70% | lane 27 of 30 and 16 of 20; sketch 30 of 30 and 19 of 20; the top's mutants check passes | "make signoff" run of 2026-12-25 at commit ee7d087 | met on every level |
| Four-state run | no control output unknown after reset | none unknown, macros starting at X | `make xcheck` | met on RTL |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, in CI | met |
| Gate simulation, equivalence, DRC, LVS, power | pass | all five pass on every level (LVS traces metal to the pins; the kit has no LVS deck) | "make signoff" run of 2026-12-25 at commit ee7d087 | met |
| Fairness ECO | second revision | not started | | open |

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
sends the top back to its tree. The sketch's clock ECO decides its clock buffer swaps in a view without
sign-off's 10% derate on the typical-only macro views and before its own
route, so it passed swaps that left hold 12.6 ps short at FF; its next build
needs that derate and a margin in the swap search, and a hold check after
the route. The top's last router marker sat on the
first M6 track beside lane 3's obstruction; the routing ECO clears that
edge only where a marker is, so the next top build should keep every
partition edge clear before its first detailed route.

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
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | clock tree, global and detailed route, GDS and netlist, and a partition's timing views |
| `make layout-check`, `make flat-timing` | the targets of the routed levels that sign-off does not measure, and flat timing across the hierarchy |
| `make compare-traces` | port traces of the sustained workloads against the frozen RTL |
| `make hot-index-probe` | forces a lane's offer index beyond the hot set, without a hit (must pass unreported) and with one (must be reported) |
| `make ir-partition-feed`, `make ir-partition-feed-selftest` | static drop of the top's grid from the M9 straps to the partitions' supply pins, each partition's power spread over its M6 to M7 vias, and its self-test |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks (hours from an empty build folder; `SIGNOFF_JOBS` sets the cores of each run, `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`) |
| `signoff run signoff/skew_partitioner.toml --only lock,design,bench` | the testbench on the RTL |
| `python3 model/partitioner_model.py --check` | the reference model's self test |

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
