Partition routing and the lane's first whole sign-off
=====================================================

Commits 2690b0f to e631098. Every figure below is from the run named with
it; the logs are in the build folder, the excerpts here.

Global route layer capacities
-----------------------------

With the platform's flat 0.25 the lane's global route used 49% of M2 and 7%
of M5 and M6, and detailed routing spent its iterations on M2 spacing and
end-of-line rules. ``flow/LEVEL/global_route.tcl`` now sets each partition's
capacities (``make grt-LEVEL``, 4 threads for the lane, 8 for the sketch):

==================  ==============  ==============================  ===================  ========
Run                 M2 to M6        Demand M2 / M5 / M6             Overflow             Setup
==================  ==============  ==============================  ===================  ========
lane, before        0.25 each       50,708 / 8,065 / 5,163          0                    -12.2 ps
lane, third         .60 .45 .30     28,959 / 19,672 / 16,434        0                    -11.2 ps
                    .20 .20
sketch, third       same as lane    (stopped)                       76 to 161 gcells     not read
                                                                    after 30 extra
                                                                    iterations
sketch, fourth      .50 .40 .25     248,996 / 170,467 / 269,627     0                    see below
                    .20 .15
==================  ==============  ==============================  ===================  ========

The sketch's fourth global route met setup after repair (+0.1 ps) but its
hold repair then left the flow's own report at -219.9 ps, on ``scan_en`` to
clock gate enables through a hold buffer driving a long wire: a path that
exists only in the flow's constraints (sign-off holds ``scan_en`` at 0 in
``func`` and shifts at 10 ns). Read with the functional constraints the
worst path was -83.7 ps (macro read to a held count), with 140 slew
violations from the same hold buffers and detours.

Detailed route
--------------

=================  =======  ============  =========================================  ==========
Level              Threads  Elapsed       Violations by iteration                    Peak memory
=================  =======  ============  =========================================  ==========
lane               4        1 h 17 min    6,031  781  649  22  1  1  0               7.0 GB
sketch             8        2 h 30 min    35,272  6,127  ...  1  0                   32.7 GB
=================  =======  ============  =========================================  ==========

The lane's two earlier routes on the flat capacities had 15 violations left
after five iterations and grew to 18.7 GB.

ECO on the routed database
--------------------------

The resizer's repair on a database read from disk stopped in the router in
six trials (RSZ-0074, and a crash in ``makeBufferedNetGroute`` and in the
router's net callbacks). ``flow/backend/eco_timing.tcl`` therefore swaps
the cells of failing paths to a faster threshold voltage, which needs no
routing, and ``flow/backend/eco_apply.tcl`` applies the swaps to the routed
database read afresh, since extraction drops the router's patches. Lane::

    ECO before: worst setup -0.7 ps (functional), worst hold 8.2 ps (scan enable free), 0 slew and 0 capacitance violations
    ECO: 37 threshold voltage swaps in all
    ECO after: worst setup 5.3 ps (functional), worst hold 8.2 ps (scan enable free), 0 slew and 0 capacitance violations
    ECO: 88 nets renamed that bore an instance's name

Sketch (extraction of the routed database)::

    ECO before: worst setup -49.7 ps (functional), worst hold -13.3 ps (scan enable free), 176 slew and 0 capacitance violations

Threshold voltage swaps cannot mend the sketch's slew and hold misses; its
ECO and GDS were still running when this record was written.

The lane's sign-off
-------------------

``signoff run signoff/lane_partition.toml -j 4 --record`` on the lane's
GDS (commit e631098; figures in ``runs/signoff.csv``)::

    SIGNOFF FAIL lane_partition (not signed off): 22 passed; failed: gatesim, structure, slack, clocks
    fail setup/func/SS: -0.00178 ns (at least 0), accept to u_gate_stage1_key.u_cell_clone2/ENA; 1 of 8282 endpoints miss
    fail slew/func/TT: 61.906 ps (at most 60), stage1_key[25]$_DFF_P_/CLK; 15 of 4061 pins over
    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": offer_index[4], offer_index[5], out_hot_index[4], out_hot_index[5]
    fail synth/test=uniform: fails from seed2, seed3: %Error: hot_set_table.sv:465: Assertion failed ... broadcast of entry 2 disagrees with the table

DRC, LVS (metal traced to the pins; the kit has no LVS deck), routing,
parasitics, hold in both modes at every corner, power, static IR drop,
equivalence, bench, coverage and mutants passed. The run before it, on the
ECO that wrote its database after extraction, failed DRC (11,680 V1
enclosure and 7,725 M2 minimum-area markers, the router's dropped patches),
every Yosys reader (a net named like its delay buffer), and shift-mode hold
at -10.5 ps, which led to the split ECO, the renaming and the lane's 20 ps
input hold in the shift mode as in the functional one.

.. image:: lane_partition_routed.png

The sketch's first whole sign-off
---------------------------------

The sketch's timing ECO was stopped after 80 minutes without finishing its
first round. To see the routed sketch judged, its routed database went
through the flow's finish step (``do-finish do-gds``) in a scratch work
folder, without the ECO, and ``signoff run`` read that GDS and database
through a copy of ``signoff/sketch_partition.toml`` whose ``odb`` and
``gds`` point there. This result does not come from ``make`` and was not
recorded in ``runs/signoff.csv``::

    SIGNOFF FAIL sketch_partition (not signed off): 21 passed; failed: mutants, gatesim, ir, slack, clocks, electrical, record
    fail slew/func/SS: 176 pins over; worst ...gen_return[3].u_clock_gate.u_cell/ENA 0.676 ns (at most 0.32)
    fail setup/func/SS: -0.04975 ns, ...u_bank.fill[0]$_SDFF_PN0_/QN to ...u_arbiter.return_count[8]$_DFF_P_/D; 59 of 26716 endpoints miss
    fail output_setup/func/SS: -0.023696 ns, ...u_arbiter.return_count[3]$_DFF_P_/QN to lane0_ret_count[35]; 5 of 265 endpoints miss
    fail hold/func/FF: -0.013328 ns, ...u_queue.gen_entry[2].stored_word[3]$_DFFE_PP_/QN to ...u_ram.u_macro/raddr_in[3]; 54 of 26716 endpoints miss
    fail drop/VDD: 1.4547 % (at most 1), 10.2 mV at gen_row[2].gen_bank[5].u_bank.u_ram.u_macro
    fail drop/VSS: 1.3471 % (at most 1), 9.43 mV at gen_row[1].gen_bank[5].u_bank.u_ram.u_macro
    fail port_skew/func/SS/core_clk: 0.078053 ns (at most 0.0588), 7 of 597 port registers over
    fail slew/func/TT: 140.34 ps (at most 60), gen_row[2].gen_bank[7].u_bank.write_word[3]$_DFF_P_/CLK; 142 of 12218 pins over
    fail all: 80 % (at least 85), 24 of 30 caught
    fail synth/test=uniform: fails from seed1, seed2, seed3, ones: %Error: lane_collector.sv:88: Assertion failed in skew_partitioner_tb.dut.u_lane1.u_collector.unnamedblk4: row 2 returned tag 7 twice

DRC, LVS, routing, parasitics, the macros' checks, equivalence, bench,
coverage and power passed. Figures: 77,620 synthesized cells, cell area
12,939 um2 of 32,473 um2 of core, 811 mm of wire, 168 mW.

.. image:: sketch_partition_routed.png
