Lane partition clock tree and global route
==========================================

The second run took the lane partition through ``make grt-lane_partition``
with the same tree as the first run and hold buffers allowed up to 40% of the
instances. Both stages finished: the clock tree step in 1.5 minutes and global
route in 3.7 minutes, on four threads.

Hold repair after the tree needed 3,758 buffers and reached the margin at
both corners. Setup repair changed little, because every failing endpoint is
a clock gate enable on the accept path::

    [INFO RSZ-0046] Found 3187 endpoints with hold violations.
        final |       0 |    3758 |            0 |   +10.4% |  10.001 |   0.000 | stage2_key[15]$_DFF_P_/SI
    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |      14 |        3 |      0 |     3 |    +0.0% | -160.433 |     -160.4 |     -889.1 |     11 | u_gate_request.u_cell/ENA

Global route found no overflow on any layer (M2 at 49%, M3 at 42%, M4 at
33%), and the repair there added 84 hold buffers::

    Total           578160        170752           29.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 128448 um
    [INFO FLW-0009] Clock core_clk slack -163.826

The accept path inside the lane is short: the input buffer and one OR3 take
88 ps from the pin to the enable of ``u_gate_request``. The path fails
because that gate is clocked at 115 ps, near the root, while the accept
arrives 900 ps after the reference register, which is clocked at 377 ps::

    376.57 ^ u_range_search.splitter[18][13]$_DFFE_PP_/CLK (reference pin)
   1276.57 v input external delay
   1364.43 v u_gate_request.u_cell/ENA (ICGx1_ASAP7_75t_R)
   1290.74 ^ u_gate_request.u_cell/CLK (ICGx1_ASAP7_75t_R)
   -163.83   slack (VIOLATED)

The budget of the accept loop allows 100 ps for a gate clocked ahead of its
flops. Here the gate is 262 ps ahead of the reference register, so it loses
about 160 ps more than planned. The fix belongs to the tree: the clock gates
on the accept path must be clocked close to the register mean (useful skew
with ``insert_buffer -load_pins`` on their clock pins, or a tree that does not
put the gates on a separate macro tree), and the broadcast inputs need a
reference pin on the register tree. Neither was tried.

=========================  ==========  ============  ============
Figure                     Placed      Clock tree    Global route
=========================  ==========  ============  ============
Setup WNS (slow)           +14.9 ps    -160.4 ps     -163.8 ps
Setup TNS                  0 ps        -889.1 ps     -932.9 ps
Failing setup endpoints    0           11            11
Hold WNS                   -0.2 ps     +10.0 ps      +9.9 ps
Hold buffers               0           3,758         3,842
Clock skew (flow report)   ideal       n/a           308 ps setup, 201 ps hold
Overflow                   0.0999 GPL  n/a           0
Design area                2,515 um2   n/a           2,922 um2 (67%)
=========================  ==========  ============  ============

Clock arrivals were read on the clock tree database at the slow corner with
placement parasitics. The 4,061 registers are clocked at 316 to 392 ps (mean
367 ps, 43 ps between the 5th and 95th percentiles), and the 129 clock gates
at 128 to 300 ps (mean 273 ps). The flow's skew figure includes the clock
gates' pins. Detailed routing, extraction and
sign-off timing were not run. The figures rest on placement and global-route
parasitics.
