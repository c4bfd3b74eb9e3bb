Lane partition placement
========================

The lane partition ran from the first complete RTL through global and
detailed placement with ``make place-lane_partition``. It is the first run of
the level, and it passed the flow's own checks on the way: both mode files
read without unmatched names, ``check_setup`` found no unconstrained endpoint
after global placement, and ``check_power_grid`` found VDD and VSS connected
after detailed placement.

Synthesis gave 13,598 cells and 2,174 um2, of which 4,057 flops. The
floorplan step sized the core from that netlist, counting each flop as its
scan replacement::

    Outline: cells 2469.8 um2 (with 4057 scan flops), macros 0.0 um2, core 84.24 x 54.00 um, target 56%
    Scan: replaced 4057 flops, connected 114 inferred clock gates to scan_en
    Scan chain 0 (core_clk): 2028 flops
    Scan chain 1 (core_clk): 2029 flops

Timing was read on the placed database with placement parasitics and ideal
clocks. Setup is met at the slow corner. The closest paths are the request
outputs, which have 135 ps from the clock to the pin, and the accept input
reaches the clock gate enables with 88 ps to spare::

    Startpoint: req_slot[5]$_DFFE_PP_ ... Endpoint: req_slot[5] (output port)
      120.1   data arrival time        14.9   slack (MET)
    Startpoint: accept (input port) ... Endpoint: u_gate_stage2_row_id.u_cell (clock gating check)
      973.5   data arrival time        87.6   slack (MET)

Hold is not repaired before the clock tree, so the hold figure below is
informative only. Routing and DRC were not run.

=================  =============
Figure             Placed
=================  =============
Setup WNS (slow)   +14.9 ps
Setup TNS          0 ps
Hold WNS           -0.2 ps
GPL overflow       0.0999
Design area        2,515 um2
Utilization        55.3% (check_floorplan)
Instances          14,564
=================  =============

``make check-lane_partition`` passed every item (utilization, layers, pin
sides and order on all four edges, both chains). The picture
``lane_partition_placed.png`` shows the placed cells.
