Top level placement
===================

The top level ``skew_partitioner`` ran for the first time through synthesis,
floorplan and global and detailed placement with
``make place-skew_partitioner``. The four lanes and the sketch enter as
hardened blocks, from abstracts of their placed databases
(``make abstract-lane_partition abstract-sketch_partition``): a LEF, and a
Liberty view for each corner, each written in a session of its own from the
functional constraints without ``set_driving_cell``. The faults below were
found in runs from the earlier partition views in a separate work area, and
the scripts were fixed before the run from the current views.

Synthesis
---------

The first synthesis read the partitions' RTL and set it aside as black
boxes. The frontend still elaborates a black box, so it stopped on the
counter macro, which the top's configuration does not list::

    rtl/lib/counter_bank_ram.sv:14:3: error: unknown module 'fakeregfile_64x64'

With the macro's view added, the netlist carried the lanes' localparams as
parameters on each instance, which OpenSTA cannot read::

    lane_partition #(
      .BANK_BITS(32'b00000000000000000000000000000011),
    [ERROR STA-0171] .../1_2_yosys.v line 145292, syntax error

The top now reads only its own RTL and the wrappers, and takes the
partitions from their Liberty views, which the flow sets aside as black
boxes.

The functional constraints then failed the flow's check on the synthesized
netlist::

    Warning: There is 1 input port missing set_input_delay.
      core_rst_n
    Warning: There are 16 unconstrained endpoints.
      u_hot_set_table.select_index[4]$_DFF_P_/D
      u_output_stage0.g_chunk[1].skid_register[42]$_DFF_P_/D

The 16 endpoints are the top's registers of ``offer_index[5:4]`` and
``out_hot_index[5:4]``. With 16 hot-set entries the lanes tie these bits
low, and a timing model has no arc from a tie cell. The abstract script now
finds every partition output driven by a tie cell and gives that pin its
constant as a Liberty function, so the top sees the constant, as flat
timing does. ``core_rst_n`` is asserted asynchronously and is bounded by
``set_max_delay``, so it has no input delay by design. The constraint check
now accepts an input without a delay only when a ``set_max_delay`` bounds
its paths.

Floorplan
---------

The first outline put the core on the die edge, so the lowest VSS rail lay
half outside the die and the grid dropped its vias::

    [WARNING PDN-0195] Removing 10836 via(s) between M1 and M2 at (195.0480 um, 0.0010 um) for VSS

The core now keeps the partitions' margin of 1.08 um. The south strip was
sized from the staging registers alone (489 um2), because flat synthesis
leaves the multiplexers without their module's name. It now also counts the
cells that share a net with a staging register or a tuple port (698 um2).

The outline follows from the partitions' views: the sketch is 378 x 88.56 um
and each lane 86.4 x 54 um. The stack of south strip, lanes, channel,
sketch, channel and north strip gives 390.10 x 172.80 um, which is 2.26:1.
About 2.5:1 would need wider and lower partitions, with longer request and
return runs inside the sketch.

::

    Outline: 390.10 x 172.80 um (2.26:1), south strip 4.32 um (698 um2 of staging), north strip 2.16 um and channel (2377 um2)
    Scan: replaced 4452 flops, connected 23 inferred clock gates to scan_en
    Pins: placed 962 pins from flow/pin_order.txt
    Macros: 5 placed legally

Placement
---------

The power grid check after detailed placement stopped, because the top's
grid had no supply pins::

    [ERROR PSM-0025] VDD does not contain any terminals

The M9 straps are now the top's supply pins, where the bumps land.

Partition views
---------------

Both partitions were placed again from the current RTL and port budgets
before their views were written. The lane gave 12,360 cells in synthesis
and a core of 84.24 x 51.84 um at 56.3% (``make check-lane_partition``
passed). The sketch gave 77,644 cells and a core of 375.84 x 86.40 um at 52%,
and now meets setup at the slow corner, where run 2 missed by 120.9 ps.
Its closest paths at placement, with the macro's typical view and 10%
derate, so an estimate::

    Startpoint: lane0_req_bank[2] (input port clocked by core_clk)
    Endpoint: lane0_accept (output port clocked by core_clk)
      666.6   data arrival time        33.4   slack (MET)
    Startpoint: gen_row[2].gen_bank[1].u_bank.u_ram.u_macro (rclk, read data at 239.8)
    Endpoint: gen_row[2].gen_bank[1].u_bank.u_ram.u_macro (wdata_in[40])
      954.8   data arrival time       136.2   slack (MET)

Results
-------

Synthesis gave 23,348 cells (23,343 of the top's own, with 4,452 flops
and 102 clock gates). After placement the top holds 28,308 cells of its
own on 3,604 um2, all in the strips and channels. Timing was read at the
slow corner with placement parasitics and ideal clocks, from the
partitions' views, so every path that enters a partition is an estimate.
The closest path lies in the hot-set table's minimum tree::

    Endpoint: u_hot_set_table.u_minimum_tree.group_index[1]$_DFF_P_/D   1093.60   23.71 (MET)

The accept loop is visible through the views, from each lane's request
registers through the sketch's accept logic to the lane's ``accept`` pin.
The lane's view gives its request pins a clock-to-output of -116 to
-148 ps in this session, against 107 to 109 ps in its table, so these
slacks are not a measure of the loop. Flat timing across the hierarchy is
the one to judge it by::

    u_lane0/req_bank[2] -> u_sketch/lane0_accept -> u_lane0/accept   569.9 slack (MET)
    u_lane2/req_bank[11] -> u_sketch/lane2_accept -> u_lane2/accept  724.8 slack (MET)

The bank loop lies inside the sketch and shows only in its own timing
(above). Hold is not repaired before the clock tree.

===========================  ================================================
Figure                       Placed top
===========================  ================================================
Outline                      390.10 x 172.80 um (2.26:1)
Setup WNS, TNS (slow)        +23.7 ps, 0 ps
Hold WNS (slow, unrepaired)  +0.65 ps
GPL overflow                 0.0995
Design area                  55,742 um2 (84% of the core with the partitions)
Top's own cells              28,308 cells, 3,604 um2
Channels                     10.8 um between lanes, 10.78 um to the sketch
Pin order                    832 south, 130 north, in list order
===========================  ================================================

No fence holds the cells to their strips. The placer drew most of the
hot-set table towards the lanes' offer and broadcast pins, which sit on the
lanes' east and west edges: of the 28,308 cells, 5,233 lie in the south
strip, 6,585 between and beside the lanes, 12,301 in the channel under the
sketch and beside it, and 4,189 in the north channel and strip. All but 35
of the 1,680 cells named after the staging modules are in the south strip.

The global placer reported 73% of its routing tiles overflowed. These are
the tiles over the partitions, whose views block the layers up to M6; the
partitions cover 77% of the die. Global routing was not run, so congestion
in the channels is not known yet.

Early sign-off
--------------

``signoff run signoff/skew_partitioner.toml --early`` stopped on both the
synthesized netlist and the placed database before judging a constraint,
because the sign-off configuration lists only slow and fast views for the
partitions::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: a macro's lib has no entry for TT, typical or typical

The abstract step now also writes a typical view. A copy of the
configuration that lists it gave, on the placed database::

    PASS  placement    2 of 2 items passed, 3 s
    PASS  constrained  19 of 19 items passed, 42 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n
    PASS  exceptions   3 of 3 items passed, 42 s
    PASS  sdc          21 of 21 items passed, 43 s
    SIGNOFF PARTIAL top_probe (not signed off): 4 passed

On the synthesized netlist the same copy passed sdc, constrained and
exceptions (SIGNOFF PARTIAL, 3 passed).

``make check-skew_partitioner`` passed every item: layers, pin sides,
pin order on both edges, halos, channels, no top cell over a partition,
each lane's 116 crossing pins straight below the sketch's, and all three
chains (2,179, 2,180 and 93 flops). The picture
``skew_partitioner_placed.png`` shows the placed top. Routing, DRC, the
clock tree and flat timing were not run.
