Sketch partition placement
==========================

The sketch partition is the main partition, which CI runs through global
placement. It was run twice through detailed placement on the same
synthesized netlist. The runs differ only in the order of the counter macros
along the north edge.

Synthesis and floorplan
-----------------------

Synthesis gave 88,951 cells and 17,578 um2, of which 14,761 flops, 480 clock
gates and 24 macros (5,618 um2). That is 3.7 times the 24,000 cells planned,
and the flops alone are 1,800 more than the plan's upper estimate. SLVT cells
are 21.0% of the total. The floorplan keeps the width of four lanes and three
channels (378 um) and takes its height from the utilization target::

    Outline: cells 13150.5 um2 (with 14761 scan flops), macros 5617.9 um2, core 375.84 x 97.20 um, target 52%
    Macros: pair pitch 31.32 um, bank-logic column 13.52 um
    Scan chain 0 (core_clk): 1845 flops   (chains 1 to 6 alike, chain 7: 1846)

The first floorplan attempt stopped in the macro check, because ``place_macro``
rounds the y position up to a 0.08 um grid and pushed the row 0.04 um above
the core::

    Macro gen_row\[0\].gen_bank\[0\].u_bank.u_ram.u_macro lies outside the core
    [ERROR FLW-0911] Illegal macro placement: 24 faults

The script now rounds down onto that grid. A second attempt hung for 30
minutes in the power grid step, since the grid script called ``pdngen`` and
ORFS calls it again; the call was removed from the script.

Placement
---------

Run 1 ordered the macros row by row, so each row's eight banks filled one
third of the width. The worst path was a return port: the return arbiter of
row 2 and lane 0 gathers from banks in the east third, and its output flop
sat there, 250 um from lane 0's pins::

    Startpoint: gen_return_row[2].gen_return_lane[0].u_arbiter.return_tag[3]$_DFF_P_
    Endpoint: lane0_ret_tag[11] (output port clocked by core_clk)
      372.0   data arrival time       -137.0   slack (VIOLATED)

Run 2 orders the macros bank by bank, so each row spans the whole width.
Setup improved everywhere, but the return flop still sits away from its lane
and needs about 220 ps of buffered wire to the pin::

    Startpoint: gen_return_row[2].gen_return_lane[0].u_arbiter.return_tag[2]$_DFF_P_
    Endpoint: lane0_ret_tag[10] (output port clocked by core_clk)
      355.9   data arrival time       -120.9   slack (VIOLATED)

The accept loop inside the sketch (request pin to accept pin) takes 574 ps
against its 485 ps budget. Its longest run is from lane 0's pins to lane 3's
accept pin, across the whole partition::

    Startpoint: lane0_req_bank[3] (input port clocked by core_clk)
    Endpoint: lane3_accept (output port clocked by core_clk)
      708.7   data arrival time        -88.7   slack (VIOLATED)

In run 1 the ``clear_hold`` input also reached ``lane0_accept`` through the
accept logic, at -103.1 ps, since the RTL gates the accept with it directly.

The bank loop (macro read, forward, increment and saturate, macro write)
meets timing with the macro's 10% derate. The macro has a typical view only,
so this figure is an estimate::

    Startpoint: gen_row[1].gen_bank[3].u_bank.u_ram.u_macro
      239.8   macro clock to read data (run 1)
    Endpoint: gen_row[1].gen_bank[3].u_bank.u_ram.u_macro
      144.8   slack (MET)

All figures are at the slow corner with placement parasitics and ideal
clocks. The ORFS placement stage runs no setup repair, so the misses are
before any repair. Hold is not repaired before the clock tree. Global routing
and DRC were not run, so congestion is known only from the placer's overflow.

=====================  ===========  ===========
Figure                 Run 1        Run 2
=====================  ===========  ===========
Macro order            by row       by bank
Setup WNS (slow)       -137.0 ps    -120.9 ps
Setup TNS              -3,713 ps    -3,275 ps
Accept path slack      -114.2 ps    -88.7 ps
Bank loop slack        +127.7 ps    +144.8 ps
Hold WNS               -9.7 ps      -9.3 ps
GPL overflow           0.0986       0.0997
Design area            19,031 um2   19,136 um2
Utilization            52.1%        52.1%
=====================  ===========  ===========

Run 2 passed ``check_floorplan.tcl`` (utilization, layers, pin sides and
order, macro orientation, keep-out, eight chains with all 14,761 scan
flops), ``check_setup`` and ``check_power_grid``. The picture
``sketch_partition_placed.png`` shows run 2. The return ports and the accept
path remain open.
