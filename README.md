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

![Top level after detailed routing, layout of commit 7b252db](runs/skew_partitioner_routed.png)

## Status

The design is **not signed off**. The lane partition is signed off. The
sketch partition is laid out on the current RTL and flow, and its sign-off
run passes every check of the design; it reads FAIL on the project's own
pending rows and record, as the table below states. The top is not laid out
on the current RTL: its clock tree and global route are built on the
partitions' final views, and its last finished layout and sign-off are of
commit 7b252db, whose hot-set table, core reset and `fabric_rst_n` budget
are those before the repairs of `runs/hot_set_reset_repair.rst`. Figures
of the top and of flat timing below are of that layout unless a row names
another run.

| Level | RTL and constraints | Layout | Sign-off |
|---|---|---|---|
| Lane partition (four instances) | unchanged since commit 48f0771 | make build from an empty build folder at commit 3ea229d (built again at commit 27853d2: the same 14 ECO swaps); detailed route 0 violations | SIGNOFF PASS, 27 checks (signoff 1.6d, 2026-12-27, build of commit 3ea229d): setup +6.55 ps, hold +7.68 ps, power 5.40 mW |
| Sketch partition | commit a0b574f | make build from an empty build folder at commit c2c5d95: global route without overflow, detailed route 0 violations in 1 h 08 min, timing ECO (30 swaps), hold ECO (10 swaps), GDS and views (`runs/sketch_global_route_4.rst`, `runs/sketch_route_4.rst`) | SIGNOFF FAIL (2026-12-28), 24 checks pass: setup +19.3 ps, hold +2.9 ps, power 168.2 mW, gate simulation 24 of 24, LVS, equivalence, mutants. Routing, DRC and IR pass every item and fail only because their pending rows, written for the earlier build, covered nothing (now removed); record fails on cell area and wire length against the figures recorded from commit 7b252db. The full run has not been repeated since. |
| Top | RTL of commit 7d43ffa, constraints of commit 2947176 | make build at commit c2c5d95 on the partitions' final views: placement +10.97 ps with ideal clocks; clock tree +0.16 ps setup and +10.0 ps hold after repair; global route without overflow, setup -0.81 ps and hold +10.01 ps in the flow's constraints; its detailed route had reached its second optimization iteration (4,643 violations after the first) when the session ended, and is not finished | last run of commit 7b252db: SIGNOFF FAIL (routing, DRC), 25 checks pass; ir a `tool:` row |
| Fairness ECO revision of the sketch | `eco/fairness.patch` on the frozen RTL | netlist edit only (195 cells added, none moved, on the routed sketch of commit 4a18f0d); its routed stage has not run on the current sketch | not run |

The current RTL and constraints pass the project's tests of the four
repairs: `table_refresh` and `least_replace` in the testbench's hot-set run, `make reset-splitter-probe`,
and sign-off's port budget check against the locked limits (`signoff run
--early` in CI). No routed top times them yet: the core reset's register
paths into each partition and the 1.1 ns `fabric_rst_n` budget in both
modes are measured at the top's placement with ideal clocks only
(`runs/hot_set_reset_repair.rst`).

CI (`.ci/run`, the test command `make ci`) passed on the landing of commit
6fddf98 (1,711 s). It runs the flow through placement, so the layout stages
after it and the ECO scripts are not part of it.

The RTL is frozen at commit fe0b34c (tag `rtl-freeze-2`; `make
compare-traces` names the commit, since a checkout may lack the tag). A
later RTL change needs a reason from a report, a review or a failing test,
and must keep the sustained workload's port traces equal to the frozen
RTL's cycle for cycle. Two changes follow the freeze, and `make
compare-traces` passes on each (uniform and Zipf keys, 24,381 cycles each):
each lane's accept in the sketch passes through a kept buffer, the fairness
ECO's point of change (commit a0b574f), and the register bank's
`clear_start` leaves out the core reset term, which its two users already
take (commit 7d43ffa). Simulation-only guards keep three assertions quiet
before reset, and the top takes bits 5 and 4 of each lane's offer and hot
indices as 0, since a lane's indices name one of its 16 hot-set entries;
`make hot-index-probe` checks the assertion that watches them.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty | lane +6.55 ps; sketch +19.3 ps; top +2.9 ps; flat -5.71 ps (the top into lane 0) | sign-off (lane: 2026-12-27 at commit 3ea229d; sketch: 2026-12-28 at commit c2c5d95; top: 2026-12-26 at commit 7b252db), flat timing of commit 7b252db | met at every level of its build; open in flat timing |
| Accept loop, flat | setup met | +210.75 ps worst (into u_lane0) at SS | flat timing of commit 7b252db | met |
| Bank read-modify-write loop | one cycle | +6.65 ps from the macro read data at SS, flat (the macro has a typical view only: estimate) | flat timing of commit 7b252db | met (estimate) |
| Hold at SS and FF, 8 ps | met | lane +7.68 ps, sketch +2.9 ps and top +2.9 ps beyond the 8 ps uncertainty in every corner and mode; flat -7.42 ps at FF (lane 0 into the hot-set table) | as above | met at every level; open in flat timing |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup | setup +773.79 ps at SS, hold +12.53 ps at FF, flat | flat timing of commit 7b252db | met |
| Clock-domain crossings | every crossing listed with its scheme | 9 entries; the crossing check on the routed top passes 10 of 10 | sign-off of the top, commit 7b252db | met |
| Tuple and AHB-Lite port budgets | 470 ps, 1.1 ns | in the SDC of every level (`fabric_rst_n` 1,100 ps); `signoff run --early` passes on every level; at the top's placement of commit 7d43ffa the fabric reset's path into the core's synchronizer has 1,278.7 ps to spare | CI; `runs/hot_set_reset_repair.rst` | met in the constraints; not yet timed on a routed top |
| Sustained workload | at least 3.6 tuples per cycle, uniform and Zipf-1.0 | 3.808 and 3.749 | `signoff run --only lock,design,bench` at commit 7d43ffa | met on RTL |
| Latency port to port | at most 14 cycles | 7 | as above | met on RTL |
| Hot-set entries | 16 to 48 | 16 | `rtl/lib/skew_partitioner_pkg.sv` | met |
| Size | about 115,000 cells | 154,812 from synthesis (sketch 77,669, lanes 12,542 each, top 26,975) | synthesis reports (top at commit 7d43ffa, sketch at commit a0b574f) | over the estimate, not padded or cut |
| SLVT share | at most 35% of cells | lane 8.6%, sketch 14.4%, top 6.5% | `scripts/check_layout.tcl` (sketch: commit c2c5d95; top: commit 7b252db) | met |
| Utilization | lane 56%, sketch 52% | routed lane 65.9% of 4,367 um2 (band 55% to 62%); routed sketch 57.4% of 32,473 um2 (band 51% to 58%) | `scripts/check_layout.tcl` (lane 2026-12-24, sketch of commit c2c5d95) | met on the sketch; open on the lane |
| Channels between partitions | at most 12 um | 10.776 um to 10.800 um | `scripts/check_layout.tcl` on the top of commit 7b252db | met |
| Outline | about 2.5:1 | 390.10 x 183.60 um (71,622 um2), 2.12:1, with the 6.48 um south strip | the top's floorplan (commit 2d6acbb) | open |
| Pin order | south edge, interleaved by lane, LSB first from the west | 832 of 832 in order | `make check-skew_partitioner` | met after placement |
| Routing layers | partitions M6, top M7, M8 and M9 power | partitions signal on M2 to M6; top signal on M2 to M7, mesh on M8 and M9; every net routed | `scripts/check_layout.tcl` (sketch: commit c2c5d95; lane and top: commit 7b252db) | met |
| Detailed routing | no marker | lane none; sketch none; top 2 (net12971 beside lane 3) | sign-off routing check (lane 2026-12-27; sketch 2026-12-28 at commit c2c5d95; top of commit 7b252db) | met on the partitions; open on the top |
| Core skew across the hierarchy | 100 ps | 198.7 ps at SS, 129.6 ps at FF, flat | flat timing of commit 7b252db | open |
| Lane-to-sketch skew | 50 ps | worst pair 144.6 ps at SS, 102.0 ps at FF, flat | flat timing of commit 7b252db | open |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane within 1.0%; sketch 0.77% VDD, 0.92% VSS; top 11.913% VDD and 9.643% VSS at the sketch (the check's point load; a `tool:` row; `make ir-partition-feed` stands in: VDD 1.046%, VSS 1.105%, pass) | sign-off (lane 2026-12-27; sketch 2026-12-28 at commit c2c5d95; top of commit 7b252db) | met on the partitions; open at the top |
| Scan | full scan, every flop but the reset synchronizers | a pattern shifts through every chain of the routed netlists | `scripts/scan_shift.py --stage final` on the builds of commit 7b252db | met on that build; not run on the sketch of commit c2c5d95 |
| Mutants | 85% and 70% | lane 27 of 30 and 16 of 20; sketch 30 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | sign-off (lane 2026-12-27; sketch 2026-12-28); top: `signoff --only design,bench,mutants` on the RTL of commit 7d43ffa | met on every level |
| Four-state run | no control output unknown after reset | none unknown, macros starting at X | `make xcheck` | met on RTL |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, in CI | met |
| Gate simulation, equivalence, DRC, LVS, power | pass | gate simulation, equivalence, LVS and power pass on every level (LVS traces metal to the pins; the kit has no LVS deck); DRC passes on both partitions and fails at the top (markers inside the sketch of commit 7b252db) | sign-off (lane 2026-12-27; sketch 2026-12-28 at commit c2c5d95; top of commit 7b252db) | open at the top (DRC) |
| Fairness ECO | second revision | RTL patch, model and bench run: the `fairness` run fails on the frozen RTL (22 of 3,102 cycles differ) and passes on the patched copy (3.827 and 3.774 tuples per cycle); the netlist edit adds 195 cells and moves none, and its accept cone proves equal to the patched RTL; no routed database, GDS or sign-off | `make eco-bench`, `make eco-bench-base`, `runs/fairness_eco_rtl.rst`, `runs/fairness_eco_netlist.rst` | open |

The flow, per level: each partition's global route has its own layer
capacities, and gated clock branches route at default spacing while the
register and port trees keep the tree builder's double spacing
(`flow/backend/gated_branch_rules.tcl`; on the sketch this took its
detailed route from 2 h 38 min to 1 h 08 min). The sketch repairs at global route
in two rounds with incremental routes and stops on any overflow left
(`flow/sketch_partition/global_route_repair.tcl`). Timing ECOs on routed
databases are threshold voltage swaps (`flow/backend/eco_timing.tcl` and
`eco_apply.tcl` for the partitions; the top's own
`flow/skew_partitioner/eco_timing.tcl` also swaps clock gates and repairs
hold by slower cells, and `flow/skew_partitioner/eco_route.tcl` routes
drivers that a swap cannot bring under the slew limit). The sketch has a
clock ECO after its timing ECO (`flow/sketch_partition/eco_route.tcl`, a
buffer for each cluster of register clock pins over the 60 ps slew limit)
and a hold ECO of threshold voltage swaps after that
(`flow/sketch_partition/hold_eco.tcl`). At the top,
the global route opens M8 at no capacity so that M7 stays open over the
partitions, each strip has its own clock root, leaves over 40 um are split
after the tree, the edge staging registers are kept in the south strip, and
the hot-set table's refresh flags and search candidate registers capture
100 ps late on purpose (`TOP_REGISTER_SKEW`).

Known weaknesses:

- `make signoff` has not been run end to end from an empty build folder.
  On this machine the lane's detailed route takes about 2 h on four
  threads and the sketch's 1 h 08 min on eight, and the three levels'
  stages and sign-off runs have not yet fitted in one working session.
- The sketch's clock ECO routes its edits in a scratch session with every
  other net held (`flow/sketch_partition/eco_route.tcl`), and that route
  has not given a clean result on any build: on commit 7b252db it left 418
  markers against the held wiring, on commit 4a18f0d it did not converge,
  and at a 50 ps slew target on commit 27853d2 its 103 nets stayed at 77
  violations at 44 GB (`runs/sketch_route_4.rst`).
  The ECO now places buffers only over the 60 ps limit, so the sketch's
  worst register clock slew is 59.3 ps at TT by the ECO's own extraction,
  0.7 ps inside the limit. The fairness ECO's routed stage
  (`eco/fairness_route.tcl`: incremental global route, then the detailed
  router over the whole block) has not run. The clock ECO script holds its
  own copy of the wire take-back that `flow/backend/scratch_route.tcl`
  shares with the fairness ECO.
- The core skew target of 100 ps is out of reach at the top as long as the
  hot-set table's refresh flags and search candidate registers capture 100
  ps late (`TOP_REGISTER_SKEW`) and its key registers 50 ps late
  (`CLOCK_GATE_SKEW`).
- The shared timing ECO script of the partitions
  (`flow/backend/eco_timing.tcl`) takes clock buffers of the launching path
  as setup candidates and passes over cells whose names hold a bus index;
  the top's own script does neither.
- The lane's accept gates are clocked by the project's own hook after the
  tree, with delay buffers ahead of each gate, and the partition feeds at
  the top step in delay buffers of about 20 ps, so a feed can overshoot its
  target by that much.
- The south strip of the top is no placement fence: the top's hook moves
  edge staging registers that the global placer leaves north of the sketch
  back to it before legalization.
- Mutants: in the sketch's control draw, mutant 106 survives (a write to one
  return slot of row 2, bank 0, lane 3 that overwrites bit 5 of the other
  slot's count; it reaches the ports only when both slots are full and row 2
  holds the key's lowest counter, and no test makes that case). Three of the
  lane's 30 mutants and four of its 20 control mutants survive. The top's
  survivors 10 and 31 of its full draw and 92 of its control draw are
  equivalent at the ports (commit 7d43ffa).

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
