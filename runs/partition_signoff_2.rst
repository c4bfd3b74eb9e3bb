Partition sign-off from make, and the top's clock tree
======================================================

Commits 7e513dd to 8af4380. Every figure below is from the run named with
it; the logs are in the build folder, the excerpts here.

Timing ECO in batches
---------------------

The ECO took back a swap that broke hold one cell at a time, with two full
timing updates a cell, and its first round on the sketch had not ended after
80 minutes. It now takes back, in one batch, the swapped cells on the hold
paths below the floor (``flow/backend/eco_timing.tcl``). Sketch, log
``5_4_eco.log``::

  ECO before: worst setup -49.7 ps (functional), worst hold -13.3 ps (scan enable free), 176 slew and 0 capacitance violations
  ECO round 1: 53 swaps taken back for hold
  ECO round 1: 467 cells swapped to a faster flavour, worst setup -4.2 ps, worst hold -11.6 ps
  ECO: 472 threshold voltage swaps in all

Lane: second clock tree and route
---------------------------------

Accept gates as ICGx3 (the ICGx2 drove 16 registers at 61.9 ps of clock slew
at TT), stage gates 22 ps late (the ENA path had missed by 1.78 ps at 15).
Global route: worst setup +0.14 ps (was -11.2), 0 overflow, no slew or
capacitance violation. Detailed route: 0 violations, 1 h 28 min at 4
threads, 11.1 GB peak. ECO: setup +3.1 ps, hold +7.7 ps under OpenRCX, 14
swaps tried and none kept.

Run ``lane_partition_final`` (``signoff run signoff/lane_partition.toml -j 4
--record``)::

  SIGNOFF PASS lane_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  figures: ... synth_cells=12542 die_area_um2=4665.6 core_area_um2=4367 cell_area_um2=2859.4 ... power_mw=5.4019
           period_ns=1.176 setup_slack_ns=0.006552 hold_slack_ns=0.007683 ...

Sketch: sign-off from make
--------------------------

Run ``sketch_partition_final`` (same command, on the make-built final
database with the ECO's swaps)::

  FAIL  output_setup/func/SS: -0.005444 ns, u_clear_control.clear_done$_SDFF_PN0_/QN to clear_done
  FAIL  hold/func/FF: -0.011551 ns, ...u_queue.gen_entry[2].stored_word[3] to ...u_macro/raddr_in[3]; 61 of 26716 endpoints
  FAIL  slew/func/SS: 176 pins over; worst ...gen_return[3].u_clock_gate.u_cell/ENA 0.676 ns (at most 0.32)
  FAIL  slew/func/TT (clock): 140.34 ps (at most 60), ...u_bank.write_word[3]$_DFF_P_/CLK; 139 of 12218 pins over
  FAIL  port_skew/func/SS/core_clk: 0.064687 ns (at most 0.0588); 3 of 597 port registers over
  FAIL  drop/VDD: 1.4547 % (at most 1), 10.2 mV at gen_row[2].gen_bank[5].u_bank.u_ram.u_macro
  FAIL  mutants all: 80 % (at least 85), 24 of 30 caught
  FAIL  gatesim synth/*: lane_collector.sv:88 row 2 returned tag 7 twice
  SIGNOFF FAIL sketch_partition (not signed off): 21 passed; open: mutants, gatesim, ir, slack, clocks, electrical

After it, with the reset guards on the assertions (commit df06d8f),
``signoff --only gatesim`` on the sketch passed 24 of 24 items; with the
bench's three new request tests (commit e1a23f8) ``--only mutants`` caught
30 of 30 (control draw 19 of 20). Neither has yet been part of a whole run.

Top: clock tree trials
----------------------

Scratch work folder, from the committed placement, ``do-cts`` only; figures
from OpenSTA on the tree's database with placement parasitics.

================================  ==================  ==========  ==========
Trial                             Top registers, SS   Setup       Hold
================================  ==================  ==========  ==========
stock tree (the make build)       623 to 843 ps       -36.2 ps    -126.7 ps
root buffer in each strip         597 to 746 ps       -78.7 ps    met (1,509 hold buffers)
and leaf groups balanced at SS    619 to 687 ps       -129.1 ps   -67.7 ps
strip roots, refresh flags        not read            -21.0 ps    -67.0 ps
100 ps late
================================  ==================  ==========  ==========

The leaf-group balancer delayed registers but not the clock gates that
their enables reach, so the key gates' enables lost 100 ps, and the fast
corner's balance differed from the slow corner's; it was dropped. The last
row is in the make flow. Its global route, with the south strip at 50%,
cleared 0 overflow before repair, but the incremental route after the
input stages' hold buffers did not end within 70 minutes (it was taking back
the clock trees' non-default rules one net at a time) and was stopped; the
south strip is now 6.48 um tall.
