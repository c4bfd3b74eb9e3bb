Sketch clock items: ECO trial on the routed database
====================================================

The sketch's sign-off stays OPEN on its clocks alone: clock slew of 133.7 ps
at TT on 20 register clock pins (limit 60 ps) and port register skew of
64.7 ps at SS on 3 of 597 port registers (limit 58.8 ps). Causes are in
``sketch_clock_trial.rst``. This trial tried to close both by an ECO on the
routed database (``eco.odb`` of the build at commit 8705325) instead of a
new tree. It ran in a separate folder with its own scripts, four threads
and a 19 GB stop; nothing of it is in the sources, and the sketch was not
rebuilt.

Port register skew
------------------

A decision session with extraction searched one-flavour threshold voltage
swaps on the outliers' clock paths, leaf buffer first, and kept a swap only
where the port registers' total excess over 50 ps fell and setup and hold
stayed above their floors. Eight swaps came out, none of which needs
routing:

=======================================================  ===========
Clock buffer                                             Swap
=======================================================  ===========
``clkbuf_leaf_33_core_clk_regs``                         LVT to SLVT
``clkbuf_leaf_31_core_clk_regs``                         LVT to SLVT
``clkbuf_leaf_54_core_clk_regs``                         LVT to SLVT
``clkbuf_leaf_51_core_clk_regs``                         LVT to SLVT
``clkbuf_leaf_358_core_clk_regs``                        LVT to SLVT
``clkbuf_leaf_46_core_clk_regs``                         LVT to SLVT
``clkbuf_5_6__f_core_clk_regs``                          LVT to SLVT
``clkbuf_2_3__f_`` of ``gen_entry[2].u_clock_gate``      LVT to RVT
=======================================================  ===========

``signoff run --only clocks,slack`` on a work tree whose ``final.odb`` was
the swapped database:

=========================  ======================  ======================
Item                       Before (build 8705325)  After the swaps
=========================  ======================  ======================
Port register skew, SS     64.7 ps, 3 over         55.6 ps, 0 over
Port register skew, TT/FF  56.3 / 51.1 ps          45.7 / 44.5 ps
Clock slew, TT             133.7 ps, 20 over       133.7 ps, 20 over
Worst setup, SS            +10.4 ps                +10.4 ps (36 of 36)
Worst hold, FF             +1.7 ps                 +1.7 ps
=========================  ======================  ======================

The worst port register (``stored_tag[2]``) ends 3.2 ps inside the limit.

Clock slew
----------

The same session planned 12 clock buffers (BUFx12) at the centres of the far
sink clusters of 9 leaves, among them ``clknet_1_1_0__072471_`` with eight
registers 59.5 um from its driver. They legalised without a failure, but
none of the routing attempts produced a database:

================================================  =========================================
Attempt                                           Result
================================================  =========================================
Incremental global route, then detailed_route     whole block routed again; 12.9 GB at 10%
                                                  of the first pass after 5.5 min; stopped
Pin access before the edits                       same, after 10 min of pin access; stopped
Guides kept only on the changed nets              first pass at full-block pace; stopped
Every other net held as special wiring            21 nets routed to one M2 short in 8 min
                                                  51 s (8.6 GB), then signal 11 in
                                                  ``drt::io::Writer::updateDbAccessPoints``
Special wiring, cell pins off the held nets       pin access over 110,000 instances 7 min
                                                  45 s, then past 19 GB; stopped
Special wiring with ``-no_pin_access``            assertion abort in ``GuideProcessor``
================================================  =========================================

Not measured, because no buffered database exists: markers after routing,
and slew, port skew and timing after buffering.

Conclusion
----------

The swaps alone would close port register skew but leave the sketch OPEN
on clock slew, and any change to the sketch's database sends the top back
to its tree (the top is balanced to the sketch's views). They were therefore
not taken into the build. The leaf steps of ``sketch_clock_trial.rst`` at
the next sketch tree remain the route to clock slew; the swap search above
is to follow them if port register skew is still over.
