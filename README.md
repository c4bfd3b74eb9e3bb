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

![Top level after placement](runs/skew_partitioner_placed.png)

## Status

The design is **not signed off**. Both partitions are detail-routed without
violations. The lane went on to GDS and its first whole `signoff` run (commit
e631098, run "Partition routing and the lane's first whole sign-off"):
22 checks pass, among them DRC, LVS, routing, parasitics, hold at every
corner in both modes, power, IR drop, equivalence, bench, coverage and
mutants; four fail and stand in `signoff/pending`: setup -1.78 ps on one
accept gate enable, clock slew 61.9 ps against 60 ps at TT behind one accept
gate, four constant index bits not yet allowed (since allowed with their
reason; `signoff run --only structure` then passed), and the synthesized
lane's gate simulation in the top's bench. The sketch's timing ECO did not finish
a round in 80 minutes and was stopped; its routed database, finished to GDS
outside `make` without the ECO, passed DRC, LVS, routing, equivalence, bench
and coverage in a whole `signoff` run, and failed slew (176 pins), setup
-49.8 ps, hold -13.3 ps, clock slew and port skew, IR drop 1.45%, mutants
80% and gate simulation (run "Partition routing and the lane's first whole
sign-off"). The top's global route ends with 10 gcells of overflow
(GRT-0116); the top is neither routed nor signed off. CI (`.ci/run`) passed
at commit 809c4ef in a fresh clone with an empty home folder in 35 minutes
("ci: 8 passed, 0 failed"). The RTL is frozen at tag `rtl-freeze`
(commit 2c0c2c2): a later RTL change needs a reason from a report, a review
or a failing test, and must keep the sustained workload's port traces equal
to the frozen RTL's cycle for cycle (`make compare-traces`). Figures below
come from the runs recorded in `runs/`; each row names its source.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty | lane sign-off -1.78 ps on one accept gate enable; sketch sign-off -49.8 ps on a GDS made without the ECO; top not routed | "Partition routing and the lane's first whole sign-off" | open |
| Accept loop, flat | setup met in flat timing | inside the lane as above; flat timing script ready (`make flat-timing`), not yet run on routed levels | `scripts/flat_timing.py` | open |
| Bank read-modify-write loop | one cycle | sketch met setup after its tree (macro view typical only: estimate) | "Sketch partition clock tree, second run" | open until routed |
| Hold at SS and FF, 8 ps | met | lane sign-off +8.1 ps beyond the 8 ps uncertainty, every corner and mode; sketch -13.3 ps at FF on macro address inputs (same sketch run) | "Partition routing and the lane's first whole sign-off" | met on the lane |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup | no failing path after the top's tree | "Top level clock tree and first global route" | open until routed |
| Clock-domain crossings | every crossing listed with its scheme | 9 entries; the crossing check passed on the top's synthesized and placed databases | `signoff/skew_partitioner.toml` | open until run on the final database |
| Tuple and AHB-Lite port budgets | 470 ps, 1.1 ns | in the SDC; `signoff run --early` passes on every level | `constraints/`, CI | met in the constraints |
| Sustained workload | at least 3.6 tuples per cycle, uniform and Zipf-1.0 | 3.808 and 3.749 | `signoff` bench | met on RTL |
| Latency port to port | at most 14 cycles | 7 | `signoff` bench | met on RTL |
| Hot-set entries | 16 to 48 | 16 | `rtl/lib/skew_partitioner_pkg.sv` | met |
| Size | about 115,000 cells | 151,160 from synthesis (sketch 77,644, lanes 12,542 each, top 23,348) | synthesis reports | over the estimate, not padded or cut |
| SLVT share | at most 35% of cells | routed lane 8.6% (1,446 of 16,819 logic cells); placed sketch 16.3% | `make layout-check-lane_partition` at commit 7ffff22 | met on the lane |
| Utilization | lane 56%, sketch 52% | placed 56.3% and 51.9%; routed lane 65.5% of its 4,367 um2 core, outside the 55% to 62% band | `make layout-check-lane_partition` at commit 7ffff22 | met at placement, open after routing |
| Channels between partitions | at most 12 um | 10.8 um | `make layout-check` on the placed top | met |
| Outline | about 2.5:1 | 390.10 x 172.80 um (67,409 um2), 2.26:1 at the last top placement here; the committed taller north strip gave 390.10 x 181.44 um (70,780 um2), 2.15:1, in a run on a copy of the build | "Top level placement" | open |
| Pin order | south edge, interleaved by lane, LSB first from the west | 832 of 832 in order | `make check-skew_partitioner` | met after placement |
| Routing layers | partitions M6, top M7, M8 and M9 power | routed lane: signal wires on M2 to M6, supplies on M1 to M6, every net routed; sketch detail-routed on M2 to M6; top not routed | `make layout-check-lane_partition` | met on the lane |
| Core skew across the hierarchy | 100 ps | top estimate: partitions' registers within 24 ps of the top's; the sketch's own registers and macro pins spread over 160 ps at global route, its macro pins 54 ps behind its register mean | "Top level clock tree and first global route", "Sketch partition clock tree, second run" | open |
| Lane-to-sketch skew | 50 ps | within 24 ps by the same estimate | same | open until measured flat |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | lane passed its 1.0%; sketch 1.45% VDD and 1.35% VSS at the counter macros (sign-off with ideal supplies on its M6 pins); top not run | "Partition routing and the lane's first whole sign-off" | open |
| Scan | full scan, every flop but the reset synchronizers | a pattern shifts through every chain of the placed netlists | `make scan-shift` | met after placement |
| Mutants | 85% and 70% | lane passed; sketch 24 of 30 (80%) in its whole run | "Partition routing and the lane's first whole sign-off" | open on the sketch |
| Four-state run | no control output unknown after reset | none unknown, macros starting at X | `make xcheck` | met on RTL |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage`, in CI | met |
| Gate simulation, equivalence, DRC, LVS, power | pass | both partitions pass equivalence, DRC, LVS (metal traced to the pins; the kit has no LVS deck) and power; gate simulation fails on both at the first clock edge, on assertions whose guards start at random values before reset | "Partition routing and the lane's first whole sign-off" | open; top not run |
| Fairness ECO | second revision | not started | | open |

Detailed routing is no longer the bottleneck: with each partition's own
global route layer capacities, which move nets off M2, the lane routed
clean in 1 h 17 min on four threads and the sketch in 2 h 30 min on eight.
Timing ECOs on routed databases are threshold voltage swaps
(`flow/backend/eco_timing.tcl`, `eco_apply.tcl`), since the resizer's repair
stops in the router on a database read from disk; they cannot mend the
sketch's slew and hold misses. The top's global route shut M7 over the
partitions (the router closes the top layer over a block obstructed on the
layer below); the committed fix opens M8 at no capacity for the global
route only, and with channel blockages, per-lane broadcast buffers and a
taller north strip `make grt-skew_partitioner` reached 10 gcells of
overflow (run "Top level global route with M7 open over the partitions").

Known weaknesses: six mutants survive the bench; four of them change only
when a nearly full request queue refuses a lane, which the interface
specification does not give cycle by cycle. The lane's accept gates are
clocked by the project's own hook after the tree, with delay buffers ahead
of each gate, and the partition feeds at the top step in delay buffers of
about 20 ps, so a feed can overshoot its target by that much.

## Building and testing

The installed `signoff` command is required: it is the project's sign-off and
judges what the flow builds. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator and Icarus Verilog come with the machine image.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`, 35 minutes on 15 cores from an empty build folder in a fresh clone at commit 809c4ef, beside a global route): bench checks, the sketch partition through placement with its floorplan check, and `signoff run --early` on every level |
| `make place` | every level through global and detailed placement, databases in `build/LEVEL/` |
| `make check-LEVEL` | floorplan and scan targets on the placed level |
| `make xcheck`, `make scan-shift` | four-state reset run on the RTL, scan shift through every chain of the placed netlists |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | clock tree, global and detailed route, GDS and netlist, and a partition's timing views |
| `make layout-check`, `make flat-timing` | the targets of the routed levels that sign-off does not measure, and flat timing across the hierarchy |
| `make compare-traces` | port traces of the sustained workloads against the frozen RTL |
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
