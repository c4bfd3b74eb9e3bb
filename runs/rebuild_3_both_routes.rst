Rebuild on a new machine, both routes side by side, first routed top
====================================================================

Commits a56edbc to the one that adds this record. The build folder was
empty at the start, so every database below was built by ``make`` from
committed files. Excerpts only; each figure names its log.

Lane partition
--------------

``make final-lane_partition views-lane_partition`` (four threads): detailed
route 5,968, 832, 602, 40, 3, 3 and 0 violations in 1 h 29 min
(``5_2_route.log``); the ECO read the same figures as the earlier runs::

  ECO before: worst setup 3.1 ps (functional), worst hold 7.7 ps (scan enable free), 0 slew and 0 capacitance violations

Sketch partition
----------------

The clock tree trials are in ``runs/sketch_macro_clock_drivers.rst``. With
the macro clock drivers, the scan-input step at 10 ps and the M5 straps over
the macros (``4_1_cts.log``, 9 min 45 s)::

  Clock leaves split: 32
  Macro clock drivers: 18, for 48 macro clock pins
  [INFO RSZ-0032] Inserted 12748 hold buffers.
  Scan-input hold buffers: 14

Global route (``5_1_grt.log``, 1 h 31 min): 0 overflow, worst slack max
20.06 ps, min 8.29 ps in the flow's constraints.

Detailed route at eight threads (``5_2_route.log``): 37,590, 6,718, 5,348,
224, 12 and 0 violations in 3 h 07 min, 32.2 GB peak, beside the top's
route. The timing ECO under OpenRCX (``5_4_eco.log``)::

  ECO before: worst setup -48.6 ps (functional), worst hold -4.9 ps (scan enable free), 0 slew and 0 capacitance violations
  ECO round 1: 263 cells swapped to a faster flavour, worst setup 10.1 ps, worst hold -4.9 ps

The slew pins are 0 (1 in run ``sketch_partition_final_2``); the hold
figure is the flow's, with the scan enable released.

Top
---

Clock tree (``4_1_cts.log``, 16 min): 7 leaves split, 2,264 hold buffers,
no scan input left short. Global route (``5_1_grt.log``, 8 min 44 s): 0
overflow, setup +0.21 ps and hold +10.0 ps in the flow's constraints after
repair (130 setup endpoints at the start, worst
``u_hot_set_table.write_slot_active[2]``).

Both detailed routes side by side
---------------------------------

The sketch's route (32 GB) and the top's (19 GB) do not fit in the
machine's 47 GB. A 24 GB swap file on the build disk let both run: at most
10 GB of it was in use, with swap-in under 7 MB/s and the cores at 99% user
time. The top's route (seven threads, ``5_2_route.log``): 15,605, 3,522,
2,858, 256, 60, 9, 5, 5 and 0 violations in 2 h 40 min, 19.1 GB peak.

Top timing ECO
--------------

Under OpenRCX, with the partitions' global-route views (``5_4_eco.log``)::

  ECO before: worst setup -68.3 ps (functional), worst hold -16.1 ps (scan enable free), 85 slew and 0 capacitance violations
  ECO round 1: hold below -16.1 ps, all 131 swaps of the round taken back
  ECO after: worst setup -68.3 ps (functional), worst hold -16.1 ps (scan enable free), 85 slew and 0 capacitance violations

The threshold voltage swaps that would mend setup take hold below its
floor on the same paths, so the ECO kept none. The top's setup, hold and
slew misses after detailed route are open; their paths have not yet been
read.

Sign-off runs on the routed levels (2026-12-24)
-----------------------------------------------

Lane, ``signoff run signoff/lane_partition.toml -j 3`` (whole)::

  SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  figures: ... cell_area_um2=2859.4 ... setup_slack_ns=0.006552 hold_slack_ns=0.007683 ...

Sketch, ``signoff run signoff/sketch_partition.toml -j 4`` (whole; results
as they stood when this was written)::

  fail pending/*: nothing fails under the pending row sketch_partition:electrical: remove the row
  fail pending/*: nothing fails under the pending row sketch_partition:slack: remove the row
  fail port_skew/func/SS/core_clk: 0.064659 ns (at most 0.0588), gen_row[0].gen_bank[0].queue_slot[3]$_DFF_P_/CLK at 0.5179, mean 0.4532; 3 of 597 port registers over
  fail slew/func/TT: 133.69 ps (at most 60), gen_row[0].gen_bank[7].u_bank.gen_return[1].held_count[2]$_DFFE_PP_/CLK; 20 of 12218 pins over

The slew pin and the scan-input holds of run ``sketch_partition_final_2``
are gone, and their pending rows were removed. Clock slew fell from 125
pins to 20 and port skew from 5 registers to 3.

Top, ``signoff run signoff/skew_partitioner.toml -j 2 --only
slack,clocks,electrical`` and the whole run ``-j 5``::

  fail setup/func/SS: -0.01391 ns (at least 0), u_hot_set_table.u_minimum_tree.least_index[0]$_DFF_P_/QN to u_hot_set_table.g_key[13].u_key_gate.u_cell/ENA; 15 of 10266 endpoints miss
  fail hold/func/SS: -0.011775 ns (at least 0), u_hot_set_table.select_estimate[45]$_DFF_P_/QN to u_hot_set_table.search_candidate_key[27]$_DFF_P_/SI; 1 of 10184 endpoints miss
  fail hold/func/FF: -0.006228 ns (at least 0), u_input_stage0.g_chunk[0].main_register[60]$_DFF_P_/QN to u_lane0/in_row_id[28]; 53 of 10184 endpoints miss
  fail setup/shift/SS: -2.1873 ns (at least 0), fabric_rst_n to u_register_bank.u_fabric_reset_sync.stage1$_DFF_P_/D; 1 of 10265 endpoints miss
  fail output_setup/shift/SS: -0.51666 ns (at least 0), core_rst_n to in0_ready; 4 of 493 endpoints miss
  fail slew/func/SS: 85 pins over; worst _30679_/A2 0.5803 ns (at most 0.32)
  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
  fail drop/VSS: 19.576 % (at most 2), 137 mV at delaybuf_88_core_clk (203.904, 161.46)

``ahb_htrans[0]`` is now listed under ``[[allow]]`` (the slave reads only
bit 1); that change has not been through a sign-off run yet.
``make layout-check-skew_partitioner`` passed every check;
``make layout-check`` of the partitions failed only utilization (lane
65.9%, sketch 59.1%).

Flat timing, ``make flat-timing`` (``build/flat_timing/report.txt``)::

  worst setup core_clk: -36.75 ps      (slow corner)
  worst hold core_clk: -13.73 ps       (slow corner)
  accept loop into u_lane1: slack 212.98 ps
  bank loop from read data: slack 26.84 ps
  core skew: 230.8 ps (limit 100)      (slow corner; 144.8 ps at the fast one)
  flat_timing: miss fast: lane to sketch skew 106.4 ps over 50 ps
  unannotated drivers: 3200

The sketch's whole run ended::

  FAIL  record       16 of 17 items passed
        fail cell_area_um2: 13425, recorded as 13065 (within 261)
  SIGNOFF FAIL sketch_partition (not signed off): 23 passed; failed: ir, slack, electrical, record; open: clocks

ir, slack and electrical failed only because their pending rows no longer
had a miss under them (IR 0.76% on VDD and 0.93% on VSS); the rows were
removed after this run, and the run was not repeated. The record in
``runs/signoff.csv`` was not rewritten: it still holds run
``sketch_partition_final_2``.
