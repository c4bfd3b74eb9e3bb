Lane partition clock tree, first run
====================================

The first run of ``make cts-lane_partition`` started from the placed
database and stopped in hold repair. The tree was built of BUFx12 alone, with
clock wires estimated on M5 (``set_wire_rc -clock -layer M5``). The hook after
the tree set ``::clock_tree_built``, read the flow constraints again so that
port delays count from the registers' mean clock arrival, and ran
``repair_timing`` at both corners with a hold margin of 10 ps::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 128 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 267 sinks.
    [INFO CTS-0036]  inserted 32 delay buffers
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3187 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2879 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder treats the 129 clock gates as macro sinks. It gives them a
tree of their own and puts eight delay buffers ahead of the register tree to
balance the two. A second session on the same tree, without repair, read the
clock arrivals at the slow corner:

==========================  =======  =======  =======
Clock pins                  minimum  mean     maximum
==========================  =======  =======  =======
Registers (4,061)           315.8    366.5    392.3
Clock gates (129)           127.5    273.0    299.8
==========================  =======  =======  =======

The register skew is 77 ps at the slow corner (43 ps between the 5th and 95th
percentiles), but every clock gate is clocked about 95 ps ahead of the
registers' mean. The accept path ends at the clock gate enables, so it loses
that time. Before repair it missed by 248 ps, with the accept decode driven by
a NAND2x1 at a fanout of 10 (313 ps slew)::

    Startpoint: accept (input port clocked by core_clk)
    Endpoint: u_gate_stage2_key.u_cell (rising clock gating-check end-point clocked by core_clk)
       366.77 ^ u_range_search.splitter[18][13]$_DFFE_PP_/CLK   (reference pin)
      1397.65 ^ u_gate_stage2_key.u_cell/CLK (ICGx1_ASAP7_75t_R)
      -247.61   slack (VIOLATED)

Hold failed in two groups at the fast corner. The broadcast inputs
(splitter, CAM and least-estimate writes) go straight to flops on the
register tree, while their reference pin sits on a gated branch 36 ps
earlier (``splitter_write_data[2]`` to ``splitter_data[2]``, -53 ps). Scan
paths between gated branches form the second group: the chain link from
``req_bank[3]`` (behind ``u_gate_request``) to ``stage3_bank[8]`` (behind
``u_gate_stage3_key``) has 59 ps of skew against it, and repair stayed at
-21.9 ps on it for about 2,500 iterations while it buffered the other
endpoints, until it reached the default limit of 20% of the instances.

The next run allows hold buffers up to 40% of the instances, which
``flow/backend/post_cts_lane.tcl`` passes to ``repair_timing``. That treats
the result, not the cause. The cause is the early clock gates and the
broadcast inputs' reference pin, and both remain open.
