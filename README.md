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

The design is **not signed off**. Every level was rebuilt by `make` from
committed files on a new machine, from an empty build folder, at commits
a56edbc to 8705325; records are `runs/rebuild_3_both_routes.rst` and
`runs/sketch_macro_clock_drivers.rst`. The top was rebuilt again from
commit 31c7142 on (`runs/top_rebuild_4.rst`), and the top's figures below
come from that build (commit 1ee83c1). The top's sources have changed since
(commits 6b60d71 to the one that carries this status, `runs/top_rebuild_5.rst`),
and no top built from them has got past global routing yet.

- **Lane partition: signed off.** Rebuilt by `make`, its whole sign-off run
  of 2026-12-24 reads SIGNOFF PASS, 27 checks, with the same figures as
  run "lane_partition_final_2" (setup +6.6 ps, hold +7.7 ps, cell area
  2,859.4 um2).
- **Sketch partition: routed; everything but two clock items met.** Its
  whole sign-off run with `--record` (2026-12-24, `runs/top_rebuild_4.rst`)
  reads SIGNOFF OPEN with 26 checks passed and only clocks open: clock slew
  133.7 ps at TT on 20 of 12,218 register clock pins (limit 60 ps) and port
  register skew 64.7 ps against 58.8 ps on 3 of 597 port registers. Setup
  +10.4 ps, hold +1.7 ps, IR 0.76% VDD and 0.93% VSS, DRC, LVS, gate
  simulation (24 of 24) and mutants pass; its figures are now those in
  `runs/signoff.csv` (cell area 13,425 um2). `make
  layout-check-sketch_partition`: utilization 59.1%, over its 58% band.
- **Top: rebuilt on the routed partitions' views; timing, clocks, slew
  and IR open.** The first routed top (2026-12-24 morning) read setup
  -13.9 ps at SS, hold -6.2 ps at FF on 53 lane input ports, 85 slew pins,
  two shift-mode reset misses and a VSS drop of 19.6%. Causes and trials
  are in `runs/top_rebuild_4.rst`: the shift constraints timed the reset
  inputs against the functional crossing bound (fixed in
  `constraints/skew_partitioner/shift.sdc`), the tree was balanced to the
  globally routed partitions' clock latencies, 7 to 15 ps longer than the
  routed ones (the top now reads the routed views), the worst slew pins
  hang on the lanes' constant outputs, which the resizer does not repair,
  and three VSS rails next to the partitions lie in their power-grid halo
  without vias. Moving the rows clear of the halo cured the rails but twice
  left the top's global route unconverged after an hour, so the top was
  rebuilt with the old rows. That rebuild: global route 0 overflow, detailed
  route 1 violation left (a short on M6 at lane 0's east edge, 2 h 06 min),
  no ECO swap kept. `signoff --only slack,clocks,electrical,ir,drc`: setup
  -24.7 ps at SS on 16 endpoints (the refresh flags that capture 100 ps late
  on purpose), hold -14.3 ps at FF on 5 endpoints inside the hot-set table,
  the lane-input hold misses and the shift misses gone; 185 slew pins
  (680 ps on the constant nets); clocks now fail on port register skew
  (92.2 ps against 58.8 ps, input stage 2) and clock slew on 7 pins; IR
  reads 20.1% on VSS and 11.9% on VDD (at the sketch: the check draws the
  sketch's 168.6 mW at one node in the middle of each of its 16 supply pin
  shapes, a tool limit listed in `signoff/pending`; `make ir-partition-feed`,
  which spreads the partitions' power over their M6 to M7 vias, reads 7.28 mV
  or 1.04% on VDD); DRC passes on the merged GDS (the
  router's last short lies against lane 0's obstruction only). `make
  layout-check-skew_partitioner`: everything passes but `rail_vias`.
- **Top sources since that build** (`runs/top_rebuild_5.rst`): the lanes'
  constant index bits are taken as 0 in the top (synthesis 22,698 cells, was
  23,348), the partitions' grid halo is 0.27 um above and below (a probe of
  the floorplan passes `rail_vias`), repair works with 20% slew and
  capacitance margins, the port stages' gated branches are lined up, leaves
  with dummy loads are split, the late search registers' data inputs get
  35 ps of hold after the tree's repair, and cells at lane height move to the
  channel of their pins. Seven trees were built; global routing of each ran
  into extra iterations. Probe routes traced the overflow to nets crossing a
  lane (fixed by the cell moves) and then to three columns over the sketch
  above the channels west of lanes 1 to 3 (465 gcells, one track short, on
  the lanes' broadcast nets). A sixth build without the slew margins met the
  same columns, and the same probe on the earlier build, which converged,
  reads two of them too. The router's own congestion reports of the sixth
  build hold only the north strip's east end (about 90 gcells one
  horizontal track short); a seventh build with M2 derated by 18% instead of
  25% halved that but did not clear it, and was stopped to close the
  session.
- **Flat timing (`make flat-timing`) on the rebuilt top** fails: the accept
  loop meets setup by +210.0 ps and the bank loop by +26.8 ps at SS, but the
  worst core path is -48.67 ps (top to lane 3), hold -14.29 ps at FF inside
  the hot-set table and -7.07 ps into lane 1's inputs (was -13.41 ps), core
  skew 247.6 ps at SS (limit 100 ps), lane to sketch 154.6 ps (limit 50 ps).
- `make signoff` has not yet been run end to end in one session: the
  routes alone take over five hours here.
- CI (`.ci/run`) passed at commit ca8e7f6 in a fresh clone with an empty
  home folder in 28 minutes ("ci: 9 passed, 0 failed"), with the hot-index
  probe among the function checks.

The RTL is frozen at tag `rtl-freeze` (commit 2c0c2c2; `make
compare-traces` names the commit, since a checkout may lack the tag): a
later RTL change needs a reason from a report, a review or a failing test,
and must keep the sustained workload's port traces equal to the frozen
RTL's cycle for cycle (`make compare-traces`, PASS for uniform and Zipf,
24,381 cycles each, this session). One such change was made:
simulation-only reset guards on three assertions (commit df06d8f), for the
failing gate simulations; the synthesized netlists did not change. A second
change (commit 6b60d71), for the sign-off slew of 680 ps on the nets of the
lanes' constant index bits (`runs/top_rebuild_4.rst`), makes the top take
bits 5 and 4 of each lane's offer index and hot index as 0, since a lane's
indices name one of its 16 hot-set entries. An assertion reports a lane that
drives them (`make hot-index-probe` sees it fail on a forced index), and the
sign-off bench and `make compare-traces` pass with it (uniform and Zipf,
24,381 cycles each). Figures
below come from the runs recorded in `runs/`; each row names its source.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty | lane sign-off +6.6 ps; sketch +10.4 ps; top -24.7 ps on 16 endpoints; flat -48.67 ps | "lane_partition_final_2", sign-off runs and `make flat-timing` of 2026-12-24 | met on both partitions, open at the top |
| Accept loop, flat | setup met in flat timing | +210.0 ps worst (into u_lane2) at SS | `make flat-timing`, 2026-12-24 | met |
| Bank read-modify-write loop | one cycle | +26.8 ps from the macro read data at SS, flat (macro view typical only: estimate) | `make flat-timing`, 2026-12-24 | met (estimate) |
| Hold at SS and FF, 8 ps | met | lane +7.7 ps and sketch +1.7 ps beyond the 8 ps uncertainty, every corner and mode; top -14.3 ps at FF on 5 endpoints | "lane_partition_final_2", sketch whole run with record and top run of 2026-12-24 | met on both partitions, open at the top |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup | no failing path after the top's tree | "Top level clock tree and first global route" | open until routed |
| Clock-domain crossings | every crossing listed with its scheme | 9 entries; the crossing check passed on the top's synthesized and placed databases | `signoff/skew_partitioner.toml` | open until run on the final database |
| Tuple and AHB-Lite port budgets | 470 ps, 1.1 ns | in the SDC; `signoff run --early` passes on every level | `constraints/`, CI | met in the constraints |
| Sustained workload | at least 3.6 tuples per cycle, uniform and Zipf-1.0 | 3.808 and 3.749 | `signoff` bench | met on RTL |
| Latency port to port | at most 14 cycles | 7 | `signoff` bench | met on RTL |
| Hot-set entries | 16 to 48 | 16 | `rtl/lib/skew_partitioner_pkg.sv` | met |
| Size | about 115,000 cells | 150,510 from synthesis (sketch 77,644, lanes 12,542 each, top 22,698) | synthesis reports (top at commit 6b60d71) | over the estimate, not padded or cut |
| SLVT share | at most 35% of cells | lane 8.6%, sketch 13.4%, top 8.2% | `make layout-check-LEVEL`, 2026-12-24 | met on every level |
| Utilization | lane 56%, sketch 52% | routed lane 65.9% of 4,367 um2 (band 55% to 62%); routed sketch 59.1% of 32,473 um2 (band 51% to 58%) | `make layout-check-LEVEL`, 2026-12-24 | open on both |
| Channels between partitions | at most 12 um | 10.8 um | `make layout-check` on the placed top | met |
| Outline | about 2.5:1 | 390.10 x 183.60 um (71,622 um2), 2.12:1, from the top's floorplan with the 6.48 um south strip | `make grt-skew_partitioner` at commit 2d6acbb | open |
| Pin order | south edge, interleaved by lane, LSB first from the west | 832 of 832 in order | `make check-skew_partitioner` | met after placement |
| Routing layers | partitions M6, top M7, M8 and M9 power | partitions signal on M2 to M6; top signal on M2 to M7, mesh on M8 and M9; every net routed | `make layout-check-LEVEL`, 2026-12-24 | met |
| Core skew across the hierarchy | 100 ps | 247.6 ps at SS, 162.8 ps at FF, flat (rebuilt top) | `make flat-timing`, 2026-12-24 | open |
| Lane-to-sketch skew | 50 ps | worst pair 154.6 ps at SS, 101.4 ps at FF, flat (rebuilt top) | `make flat-timing`, 2026-12-24 | open |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane within 1.0%; sketch 0.76% VDD, 0.93% VSS; rebuilt top VSS 20.1% (rails in the partitions' grid halo), VDD 11.9% at the sketch (the check's point load; `make ir-partition-feed`: 1.04%) | sign-off runs of 2026-12-24, `make ir-partition-feed` on the same top | met on both partitions, open at the top |
| Scan | full scan, every flop but the reset synchronizers | a pattern shifts through every chain of the placed netlists | `make scan-shift` | met after placement |
| Mutants | 85% and 70% | lane 27 of 30 and 16 of 20; sketch 30 of 30 and 19 of 20 | "lane_partition_final_2", "sketch_partition_final_2" | met on both partitions |
| Four-state run | no control output unknown after reset | none unknown, macros starting at X | `make xcheck` | met on RTL |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, in CI | met |
| Gate simulation, equivalence, DRC, LVS, power | pass | both partitions pass all five in their whole runs (LVS traces metal to the pins; the kit has no LVS deck) | "lane_partition_final_2", "sketch_partition_final_2" | met on both partitions; top not run |
| Fairness ECO | second revision | not started | | open |

Detailed routing takes 1 h 28 min for the lane on four threads and 2 h 43
min for the sketch on eight (33 GB), with each partition's own global route
layer capacities; the top's route (about 15 GB) cannot run beside the
sketch's on a 47 GB machine. Timing ECOs on routed databases are threshold
voltage swaps (`flow/backend/eco_timing.tcl`, `eco_apply.tcl`), since the
resizer's repair stops in the router on a database read from disk; they took
the sketch from -44.6 to +7.6 ps (OpenRCX) but cannot mend slew or hold. At
the top, the global route opens M8 at no capacity so that M7 stays open over
the partitions, each strip has its own clock root, leaves over 40 um are
split after the tree, and the hot-set table's refresh flags and search
candidate registers capture 100 ps late on purpose (`TOP_REGISTER_SKEW`);
trials are in `runs/partition_signoff_2.rst` and
`runs/rebuild_and_top_tree.rst`.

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

## Building and testing

The installed `signoff` command is required: it is the project's sign-off and
judges what the flow builds. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator and Icarus Verilog come with the machine image.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`, 28 minutes on 15 cores from an empty build folder in a fresh clone at commit ca8e7f6, beside the top's global route): bench checks, both partitions through placement with the sketch's floorplan check, and `signoff run --early` on every level |
| `make place` | every level through global and detailed placement, databases in `build/LEVEL/` |
| `make check-LEVEL` | floorplan and scan targets on the placed level |
| `make xcheck`, `make scan-shift` | four-state reset run on the RTL, scan shift through every chain of the placed netlists |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | clock tree, global and detailed route, GDS and netlist, and a partition's timing views |
| `make layout-check`, `make flat-timing` | the targets of the routed levels that sign-off does not measure, and flat timing across the hierarchy |
| `make compare-traces` | port traces of the sustained workloads against the frozen RTL |
| `make hot-index-probe` | forces a lane's offer index beyond the hot set and expects the top's assertion to report it |
| `make ir-partition-feed`, `make ir-partition-feed-selftest` | static drop of the top's grid from the M9 straps to the partitions' supply pins, each partition's power spread over its M6 to M7 vias, and its self-test |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks (hours) |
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
