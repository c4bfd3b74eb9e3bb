Lane partition clock tree, accept gates
=======================================

Five runs of ``make cts-lane_partition`` went after the accept path, which
ended 68 ps short at the clock tree once synthesis stopped nesting its own
gates behind the RTL's. Each figure is the flow's own, at the slow corner
with placement parasitics, after setup repair.

In the first run the accept input reached the enables of the stage gates
after 111 ps of logic, but the tree clocked those gates at 133 ps, 125 ps
ahead of the register mean of 258 ps, and ICGx1 (RVT) needs 63 ps of enable
setup at SS::

   1157.9 v input external delay (900 ps after the register mean)
   1279.3 ^ u_gate_stage4_key.u_cell/ENA (ICGx1_ASAP7_75t_R)
   1309.1   clock network delay (propagated) at the gate: 133.1
    -62.9   library setup time
    -68.1   slack (VIOLATED)

Data enables in place of the eleven accept-driven gates made it worse. The
enable then fans out to 600 registers through three buffer levels, and the
enable multiplexers merge into the stage logic (-83.5 ps, 655 endpoints).
That RTL change was taken back.

Cloning each accept gate per cluster of 16 registers, with SLVT gates,
helped less than expected: the tree builder put two buffer levels behind
even 16 sinks, so the clones were still clocked at 130 ps (-46.7 ps).

The fix that held is a hook after the tree
(``flow/backend/post_cts_lane.tcl``). It removes the tree behind each of the
43 accept gates, lets the gate (ICGx2, SLVT) drive its cluster directly, and
adds clock delay buffers ahead of the gate until its registers reach the
register mean. The stage gates aim 15 ps later, which their enables need::

    Accept gates driving their registers directly: 43
    Register mean: 254.2 ps
    u_gate_stage2_compare.u_cell: 3 delay stages, registers at 261.4 ps
        final |  0 |  28 |  2 |  2 |  1 |  +0.0% |  -7.461 |  -7.5 |  -13.4 |  6 | u_gate_stage2_compare.u_cell/ENA

===============================  =========  ===========  ==========
Run                              Setup WNS  Failing      Hold
                                            endpoints    buffers
===============================  =========  ===========  ==========
Gates, no nesting                -68.1 ps   10           3,176
Data enables                     -83.5 ps   655          3,027
Clones of 16, SLVT               -46.2 ps   39           2,621
Leaf gates at the mean           -13.7 ps   24           2,693
Leaf gates, stage gates +15 ps   -7.5 ps    6            2,847
===============================  =========  ===========  ==========

The last run went on to routing with the six enables 7.5 ps short at this
stage. Routed and extracted timing is in the sign-off records. From the third
run on, lane inputs are held 20 ps past the reference edge (their drivers
are registers of the sketch or the top), and hold buffers fell from about
3,000 to between 2,600 and 2,850. Those runs also differ in their gates, so
the share of each change was not separated. Hold repair still adds about 2,800
buffers, 7.8% of the area; the broadcast inputs and scan links between
branches of the tree are the main endpoints. Clock arrivals at the
registers spread over 88 ps (192 to 280 ps).
