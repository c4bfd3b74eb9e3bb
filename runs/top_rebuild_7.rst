Top rebuild 7: from the clock tree on the hold ECO sketch's views
=================================================================

The sketch's hold ECO (``sketch_hold_eco_1.rst``, commit 7b252db) changed
the sketch's views, so ``make final-skew_partitioner`` rebuilt the top from
its clock tree on 2026-12-26, with the M6 strips of commit 063c6a8 (0.3 um
along every partition edge, kept clear before the first detailed route).
The lane and the top's placement were unchanged. Eight threads, beside the
sketch's own stages and sign-off.

==========================  ================  ==============================
Stage                       Finished          Result
==========================  ================  ==============================
Clock tree                  02:50             top registers at 578.1 ps SS
Global route                02:58
Detailed route              03:56 (57 min)    2 markers left (net12971)
ECO (timing and routing)    04:39 (44 min)    473 swaps; 4 router markers
GDS                         04:42
==========================  ================  ==============================

Detailed route: 16,228 violations after the first iteration, 2 from the
fifth on, both on net12971 (``wire12974/A`` north of lane 3 to
``wire12975/Y`` east of it)::

  violation type: Metal Spacing
      srcs: inst:u_lane3 net:net12971
      bbox = (384.0480, 38.0160) - (384.1100, 38.0480) on Layer M6
  violation type: Short
      srcs: obstruction:  net:net12971
      bbox = (384.1100, 38.0160) - (384.1790, 38.0480) on Layer M6

The net climbs from M5 to M7 through a via stack at x = 384.13 um, 0.08 um
east of lane 3's M6 obstruction and inside the strip. The strip kept the
router off that track no better than the routing ECO's strip of the build
before; the router left the markers through every iteration.

ECO (``flow/skew_partitioner/eco_timing.tcl`` and ``eco_route.tcl``), in its
own view::

  ECO before: worst setup -53.2 ps (functional), worst hold -33.9 ps and hold TNS -1243.5 ps (scan enable free), 1 slew and 0 capacitance violations
  ECO after: worst setup 2.7 ps (functional), worst hold 2.5 ps and hold TNS 0.0 ps (scan enable free), 1 slew and 0 capacitance violations

The routing ECO gave the slew driver ``place5671`` a BUFx4f SLVT and routed
net12971 again with a strip on M6 along lane 3's east edge; the router ended
with 4 markers on net12971 at y = 31.8 um, one track pair lower.

Sign-off
--------

``signoff run signoff/skew_partitioner.toml -j 6 --record``
(``build/signoff_all/skew_partitioner``, 43 min): SIGNOFF FAIL, 25 checks
pass, among them slack (36 of 36: setup +2.9 ps, hold +2.9 ps at FF in both
modes, from lane 0's ``offer_estimate[1]`` into ``select_estimate[1]``),
clocks (port register skew 51.2 ps, clock slew 38.4 ps), electrical,
crossings, equivalence, LVS, gate simulation, mutants (27 of 30 and 17 of
20), coverage and power. Failed:

- routing: ``rules/Metal_Spacing/M6`` 1 (``inst:u_lane3 and net12971 at
  384.079 31.824 um``) and ``rules/Short/M6`` 1 (net12971 and the strip);
- drc: M2.S.6 1 and M3.S.6 9 in 152 of 760 windows, all inside the
  sketch's outline (6.048 to 384.048 um by 72.36 to 160.92 um): the
  sketch's clock ECO markers.

Open (pending): ir, VDD 11.913% and VSS 9.643% at the sketch's supply pin
middles, the ``tool:`` rows, tried again with the same figures; levels,
since the sketch's own run is FAIL.

The project's checks on this build (run directly, not through make, since
the build was current): ``scripts/flat_timing.py`` fails (setup -5.71 ps at
SS into lane 0's collector, hold -7.42 ps at FF from lane 0 into the hot-set
table, core skew 198.7 ps, lane to sketch 144.6 ps; accept loop +210.75 ps,
bank loop +6.65 ps); ``scripts/check_layout.tcl`` passes every check of the
top; ``scripts/scan_shift.py --stage final`` passes on all three levels;
``scripts/ir_partition_feed.py`` passes (VDD 1.046%, VSS 1.105%).
