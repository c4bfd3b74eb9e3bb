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

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement exist for every level; clock tree, routing, GDS,
the full `signoff` run and the ECO have not been done yet. Figures below come
from the sources of commit e2be90d (runs recorded in `runs/`) unless a row says otherwise.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty | worst slack after placement: lane +15.4 ps, sketch +19.5 ps, top +23.7 ps (placement parasitics, ideal clocks) | `runs/runs.csv` | open: no clock tree, routing or extraction yet |
| Accept loop, flat | setup met in flat timing | sketch request to accept +33.4 ps against its 565 ps share; flat timing not run | "Top level placement" | open |
| Bank read-modify-write loop | one cycle | +136.2 ps inside the sketch after placement (macro view typical only: estimate) | "Top level placement" | open until routed |
| Hold at SS and FF, 8 ps | met | lane after its trial clock tree: +9.9 ps with 3,842 hold buffers; sketch not yet | "Lane partition clock tree" records | open |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup | constrained; no failing path after top placement | "Top level placement" | open until routed |
| Tuple and AHB-Lite port budgets | 470 ps, 1.1 ns | in the SDC; `signoff run --early` passes on every level (sdc, constrained, exceptions, taps) | `constraints/`, CI | met in the constraints; slack open until routed |
| Sustained workload | at least 3.6 tuples per cycle, uniform and Zipf-1.0 | 3.808 and 3.749 | `signoff` bench, "Testbench and mutation checks" | met on RTL |
| Latency port to port | at most 14 cycles | 7 | `signoff` bench | met on RTL |
| Hot-set entries | 16 to 48 | 16 | `rtl/lib/skew_partitioner_pkg.sv` | met |
| Size | about 115,000 cells | 150,422 from synthesis (sketch 77,644, lanes 12,360 each, top 23,338) | `doc/specification.rst`, Levels | over the estimate, not padded or cut |
| SLVT share | at most 35% of cells | 17.4% of synthesized cells (lane 11.8%, sketch 21.8%, top 14.6%) | synthesis reports | met at synthesis, to be checked after routing |
| Utilization | lane 56%, sketch 52% | 56.3%, 52% | "Top level placement" | met |
| Channels between partitions | at most 12 um | 10.8 um | `make check-skew_partitioner` | met |
| Outline | about 2.5:1 | 390.10 x 172.80 um, 2.26:1 | "Top level placement" | open |
| Pin order | south edge, interleaved by lane, LSB first from the west | 832 of 832 in order | `make check-skew_partitioner` | met after placement |
| Routing layers | partitions M6, top M7, M8 and M9 power | set in the flow; not routed | `flow/` | open |
| Core skew across the hierarchy | 100 ps | lane trial tree: 77 ps across its registers, clock gates 95 ps ahead of them; flat skew not measured | "Lane partition clock tree" records | open |
| Static IR drop | 3% per rail (2.0% top, 1.0% each partition) | not run | | open |
| Scan | full scan, every flop but the reset synchronizers | every other flop on chains after placement (lane 2, sketch 8, top 3 chains); a pattern shifts through every chain of the placed netlists | `make check-LEVEL`, `make scan-shift`, "Own checks" | met after placement; capture and shift timing not yet checked |
| Mutants | 85% and 70% | 27 of 30 (90%), 17 of 20 (85%) | "Testbench and mutation checks" | met |
| Four-state run | no control output unknown after reset | none unknown, macros starting at X | `make xcheck`, "Own checks" | met on RTL |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff --only coverage` | met |
| Gate simulation, equivalence, crossings, DRC, LVS, power | pass | not run | | open |
| Fairness ECO | second revision | not started | | open |

The first clock-tree trial shows the main work ahead: the tree builder clocks
the clock gates well ahead of their registers, so the lane misses setup by
164 ps at global route on the gate that the accept drives, and the sketch's
hold repair did not converge before it was stopped. The gates on the accept
path must be clocked near the register mean.

Known weaknesses: six mutants survive the bench (see the run record); four of
them change only when a nearly full request queue refuses a lane, which the
interface specification does not give cycle by cycle. The placer pulls most of
the hot-set table towards the lanes' offer and broadcast pins instead of the
north strip, and global routing has not yet shown whether the channels hold
that traffic.

## Building and testing

The installed `signoff` command is required: it is the project's sign-off and
judges what the flow builds. OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator and Icarus Verilog come with the machine image.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`, 47 minutes on 15 cores from an empty build folder): bench checks, the sketch partition through placement with its floorplan check, and `signoff run --early` on every level |
| `make place` | every level through global and detailed placement, databases in `build/LEVEL/` |
| `make check-LEVEL` | floorplan and scan targets on the placed level |
| `make xcheck`, `make scan-shift` | four-state reset run on the RTL, scan shift through every chain of the placed netlists |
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
