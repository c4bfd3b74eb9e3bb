Top level: clock tree trials on the repaired RTL
===============================================

The top's tree had not been built since the hot-set table and core reset
repairs. While the sketch was in detailed routing, the top's clock tree
stage ran in a scratch work folder on its placement, with the lane's final
views and the sketch's views from its global route (commit 4a18f0d), with
the flow's own hooks and constraints. Figures are from the stage's repair
log and from an OpenROAD session on each trial's ``4_cts.odb`` (SS, one
corner, placement parasitics, ``constraints/skew_partitioner/flow.sdc``
after ``set ::clock_tree_built 1``).

Trial 1: the flow as it stood
-----------------------------

The repair after the tree started at -468 ps on ``in3_ready`` with 161
failing endpoints and stopped at -249 ps. Two of the causes were the
constraints, one the table's clock gates::

  core_rst_n -> in3_ready      -269.6 ps   286 ps of logic, but the input
                                            delay counts from the register
                                            nearest the mean (689.4 ps)
  scan_en -> u_ahb_slave.*/SE   -96.9 ps   the same latency, under the
                                            core-to-fabric crossing bound
  entry_valid -> g_key[10] ENA  -97.7 ps   gating check, the gate clocked
                                            at 200 ps, its registers at 654

``core_rst_n`` is asynchronous and timed by ``set_max_delay
-ignore_clock_latency``. Its input delay was set with ``at_mean_arrival``,
whose reference pin adds that register's clock latency to the start of
every path; ``-ignore_clock_latency`` takes off the clock latencies of the
two ends but not that. The input delay is now set on the clock itself, in
both modes. ``scan_en`` is held at 0 in sign-off's functional mode, and the
flow's constraints now leave its setup out as the sketch's already do.

Trials 2 to 4: the key gates
----------------------------

Each ``g_key[N]`` gate loads a key register of 32 bits on the replacement
decision, the longest logic in the table (about 740 ps from
``entry_valid``). The tree builder clocks a gate early by the depth of the
tree behind it, so its enable loses that depth against a register's data
input.

==========================================  ===========  ===========  ===========
Trial                                       2            3            4
==========================================  ===========  ===========  ===========
Constraints fixed                           yes          yes          yes
Gates delayed ahead of the gate (20 ps)     13 gates     5 gates      4 gates
Gates ICGx1 to ICGx4 before the tree        no           102          102
North registers out of the south strip      no           no           87
Top register mean after the tree (ps)       676.9        566.3        580.6
Setup before repair (ps)                    -336.4       -237.5       see below
Setup after repair (ps), endpoints          stopped      -14.05, 2    -18.70, 2
Hold buffers                                stopped      5,341        4,345
==========================================  ===========  ===========  ===========

Delaying a gate that arrives early gained only about 27 ps, since the tree
builder had already balanced most branches to within 30 ps. The gate's own
drive mattered more: an ICGx1 took 156 ps to drive its branch's first
buffer. The largest cause was placement: the global placer had left 71 key
registers and 6 write-key registers in the south strip, 160 um from every
load of their outputs, so their gates' trees spanned both strips. A hook
before detailed placement now moves such registers north with the
buffers beside them (``flow/scripts/pre_detail_place_top.tcl``). In trial 4
the data buffers ahead of them stayed south, and the key registers' data
inputs missed by 45.8 ps at placement; the hook now takes those buffers
along too, and the same path reads +226.1 ps at placement.

In trial 4 the key gate of entry 5 took the clock at 357 ps and its
launching register at 588 ps, so the branch behind a compact gate is still
about 220 ps deep. Paths from the key registers had 203 ps of setup to
spare and hold into their data inputs 116 ps, so the key registers now
capture 50 ps after the mean on purpose (``CLOCK_GATE_SKEW``). The select
stage's refresh flags already capture 100 ps late, so this does not widen
the spread of the top's registers.

Trial 6: all of the above
-------------------------

With the data buffers moved too, gates more than 10 ps early delayed
(``CLOCK_GATE_EARLY_PS``) and the key registers 50 ps late, the tree stage
logged::

  Clock gates upsized: 102
  Clock gates delayed: 33, 57 delay buffers
  Top registers at 466.5 ps; the tree needs 102.4 ps more
  setup repair: 235 endpoints, -119.864 ps before, +0.160 ps after (0 failing)

The worst endpoint before and after repair was the key gate of entry 2.
Hold repair inserted 4,168 buffers (6,382 in trial 1) and ended at +10.004
ps against the 10 ps margin.

The same trial's global route stage (``do-grt`` with the top's hooks)::

  overflow:            0 on every layer, 486,479 um, 35,166 nets, 3 min 21 s
  repair_timing:       24 endpoints failing setup before, +1.681 ps after
                       (the same key gate)
  hold:                243 endpoints, 245 buffers, +10.006 ps

Not done
--------

The trials stop after the global route; none was routed in detail. The real build of the top
waits for the routed sketch's views, and the figures above will differ
there.
