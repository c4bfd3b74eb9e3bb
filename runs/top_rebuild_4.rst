Top rebuild for the static drop, the shift resets and the routed views
=======================================================================

Commits 31c7142 to the one that adds this record. The partitions were not
rebuilt: their routed databases and views are those of
``runs/rebuild_3_both_routes.rst``. Excerpts only; each figure names its log
or run.

Causes found on the first routed top
------------------------------------

Static drop on VSS (19.6%). The voltage file of the whole sign-off run of
2026-12-24 (``ir/VSS.voltage.csv``) puts every node over 2% on three rows:
y = 161.46 um (the north strip's lowest rail, 137 mV under the core clock's
root buffer), 71.82 um (the channel's highest rail under the sketch, 63 mV)
and 7.02 um (the south strip's highest rail under the lanes). A probe of the
database showed why: the M5 VSS straps of the north strip begin at
y = 161.977 um, so the VSS rail 0.54 um above the sketch had no via to M5 at
all and reached the mesh only at the die's side strips, 383 um apart. The
rows stood at the row halo (0.54 um) from the partitions, which is also the
partitions' power-grid halo, and pdngen drops vias inside it. With
``MACRO_ROWS_HALO_Y = 0.81`` the first rail clears the halo. The new
``rail_vias`` item of ``make layout-check`` measures the longest span of each
M2 supply rail without a via::

  old top (final.odb of 2026-12-24):
  rail_vias      FAIL  1820 M2 rails, longest span without a via 383.4 um (limit 20 um), over it: 3 (VSS at y 161.460 um, 383.4 um, VSS at y 71.820 um, 383.4 um, VSS at y 7.020 um, 91.8 um)
  new floorplan:
  rail_vias      PASS  1830 M2 rails, longest span without a via 5.4 um (limit 20 um), over it: 0
  routed lane and sketch (final.odb of 2026-12-24): PASS, longest 5.4 and 5.5 um

Shift mode resets. The shift constraints applied the functional crossing
bound (1,176 ps from fabric_clk to core_clk) to fabric_rst_n, whose shift
input delay is 3,000 ps, and bounded core_rst_n to 3,000 ps also into the
tuple ready outputs, which carry a 3,000 ps output delay. The new bounds
(3,426 ps from fabric_rst_n to core_clk, 6,000 ps from core_rst_n to the core
outputs) are explained in ``constraints/skew_partitioner/shift.sdc``.
``signoff run --only slack`` on the old top's database with them (build
folder ``signoff_top_shiftfix``): no shift-mode setup miss remains; the hold
misses are those of func (below).

Hold at the lane inputs. The top's tree and repairs used the globally routed
partitions' views, whose clock latencies exceed the routed blocks' by 12 ps
(lane, slow), 7 ps (lane, fast), 15 ps (sketch, slow) and 10 ps (sketch,
fast) (``*_latency.txt`` of ``grt_views`` and ``views``). The top therefore
reads the routed views now, and waits for the routed partitions.

Slew (85 pins). The worst pins (580 ps) are on nets driven by the lanes'
constant outputs (``offer_index[5:4]`` and ``out_hot_index[5:4]`` have a
function of 0 and no arc in the lane's view), which the resizer does not
repair. The rest read 330 to 350 ps on long nets from the south strip to the
north strip and on one gated clock net of the hot-set table.

Trials
------

Run 1 (commit 31c7142 with ``HOLD_SLACK_MARGIN = 18``, ``SETUP_SLACK_MARGIN
= 15``, ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 at placement, and a buffer
inserted on each constant partition output before global placement): the
buffers were removed again by the placer's buffer removal (``3_3_place_gp.log``:
``Removed 2029 buffers`` right after the hook). The tree's repair left 9,340
hold buffers (5,345 in the south strip). Global route ran its extra
iterations and took back clock nets' non-default rules one by one; it was
stopped.

Run 2 (``HOLD_SLACK_MARGIN = 10``, the rest as run 1): 6,216 hold buffers
and 266 scan-input hold buffers after the tree; under the flow's constraints
only 2 endpoints stayed under 10 ps of hold (scan enable to two SE pins,
-15.1 ps). Global route again did not converge: after 58 minutes it had
taken back 13 non-default rules. A probe global route on the same database
with the rules removed and one extra iteration reported 2,937 gcells of
overflow: 1,862 horizontal over the lanes (capacity 0; a dozen nets from
buffers in the channels between the lanes to the lanes' west-edge pins),
930 vertical over the sketch and 95 horizontal in the north strip. It was
stopped.

Run 3 (commit 1ee83c1: the margins of the first routed top, the row halo of
0.81 um and the routed views): 9 clock leaves split, 32 scan-input hold
buffers, setup -11.9 ps after the tree's repair (flow constraints). Global
route again ran round after round of extra iterations and had taken back 6
non-default rules after 50 minutes; it was stopped. The runs that did not
converge share only the row halo of 0.81 um and the routed views; the halo
moves the rows next to the partitions, the broadcast buffers' rows and the
clock leaves (12, 9 and 7 leaves split in runs 2, 3 and 4), and the probe's
overflow over the sketch sat on the broadcast nets of lanes 2 and 3. The
cause was not isolated further.

Run 4 (run 3 with the row halo back at 0.54 um, as committed in 3184e61),
made in a second checkout of commit 1ee83c1 with only that value changed,
whose build folder held hard links to the partitions' routed results, so
that runs 3 and 4 could go side by side. Commit 3184e61 differs from that
checkout only in the comment above the value. Tree
(``4_1_cts.log``): 7 clock leaves split, ``Inserted 2234 hold buffers``, no
scan-input hold buffer needed. Global route (``5_1_grt.log``)::

  Total          3401535        663648           19.51%             0 /  0 /  0
  setup repair final: worst -4.435 ps (17 endpoints, scan enable SE pins, flow constraints)
  hold repair final:  worst 10.016 ps

Detailed route (``5_2_route.log``, 2 h 06 min on eight threads, 21.1 GB
peak): 15,443, 3,347, 2,907, 248, 47, 10, 9 and finally 1 violation::

  violation type: Short
  	srcs: inst:u_lane0 net:offer_key\[25\]
  	bbox = (92.2770, 54.0800) - (92.4480, 54.1120) on Layer M6

The ``pkill`` that stopped run 3's make also matched run 4's make (the same
command line), so run 4's make was stopped at 19:32 while its detailed
route process went on to the end. The steps after it in the Makefile's
recipe (fill cells, ``5_route.odb`` and its SDC, the copies into the build
folder) were then run by hand with the recipe's own command, and ``make
final-skew_partitioner`` took over from the ECO.

Sketch partition, whole sign-off with record
--------------------------------------------

``signoff run signoff/sketch_partition.toml -j 4 --record`` on the routed
sketch of ``runs/rebuild_3_both_routes.rst`` (commit 1ee83c1 checked out,
41 minutes beside the top's detailed route)::

  OPEN  clocks       7 of 10 items passed, 1562 s
        fail port_skew/func/SS/core_clk: 0.064659 ns (at most 0.0588), gen_row[0].gen_bank[0].queue_slot[3]$_DFF_P_/CLK at 0.5179, mean 0.4532; 3 of 597 port registers over
        fail slew/func/TT: 133.69 ps (at most 60), gen_row[0].gen_bank[7].u_bank.gen_return[1].held_count[2]$_DFFE_PP_/CLK; 20 of 12218 pins over
  PASS  gatesim      24 of 24 items passed, 2067 s
  PASS  drc          3 of 3 items passed, 2299 s
  PASS  mutants      2 of 2 items passed, 2446 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=13425 ... setup_slack_ns=0.010439 hold_slack_ns=0.001734
  SIGNOFF OPEN sketch_partition (not signed off): 26 passed; open: clocks

Every other check passed (slack, electrical, IR, LVS, equivalence,
crossings, coverage and the rest); the clock misses are the pending row
``sketch_partition:clocks``.

Rebuilt top (run 4): ECO, GDS and checks
----------------------------------------

Timing ECO under OpenRCX (``5_4_eco.log``)::

  ECO before: worst setup -65.5 ps (functional), worst hold -28.8 ps (scan enable free), 194 slew and 0 capacitance violations
  ECO round 1: hold below -28.8 ps, all 176 swaps of the round taken back
  ECO: 0 threshold voltage swaps in all

``signoff run signoff/skew_partitioner.toml -j 6 --only
slack,clocks,electrical,ir,drc`` (build folder ``signoff_top_s7``)::

  OPEN  electrical   7 of 13 items passed, 79 s
        fail slew/func/SS: 185 pins over; worst _30679_/A1 0.6804 ns (at most 0.32)
  OPEN  slack        29 of 36 items passed, 81 s
        fail setup/func/SS: -0.024714 ns (at least 0), u_lane0/offer_index[0] to u_hot_set_table.select_refresh[0]$_DFF_P_/D; 16 of 10266 endpoints miss
        fail hold/func/SS: -0.000763 ns, select_estimate[54] to search_candidate_estimate[6] D; 1 of 10184 endpoints miss
        fail hold/func/TT: -0.004508 ns; 2 of 10184 endpoints miss
        fail hold/func/FF: -0.014287 ns, select_estimate[25] to search_candidate_estimate[9] D; 5 of 10184 endpoints miss
        (shift: the same hold misses; no shift setup miss)
  FAIL  clocks       12 of 16 items passed, 399 s
        fail port_skew/func/SS/core_clk: 0.09222 ns (at most 0.0588), u_input_stage2.g_chunk[1].main_register[26]$_DFF_P_/CLK at 0.4332, mean 0.5254; 96 of 1220 port registers over
        fail port_skew/func/TT/core_clk: 0.067709 ns (at most 0.0588); 40 of 1220 port registers over
        fail slew/func/TT: 64.118 ps (at most 60), u_register_bank.command_data[9]$_DFFE_PP_/CLK; 7 of 4454 pins over

Against the first routed top, the 53 lane input ports' hold misses at FF
and the shift-mode reset misses are gone; setup at SS is worse (-24.7 ps
against -13.9 ps, now on the late refresh flags), the slew misses on the
constant nets are longer, and the input stages' port registers now arrive
up to 92 ps before the mean.

``make layout-check-skew_partitioner``: every item passes but
``rail_vias`` (the three VSS rails, 383.4, 383.4 and 91.8 um without a via),
SLVT 8.2%, channels 10.8 um.

``make flat-timing`` (slow and fast corner 3.2 and 3.1 minutes)::

  accept loop into u_lane2: slack 209.97 ps (worst of the four)
  bank loop from read data: slack 26.83 ps
  miss slow: setup slack -48.67 ps, least_estimate[0] to u_lane3/u_collector.offer_valid
  miss fast: hold slack -14.29 ps, select_estimate[25] to search_candidate_estimate[9]
  miss fast: hold_lane_ports slack -7.07 ps, u_input_stage1 to u_lane1's input buffer
  miss slow: core skew 247.6 ps over 100 ps
  miss slow: lane to sketch skew 154.6 ps over 50 ps
  miss fast: core skew 162.8 ps over 100 ps
  miss fast: lane to sketch skew 101.4 ps over 50 ps

Static drop of the rebuilt top (same run)::

  OPEN  ir           0 of 2 items passed, 825 s
        fail drop/VDD: 11.911 % (at most 2), 83.4 mV at u_sketch (195.048, 114.837)
        fail drop/VSS: 20.097 % (at most 2), 141 mV at delaybuf_88_core_clk (203.904, 161.46)

The VSS figure is the rails' cause above. VDD read within its limit on the
first routed top; the sketch's M6 to M7 supply vias are the same in both
databases (592 on each rail, counted by a probe), and the cause was not
found.

DRC of the rebuilt top's GDS (same run)::

  PASS  drc          3 of 3 items passed, 2620 s
  SIGNOFF FAIL skew_partitioner (not signed off): 1 passed; failed: clocks; open: ir, slack, electrical

The detailed router's last violation (the M6 short against lane 0's
obstruction) is not a DRC error in the merged GDS.
