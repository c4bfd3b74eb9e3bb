Hot-set table, core reset and HRESETn repairs
=============================================

Four faults moved the RTL and the top's constraints after the design had
been laid out: two in the hot-set table, one in the core reset and one in
the fabric reset's input budget. The repairs are commits a34b984, 27d5b08
and fe0b34c, and the frozen RTL of the trace comparison is now fe0b34c.
Commit 7d43ffa then took a redundant reset term off the table's flush for
timing, with the same function.

Faults and causes
-----------------

Misses of a held key
~~~~~~~~~~~~~~~~~~~~

The table granted one miss a cycle in its select stage and searched only the
granted key in its CAM. A miss of a key that the table held, or that an
offer one or two edges ahead was entering, became a refresh only when it won
the grant, and whichever miss lost was dropped. After a clear, key A on lane
3 and then A again with a new key B on lane 1 one edge later left A at
estimate 1 beside B; with A on lane 1 and, two edges later, A on lane 0 and B
on lane 1, A was refreshed and B was lost with 15 entries empty.

Now every miss is searched in the CAM (one search a lane in the search
stage). A miss found there refreshes its entry. A miss of the key entered at
the last edge joins that entry: in the merge stage against the written key,
in the write stage against the write-stage key of the lane that won the last
replacement, compared a stage ahead. Only the misses left at the write stage
compete round-robin for the cycle's replacement. A refresh whose entry was
replaced in flight is treated as a miss at every stage.

Least entry under refresh
~~~~~~~~~~~~~~~~~~~~~~~~~

The two-cycle mask of the minimum tree's choice held refreshed entries as
well as replaced ones, and a refresh of the victim in the same cycle
cancelled the replacement. A least entry refreshed every cycle or every
second cycle could therefore never be replaced. The mask now holds replaced
entries only, and the candidate must exceed the victim's estimate after any
refresh of the same cycle (pairwise estimate compares made a stage ahead).
The reference model had both rules and follows the repaired ones; its
self-check passes.

Core reset into synchronous-reset logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchronizer cleared both stages asynchronously, and its output is
the synchronous reset of every core flop. A fall of ``core_rst_n`` was then
sampled by each flop at its own edge, so a splitter write could reach three
lanes and end OKAY. The synchronizer now asserts at a clock edge too, so
every core flop, and each partition through its retiming flop, takes the
reset as a timed register path. The tuple port stages alone also take the
pin (``port_reset_n``), so ``inL_ready`` still falls with the pin and
``outL_valid`` at the first edge. The 16-cycle minimum core reset still
covers the longer assertion (specification, "Reset lengths").

HRESETn budget
~~~~~~~~~~~~~~

``fabric_rst_n`` had a 750 ps input delay against the AHB-Lite budget of
1.1 ns. It now has 1100 ps, and its path into the core's fabric-reset
synchronizer is bounded to the next ``fabric_clk`` edge (2500 ps from the
reference edge, 1400 ps for the path), since the flag only has to reach the
core before the request toggle that the same reset clears. Shift mode takes
the same 1400 ps after its 3000 ps input delay.

Tests
-----

The hotset run of the bench now also runs ``table_refresh`` (72 cases on an
empty table, 12 on a full one) and ``least_replace`` (refresh every 1, 2 and
4 cycles). ``reset_splitter`` needs forces inside the design, so it runs
under a probe top (``make reset-splitter-probe``). On the RTL of commit
fdee845::

  table_refresh empty table, spacing 1: A on lane 0, then A on lane 0 and B on lane 1: A 2042a3c1 entry 0 estimate 1, B 9f75fb25 entry 1 estimate 1; expected A at estimate 2 and B at estimate 1
  least_replace, least key every 1 cycles: new key d39f2e48 offered 64 times from estimate 33 up, not in the table; entry 15 holds 842e56fa at 72. Expected the new key in entry 15, whose key 842e56fa stayed below it (9 to 72)
  reset_splitter: core reset 5.60 cycles after the write was taken, skew 0.50 cycles: OKAY, SPLITTER[5] reads 22222222, lanes 0 to 3 use 22222222 22222222 11111111 22222222; expected 22222222 everywhere

42 of the 72 empty-table cases and 6 of the 12 full-table cases lost an
offer, and 12 reset phases split the lanes. On commit fe0b34c every case
passes, the probe reports 140 skewed resets, and ``signoff --only
design,bench`` passes (16 of 16 items, the 12 runs 41 s together). The fourth
fault's check is sign-off's own port budget against the locked limits, which
``signoff run --early`` on the top's netlist passes.

On commit e6acff7 with the earlier bench, ``signoff --only
lock,design,bench,coverage,mutants`` passed: mutants 26 of 30 (2 proved
equivalent) and 17 of 20.

Top placement
-------------

The top's synthesis grew from 22,698 to 27,179 cells (commit fe0b34c), most
of it the four CAM searches. Placements with ideal clocks, read at SS with
placement parasitics:

=======================  =========  ============  ===========================================
RTL, synchronizer        WNS (ps)   TNS (ps)      Worst path
=======================  =========  ============  ===========================================
27d5b08, placer's        -34.0      -38.0         minimum tree to lane 0's least estimate pin
fe0b34c, placer's        -258.8     -13,771.2     synchronizer at the west edge beside the
                                                  sketch to the table's merge stage
fe0b34c, hook, east      -343.4     -17,919.5     synchronizer at the east edge, same cause
fe0b34c, hook, middle    -340.3     -6,266.2      synchronizer in the north channel through
                                                  the command decode to the select stage
=======================  =========  ============  ===========================================

The first two placements differ only in how two compares are declared
(commit fe0b34c, for Icarus); the global placer left the synchronizer at the
west edge in the second. A hook now places it in the middle of the north
channel; its first try took a short row beside the sketch at the east edge.
With the synchronizer in the middle the worst path showed the cause that
placement does not remove: the synchronizer's output passed the bank's
realignment and command decode (``clear_start``) on its way to the table's
flush, where the term is redundant, since the flush takes the core reset
itself. The path then ran 1457 ps to the select stage, which the placer had
put beside the sketch's east edge, between the lanes' offer pins and the
rest of the table. Commit 7d43ffa takes the term out of ``clear_start``.

On commit 7d43ffa, with the synchronizer at (198.29, 161.46) um, the
placement meets setup with ideal clocks: WNS +42.2 ps, TNS 0, the worst
endpoint the clear sequence's ``clear_hold``, then clock gate enables and
the table's write stage (entry estimates and keys, +46 ps). The fabric
reset's path into the core synchronizer arrives at 1179.7 ps against its
bound of 2500 ps (1278.7 ps to spare after the library's setup), and
``core_rst_n`` reaches ``inL_ready`` through logic with 236.5 ps to spare
against its 706 ps. The synthesized top has 26,975 cells.
