Pin order
=========

The shuffle fabric abuts the south edge of the block, so every tuple port sits
there in a fixed order that the fabric matches. The AHB-Lite, clock, reset and
scan pins sit on the north edge. Positions are numbered from 0 at the west end
of each edge. The flow reads every pin's edge, layer and offset from
``flow/pin_order.txt``, which ``scripts/make_pin_order.py`` generates from the
outline settings in ``flow/common.mk``. The pin placement script places the
pins from that list, and the floorplan check compares the placed design with
it. The list also holds the pins of the two partitions, so that each lane's
pins lie directly above the matching top pins and the sketch's request and
return pins directly above the matching lane pins.

South edge
----------

The 832 tuple pins are interleaved by lane. From west to east come the input
group of lane 0, the output group of lane 0, the input group of lane 1, and so
on to the output group of lane 3. Within a group, valid comes first, then
ready, then each bus from its LSB to its MSB in the order listed below. Each
lane takes 208 pins, so lane L starts at position 208 L.

========================  =====  ================================
Pins of lane L            Count  Positions
========================  =====  ================================
``inL_valid``             1      208 L
``inL_ready``             1      208 L + 1
``inL_key[0..31]``        32     208 L + 2 to 208 L + 33
``inL_row_id[0..63]``     64     208 L + 34 to 208 L + 97
``outL_valid``            1      208 L + 98
``outL_ready``            1      208 L + 99
``outL_key[0..31]``       32     208 L + 100 to 208 L + 131
``outL_row_id[0..63]``    64     208 L + 132 to 208 L + 195
``outL_bucket[0..4]``     5      208 L + 196 to 208 L + 200
``outL_hot``              1      208 L + 201
``outL_hot_index[0..5]``  6      208 L + 202 to 208 L + 207
========================  =====  ================================

=====  ============  =====  ===========
Lane   Group         Count  Positions
=====  ============  =====  ===========
0      input         98     0 to 97
0      output        110    98 to 207
1      input         98     208 to 305
1      output        110    306 to 415
2      input         98     416 to 513
2      output        110    514 to 623
3      input         98     624 to 721
3      output        110    722 to 831
=====  ============  =====  ===========

Each lane's 208 pins sit at a pitch of 0.384 um directly below that lane,
centred on its 86.4 um slot, and not spread evenly over the edge. Lane L's
slot starts 6.048 + 97.2 L um from the west corner, after the side strip, and
its pins run from 3.456 um to 82.944 um into the slot (9.504 + 97.2 L to
88.992 + 97.2 L um). The lane's own south pins have the same offsets within
the lane, so a tuple wire runs straight up through the edge staging.

North edge
----------

The north edge carries 130 pins in one group at the middle of the edge, above
the top's north strip, which holds the AHB-Lite slave and the reset
synchronizers. The scan inputs open the group from the west and the scan
outputs close it in the east. Between them come the scan and reset controls,
the two clocks with the fabric reset, and the AHB-Lite inputs and outputs, each
bus from its LSB. The pins sit at a pitch of 0.384 um, centred on the edge,
from 170.304 um to 219.840 um.

===========================  =====  ==========
Pins                         Count  Positions
===========================  =====  ==========
``scan_in[0..18]``           19     0 to 18
``scan_en``                  1      19
``test_mode``                1      20
``core_rst_n``               1      21
``core_clk``                 1      22
``fabric_clk``               1      23
``fabric_rst_n``             1      24
``ahb_hsel``                 1      25
``ahb_haddr[0..11]``         12     26 to 37
``ahb_htrans[0..1]``         2      38 to 39
``ahb_hwrite``               1      40
``ahb_hsize[0..2]``          3      41 to 43
``ahb_hwdata[0..31]``        32     44 to 75
``ahb_hready``               1      76
``ahb_hreadyout``            1      77
``ahb_hresp``                1      78
``ahb_hrdata[0..31]``        32     79 to 110
``scan_out[0..18]``          19     111 to 129
===========================  =====  ==========
