Skew partitioner specification
==============================

The skew partitioner tags every tuple of a hash join with one of 32 output
buckets. Four lanes each take one tuple per cycle, a 32-bit dictionary-encoded
key and a 64-bit row ID, and return it with a bucket, a hot flag and a 6-bit
hot-set index. A count-min sketch counts the keys, and a table of the most
frequent keys (the hot set) marks heavy hitters. Hot keys are spread
round-robin over a programmed group of buckets, so that no join engine
receives a skewed share. The query accelerator carries eight of these blocks,
one per hash-join engine.

The block is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts. It is
a top level with two hardened partitions, the lane partition, placed four
times, and the sketch partition, which holds the 24 counter SRAMs. This
document is the plan that you build, place and sign off from. What is seen at
the ports and registers is specified in the interface specification, which is
what you verify against.

Function
--------

Each lane hashes the key with three fixed H3 hashes, one per sketch row. Each
hash gives a bank (3 bits), a word (6 bits) and a counter slot (2 bits). In
parallel the lane finds the key's range bucket among 31 programmed splitters
and matches the key against its copy of the hot-set keys (a CAM). The lane
then sends one increment request per row to the sketch. When the sketch
accepts the three requests, the tuple moves on and leaves the lane with its
bucket. A hot tuple gets the bucket that is its range bucket plus a
round-robin offset, modulo 32, where the offset runs over the programmed group
width.

The sketch has three rows of eight banks. Each bank is a 64-word macro of four
16-bit saturating counters per word. Every accepted tuple adds one to one
counter in each row. The three updated counts return to the lane, which takes
their minimum as the key's estimate and offers it to the top.

The top keeps the hot-set table. An offer from a key already in the table
refreshes its estimate. An offer from a new key replaces the least entry when
its estimate is larger. Every change is broadcast to the CAMs of all four
lanes. The top also holds the edge staging of the tuple streams and a 32-bit
AHB-Lite slave for the splitters, the group width, the sketch clear and
read-back of the table.

Peak throughput is four tuples per cycle. The sustained workload must reach
3.6 tuples per cycle on uniform and on Zipf-1.0 keys, and the uncontended
latency must be at most 14 cycles port to port.

Levels and names
----------------

The sizing parameter is ``HOT_ENTRIES``, the number of hot-set entries (32
planned, 16 to 48 accepted). It is 16, set after the first synthesis. With 32
entries the levels came to about 200,000 cells: 88,951 for the sketch in the
flow's first synthesis (with the queue depth still at 8), and by Yosys
estimates about 21,000 for each lane and 31,000 for the top. Of the accepted
values, 16 brings the total nearest the planned 115,000. The sketch's size
does not depend on ``HOT_ENTRIES``.

================  ==========================  ====================  ===============================
Level             Module and instances        Cells planned         Cells from synthesis
================  ==========================  ====================  ===============================
Top               ``skew_partitioner``        11,000 of its own     23,348 of its own, of which
                                                                    4,452 flops and 102 clock gates
Lane partition    ``lane_partition``,         20,000 each           12,542 each, of which 4,061
                  ``u_lane0`` to ``u_lane3``                        flops
Sketch partition  ``sketch_partition``,       24,000 and 24 macros  77,644, of which 12,218 flops,
                  ``u_sketch``                                      408 clock gates and 24 macros
**Total**                                     115,000               151,160
================  ==========================  ====================  ===============================

The figures are from the flow's synthesis of each level. Since synthesis
adds no clock gate behind one of the RTL's own gates in the lane and the top,
those levels take a few hundred data enables more than in the first
placements. The total exceeds the planned 115,000 cells by 36,000. The sketch
is 3.2 times its planned size, because its 24 queues each take four inserts a
cycle with the same-word merge, while each lane is about two thirds of its
plan. The design was neither padded nor cut to meet the figure. The sketch
holds 71,873 cells without buffers, just within 1.5 times the 48,000 of its
limits. Each level's limits are in ``signoff/NAME.limits.toml``.

Every size comes from the package ``skew_partitioner_pkg``. The hardened
partitions are instantiated without parameter overrides, so a size is changed
in one place. The ECO revision is the variant ``eco`` of the sketch partition
and of the top.

Clocks, resets and modes
------------------------

================  =============================================  ==========================  ===========
Name              Kind                                           Function mode               Shift mode
================  =============================================  ==========================  ===========
``core_clk``      Clock of the whole core                        1.176 ns, 35 ps setup and   10 ns
                                                                 8 ps hold uncertainty
``fabric_clk``    AHB-Lite HCLK, asynchronous to ``core_clk``    2.5 ns, 75 ps setup and     10 ns
                                                                 8 ps hold uncertainty
``core_rst_n``    Core reset, active low                         asserted asynchronously,
                                                                 two-stage synchronizer
                                                                 on both edges
``fabric_rst_n``  AHB-Lite HRESETn, active low                   deasserted synchronously
                                                                 to ``fabric_clk``
``scan_en``       Scan shift enable                              0                           1
``test_mode``     Synchronizer bypass                            0                           1
================  =============================================  ==========================  ===========

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
Only the top has ``fabric_clk``, and only its AHB-Lite slave runs on it.

No ASAP7 scan flop has an asynchronous reset, so every reset is synchronous.
Only control state is reset: valid bits, pointers, counters, state machines
and the group width. Datapath flops (keys, row IDs, counts, splitters, CAM
keys) are qualified by their valid bits and are not reset. ``fabric_rst_n`` is
already synchronous to ``fabric_clk``, so the fabric domain uses it directly
and can take an access in the first cycle after it. Only its copy into the core
domain passes a synchronizer. In ``test_mode`` both synchronizers are bypassed,
so that the reset pin controls reset during scan capture.

The core reset is synchronized on assertion as well as on release, so every
core flop takes it at the same clock edge as a timed register path, and each
partition takes it one cycle later through its retiming flop. A register
write executed before that edge therefore reaches every lane, and one
executed after it never does. Only the top's tuple port stages also take the
pin itself, so that ``inL_ready`` falls at once and ``outL_valid`` at the
first edge.

A core reset starts a sketch clear. The accept stays low while all 64 words of
the 24 macros are written to zero, so the sketch never counts from power-up
contents. Each reset's effect at the ports, and its exit latency, are in the
interface specification.

Reset lengths
~~~~~~~~~~~~~

Each reset must be long enough for every synchronizer and handshake that it
clears. The table adds up the cycles for each.

=============================  ================================================  ==================
Reset                          What it must cover                                Minimum low time
=============================  ================================================  ==================
``core_rst_n``, core side      Synchronizer (2 and 1 for sampling), so the       16 ``core_clk``
                               core is in reset. An AHB request toggle
                               launched up to 3 ``fabric_clk`` cycles (7.5 ns,
                               7 core cycles) after that, before the fabric
                               sees the core-in-reset flag. Its synchronizer
                               into the core (3), so the request follower is
                               loaded after the last toggle. Margin of 3.
``core_rst_n``, fabric side    Synchronizer of the core-in-reset flag (2 and     6 ``fabric_clk``
                               1 for sampling), then the two-cycle ERROR
                               response of an access refused by the flag, and
                               1 of margin.
``fabric_rst_n``, fabric side  One edge to reset the slave and its request       4 ``fabric_clk``
                               toggle. Four cycles (10 ns) also cover the 8
                               core cycles (9.4 ns) below.
``fabric_rst_n``, core side    Synchronizer of the fabric-reset flag (2 and 1    8 ``core_clk``
                               for sampling), the reset request toggle through
                               its synchronizer (3), one cycle in which the
                               follower and acknowledge are loaded from it,
                               and 1 of margin.
=============================  ================================================  ==================

After a fabric reset the slave holds its first request toggle until four
``fabric_clk`` cycles (10 ns, more than 8 core cycles) have passed, so the core
side has left realignment before it can see a new request. Both clocks must run
during either reset.

Pipeline
--------

A tuple passes seven registers between its input and output transfers: the
top's input staging, the lane stages L0 to L4, and the top's output staging.
The uncontended latency is therefore 7 cycles, within the 14 allowed.

Lane partition
~~~~~~~~~~~~~~

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
L0     Two-entry skid buffer. The ready sent to the top comes from a flop, so the
       accept never reaches the top.
L1     Capture from L0. Three H3 hashes give bank, word and slot for each row.
       First half of the 31 splitter compares.
L2     Range bucket as the number of splitters not above the key (a population
       count, so any splitter set gives a defined bucket). CAM match against
       ``HOT_ENTRIES`` entries gives hot and the hot index. Bank selects are
       decoded to one-hot and registered.
L3     The three row requests (one-hot bank, word, slot and a 4-bit tag) go to
       the sketch, and the accept returns in the same cycle. Hot bucket from
       the entry's round-robin offset.
L4     Output register towards the top's output staging.
=====  ==========================================================================

L1 to L3 hold when the lane is refused, when L4 is full, or when the collector
entry of the next tag is busy. The last two come from registers at the start of
the cycle, so only the accept is late, and it stops at the lane's own clock gate
enables and the L0 pop. Pipeline registers hold through integrated clock gates
(``clock_gate``), one gate for 32 to 64 flops, placed beside their flops.

The collector has 16 entries indexed by tag. It gathers the three returned
counts, takes their minimum and offers the key, the estimate, the hit flag and
the index to the top, one offer per cycle. A hit always offers. A miss offers
only when its estimate exceeds the least estimate that the top broadcasts.
When several tags are complete, the collector releases the oldest first,
searching round robin from the tag after the last one issued. Tags are issued
in order, so the oldest tag is also the next one that the lane issues, and the
lane holds while its entry is busy. Releasing the lowest tag first would keep
that entry waiting behind newer tags once the tag count wraps.

Sketch partition
~~~~~~~~~~~~~~~~

===============  ===============================================================
Stage            Work
===============  ===============================================================
Accept           For each of the 24 queues, count the lanes whose one-hot bank
                 selects it and compare the count with registered room flags.
                 A lane is accepted when each of its three queues has room for
                 every lane requesting it.
Push             Accepted requests are registered and inserted one cycle
                 later, so only the decision is in the loop. A request merges
                 into the newest entry of its word when that entry has no
                 request from the same lane. Room counts entries, never merges.
B1               The head is popped when every lane in it has a return credit,
                 and the macro is read. The match with the word written in the
                 same cycle is registered for forwarding.
B2               Read data, or the previous write data when the word matches,
                 plus the merged increments (0 to 4 per slot), saturated at
                 65535, written back. Each lane's return is written into one of
                 its two B3 slots.
B3 and return    Per row and lane, a round-robin arbiter over the eight banks
                 drives a registered return port.
===============  ===============================================================

A bank takes one entry per cycle, so a hot word updates every cycle and the
read-modify-write never stalls. A credit for each lane's two B3 slots is
reserved at the pop and freed by the grant of the same cycle, so no return is
lost or overwritten.

The sketch registers ``clear_hold`` as it enters, because the hold comes from
a top flop across the channel and would otherwise join the accept loop. The
accept is therefore held from one cycle after ``clear_hold`` rises until one
cycle after it falls.

Top
~~~

The top has a two-entry skid buffer on each tuple stream at the south edge, so
every tuple port is registered. ``inL_ready`` is the staging flop gated by the
synchronized core reset, and ``outL_valid`` comes from a flop.

The hot-set table holds ``HOT_ENTRIES`` entries of key, 16-bit estimate and
valid, with a master CAM and a pipelined minimum tree that broadcasts the least
estimate to the lanes. A replacement takes the first empty entry, found in one
cycle from the valid bits. Only a full table uses the tree, whose choice lags
the table by two cycles, so its least entry is skipped when it was replaced
within that time. A refresh only raises an estimate, so an entry refreshed in
that time is still taken, when the candidate exceeds its estimate after any
refresh of the same cycle. Every miss is searched in the CAM, and a miss of a
key that the table holds, or that a replacement of the last two edges
entered, refreshes that entry. Only the other misses compete for the one
replacement of a cycle, round-robin over the lanes. Each replacement is
broadcast to the lanes from the same signals that write the entry. Its refresh and replacement rules are given in
the interface specification.

An AHB-Lite access crosses into the core by a request toggle, with its address
and data held stable, and returns by an acknowledge toggle, with the read data
and a status bit held stable beside it. The core sets the status when it
executes an access, and clears it only when a reset realigns the acknowledge
over an access that was not executed. Neither reset clears it otherwise. The
slave waits for the acknowledge even when a core reset arrives and answers
OKAY or ERROR from the status, because a write that the core executed just
before the reset could not otherwise be told apart from one that it never
saw. The slave sends no toggle while it sees the core-in-reset flag or while
an acknowledge is outstanding. The responses that follow are given in the
interface specification.

The two single-cycle loops
--------------------------

Accept loop
~~~~~~~~~~~

The accept loop starts at a lane's request flops, crosses into the sketch to
the accept logic at the centre of its south edge, and returns to the lane's
clock gate enables. It is timed flat at SS against the 1,176 ps period.

===================================================================  ======
Segment                                                              ps
===================================================================  ======
Lane request flop (SDFHx1 clock to output 80 to 93 ps) and port      125
buffer
Lane pin to accept logic, up to 150 um of repeated M4 to M6          110
Accept logic                                                         200
Reserve for the ECO                                                  150
Accept logic back to the lane pins, up to 150 um                     110
Fanout of the advance to about 700 flops through clock gates         160
Clock gate enable setup (ICGx1 59 to 63 ps), gate clocked ahead of   100
its flops
Uncertainty 35, OCV about 45, skew between lane and sketch up to 50  130
**Total**                                                            1,085
===================================================================  ======

The loop leaves 91 ps of slack. The gate line assumed gates clocked at most
100 ps ahead of their registers. The tree builder clocked them 125 ps ahead
with ICGx1 (RVT), so the accept gates are built as described under "Clock
tree". It ends at the lane's own registers because the
L0 skid buffer keeps the accept out of the top. The 50 ps skew between a lane
and the sketch is tighter than the 100 ps allowed across the hierarchy and is
planned in the clock tree below.

Bank loop
~~~~~~~~~

The bank loop is the read, forward, increment and write of one word inside the
sketch partition. The macro has only a typical Liberty view, so this table is
an estimate until the macro is characterized at SS.

=================================================================  ======
Segment                                                            ps
=================================================================  ======
Macro clock to read data, 218 typical with a 10% derate            240
Forward multiplexer                                                35
Increment and saturate                                             220
Route and macro write setup                                        90
Uncertainty, OCV and skew between macro and flops                  110
**Total (estimate)**                                               695
=================================================================  ======

The loop leaves 481 ps of slack. If the kit's SS to TT cell delay ratio of
1.47 applied to the macro, its read would take about 320 ps and the loop about
775 ps, which still leaves 401 ps.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition is closed on its own against input and output delays taken
from the accept loop. The loop table above gives the first split, and the
first placements moved it. The lane met its accept fanout of 321 ps with
88 ps to spare, and the sketch missed its 485 ps from request to accept by
89 ps ("Lane partition placement", "Sketch partition placement"), so 80 ps
moved from the lane to the sketch. Each budget includes the 5% OCV derate of
its own segment. The clock uncertainty of 35 ps is set on the clock itself,
and the 50 ps skew and the 150 ps ECO reserve are held outside both
partitions. The loop still sums to the period.

==================================================  ==========  ===========  ======
Accept loop segment                                 Loop table  First        Now
                                                                placements
==================================================  ==========  ===========  ======
Lane request flop and port buffer                   125         135          135
Sketch, request pins to accept logic and back       420         485          565
Reserve for the ECO                                 150         150          150
Skew between lane and sketch                        50          50           50
Lane accept fanout and clock gate enable setup      260         321          241
Clock uncertainty                                   35          35           35
OCV                                                 45          in segments  in segments
Slack                                               91          0            0
**Total**                                           1,176       1,176        1,176
==================================================  ==========  ===========  ======

The return ports lie outside the loop, since both ends are flops. Each return
flop gathers from eight banks spread across the sketch's width, so it cannot
sit beside its pin, and the first placement needed 356 ps from the clock to
the pin ("Sketch partition placement", run 2). The returns therefore get
400 ps in the sketch and 110 ps across the channel, which leaves the lane
631 ps for its tag decode and write enable. Every other partition port is a
flop at both ends and gets 235 ps on the sending side and 110 ps across the
channel. The table gives the constraints that the partitions use, where an
output that must leave by t ps has an output delay of 1,176 - 35 - t ps.

=========  ===========================================  ==============================  =========================
Partition  Ports                                        Constraint                      Derivation
=========  ===========================================  ==============================  =========================
Lane       ``req_*`` outputs                            Leave by 135 ps (1,006 ps)      Launch segment
Lane       ``accept`` input                             Arrives at 900 ps               135 + 565 + 150 + 50
Lane       ``ret_*`` inputs                             Arrive at 510 ps                400 + 110
Lane       Tuple streams, broadcasts, ``rst_n``         Arrive at 345 ps                235 + 110
Lane       Tuple streams, offers, ``drained``           Leave by 235 ps (906 ps)        Sending side
Sketch     ``lane*_req_*`` inputs                       Arrive at 135 ps                Launch segment
Sketch     ``lane*_accept`` outputs                     Leave by 700 ps (441 ps)        135 + 565
Sketch     ``lane*_ret_*`` outputs                      Leave by 400 ps (741 ps)        356 placed, rounded up
Sketch     ``clear_hold``, ``rst_n`` inputs             Arrive at 345 ps                235 + 110
Sketch     ``clear_done`` output                        Leave by 235 ps (906 ps)        Sending side
Both       ``scan_en``, ``scan_in``, ``scan_out``       353 ps in and out               30% of 1,176 ps
Both       Every port, shift mode                       3,000 ps in and out             30% of 10 ns
=========  ===========================================  ==============================  =========================

For hold, every lane input is held 20 ps past the reference edge, since each
is driven from a register of the sketch or the top whose clock to output at
FF is about 20 ps, in the shift mode as in the functional one. Every other
minimum delay is zero. The held inputs took
the lane's hold buffers from about 3,000 to about 2,700 at the clock tree
("Lane partition clock tree, accept gates"), and flat timing checks the
real paths.

The ECO revision of the sketch takes the 150 ps reserve, so its accept must
leave by 850 ps (291 ps output delay), with the lanes unchanged. The partition
budgets spend the loop's slack, so flat timing is what signs the loop off.

At the top, the tuple ports have 470 ps input and output delays, which leaves
671 ps between each tuple pin and its staging flop. The AHB-Lite ports have
1.1 ns, which leaves 1,325 ps in the fabric domain.

Floorplan
---------

::

   north: AHB-Lite, clocks, resets, scan
   +--------------------------------------------------------------------+
   | top strip: hot-set table, AHB-Lite slave, crossings, synchronizers |
   +--------------------------------------------------------------------+  channel
   | sketch: 24 macros in one row along its north edge, bank logic      |
   | below them, queues, accept logic and return arbiters along its     |
   | south edge                                                         |
   +--------------------------------------------------------------------+  channel
   | lane 0      |  | lane 1      |  | lane 2      |  | lane 3          |
   +--------------------------------------------------------------------+
   | top strip: edge staging                                            |
   +--------------------------------------------------------------------+
   south: tuple pins in lane order

The shuffle fabric abuts the south edge, so the four lanes sit side by side
above it in lane order, and the sketch sits above the lanes. The top keeps a
strip along each long edge. Channels between partitions are at most 12 um wide.

Area and outline
~~~~~~~~~~~~~~~~

The flow sizes each partition from its synthesized netlist at its
utilization target, counting every flop as the scan flop that replaces it and
adding the macro area to the cell area. The width of each partition is fixed,
and its core height is rounded up to 2.16 um (a pair of rows on the M4 and M6
grids). The die of each
partition has a margin of 1.08 um around its core. The widths and strips are
set in ``flow/common.mk``.

==================  ===============  ============================  ============  ==================================
Region              Planned          From the flow                 Utilization   Source
                                                                   at placement
==================  ===============  ============================  ============  ==================================
Lane (each)         86 x 56 um,      84.24 x 51.84 um core in an   56.3%         "Top level placement"
                    4,800 um2        86.4 um wide slot                           (partition rerun)
Sketch              380 x 61 um,     375.84 x 86.40 um core,       52%           "Top level placement"
                    23,000 um2       378 um wide                                 (partition rerun)
Channels            12 um            10.8 um                                     ``flow/common.mk``
Top side strips                      6.048 um each side                          ``flow/common.mk``
Top south and       380 x 9.5 um     4.32 um south, 2.16 um north                "Top level placement"
north strips        in all           and channel
Outline             380 x 152 um,    390.10 x 172.80 um, 2.26:1                  "Top level placement"
                    2.5:1
==================  ===============  ============================  ============  ==================================

The lane row sets the width. Four lane slots of 86.4 um and three channels of
10.8 um give the sketch's 378 um. The lane's cells at 56% fit in a 51.84 um
core. The sketch's cells and 5,618 um2 of macros at 52% take an 86.40 um core,
25 um taller than planned, because its cell count is 3.2 times the plan.

The top adds a 6.048 um strip on each side, so the outline is 390.1 um wide.
Its height is the south strip, the lane row, a channel, the sketch, a channel
and the north strip, 172.80 um in all. The outline is therefore 2.26 to 1,
short of the planned 2.5 to 1. Reaching 2.5 to 1 would need lanes about
99.4 um wide and a sketch about 430 um wide, which lengthens the request,
accept and return runs inside the sketch by about 50 um, so the taller sketch
was kept. This is an open item of the floorplan.

Pins and macros
~~~~~~~~~~~~~~~

All 832 tuple pins sit on the south edge and the AHB-Lite, clock, reset and
scan pins on the north edge, in the order given in the pin order document. Each
lane's group of pins lies below that lane.

The 24 macros (``fakeregfile_64x64``, 8.36 x 28 um) stand in one row along the
sketch's north edge, about 201 um of macro width with their signal pins on the
left edge on M4. They are placed in pairs at a pitch of 31.32 um. The west
macro of each pair is mirrored, so both face their pins into a 13.52 um column
of bank logic between them. The macros are ordered bank by bank, so each row's
eight banks spread over the whole width and a return arbiter, which serves one
row and one lane, can sit near its lane. Ordering them row by row put the
arbiters up to 250 um from their lanes ("Sketch partition placement", run 1).
The sketch's south edge is kept free of macros because the request and return
buses cross there. Each lane's request and return pins sit on its north edge
directly below the matching sketch pins, so a crossing is a straight vertical
wire across the channel, and the long run is horizontal inside the sketch.
Top signals cross the partitions on M7 only.

Repeater spacing
~~~~~~~~~~~~~~~~

The requests of lanes 0 and 3 travel up to 150 um inside the sketch to the
accept logic at its centre, and the accept returns the same way. A wire's
resistance and capacitance per unit length, and the delay they give, grow as
R'C'l\ :sup:`2` ("On-Chip Data Communication", Schinkel, chapter 2, sections
2.4 and 2.5). Repeaters break such a run into shorter segments (same chapter,
section 2.3.2). At these dimensions the effective
copper resistivity is well above its bulk value ("Interconnect Modeling and
Analysis in the Nanometer Era", Banerjee et al., section I.1), and repeaters
placed at regular intervals trade a small delay penalty for much less power
(same paper, section I.3.b).

The project assumes the following wire and repeater figures. The wire figures
are the per-layer resistance and capacitance that OpenROAD-flow-scripts sets
for ASAP7, with resistance raised by 29% from 25 C to 100 C (copper, 0.39% per
kelvin). The repeater figures are from the kit's RVT Liberty at SS.

==========================================  ====================
Assumption                                  Value
==========================================  ====================
M4 and M5 resistance at 100 C               26 ohm/um
M6 resistance at 100 C                      15.3 ohm/um
M4 to M6 capacitance                        0.19 fF/um
``BUFx6f`` drive resistance                 1.08 kohm
``BUFx6f`` delay into one repeater input    24 ps
``BUFx6f`` input capacitance                1.12 fF
==========================================  ====================

A segment of length l driven by a repeater takes
t = t0 + Rd c l + 0.38 r c l\ :sup:`2` + r l Cin,
where t0 is the repeater's delay into the next repeater's input without wire,
and the last two terms are the distributed wire delay and the wire resistance
into the next input. Delay per unit length is least at
l = sqrt(t0 / (0.38 r c)), which gives 113 um on M4 and M5 and 154 um on M6.

A run of up to 150 um is therefore about one optimal segment long. On M4 it
takes about 101 ps unrepeated and 104 ps with one repeater at its middle, both
within the 110 ps of the loop table, and the repeater buys a faster edge rather
than delay. Repeater insertion is set to this spacing, so it places at most one
repeater in each request or accept run and none in the channel crossing, which
also keeps the repeater power low.

Power grid
----------

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply
pins on M6. The top has its own rails and straps in its strips, M7 straps that
join the partition pins, and an M8 and M9 mesh fed from modelled bumps.

Static IR drop is limited to 3% of 0.63 V per rail. Because the drops of the
levels add along a path, the limit is divided into 2.0% (12.6 mV) for the top from
the bumps to the partition pins and 1.0% (6.3 mV) for each partition from its
pins to its cells. IR analysis adds 1.2 mW for each macro, 28.8 mW or 46 mA for
the 24 macros, all in the sketch's north row. The sketch's M5 and M6 straps are
therefore densest over the macro row, and the top's M7 straps land on the
sketch pins above it.

Clock tree
----------

``core_clk`` enters near the middle of the north edge. Each partition builds
its own tree from its clock pin, and its insertion delay (the mean rising
arrival over its registers and macro clock pins) is written beside its
timing views. The top takes the partition clock pins off its net before the
tree builder runs, builds its own tree, and then gives every partition pin a
feed of its own: a repeated path from a root buffer at the port, over the
sketch to the channel under it for the lanes, and a chain of delay buffers
at the pin. Each feed is lengthened until the partition's registers, one
insertion delay behind its pin, line up with the top's registers within a
buffer delay. Where a partition needs its pin earlier than its feed can
reach it, delay stages at the root of the top's tree make room. The skew
between a lane and the sketch and across the hierarchy is measured flat
(``make flat-timing``).

Inside the sketch, the macro clock pins are taken off the net before the
tree and hung on the nearest leaf of the register tree after it. Inside a
lane, each clock gate whose enable follows the accept input is cloned per
cluster of 16 registers. After the tree, every such gate (ICGx2, SLVT, 34 ps
of enable setup at SS) drives its cluster directly, and clock delay buffers
ahead of it bring its registers to the register mean (15 ps later for the
stage gates). The tree builder would otherwise put two buffer levels behind
each gate and clock it 125 ps ahead of the register mean, which its enable
could not meet. Synthesis adds no gate behind one of the RTL's own gates,
except in the sketch, where the data enables that would replace them cost
about 9,000 cells. ``fabric_clk`` stays in the north strip.

Scan
----

Scan flops replace plain flops after synthesis, chains are stitched by
location, and no chain crosses a partition or a clock domain. Shift runs at
100 MHz. The synchronizer flops of the two resets are the only flops outside
the chains.

==================  ========================  ===============
Chain ports         Domain                    Chains
==================  ========================  ===============
0 and 1             Lane 0                    2
2 and 3             Lane 1                    2
4 and 5             Lane 2                    2
6 and 7             Lane 3                    2
8 to 15             Sketch                    8
16 and 17           Top, core domain          2
18                  Top, fabric domain        1
==================  ========================  ===============

Queue depth
-----------

The reference model sets the depth of the 24 request queues as the least depth
from 4 to 8 that keeps 3.7 tuples per cycle on both workloads, with two return
slots per bank and lane. The run record "Queue depth from the cycle model"
gives the runs. The depth is 5 entries.

=====  ===============  ===============
Depth  Uniform keys     Zipf-1.0 keys
=====  ===============  ===============
4      3.34 to 3.36     3.22 to 3.24
5      3.79 to 3.81     3.72 to 3.73
6      3.94             3.91
8      3.97             3.95 to 3.96
=====  ===============  ===============

The figures are tuples per cycle from the model, over two seeds. Depth 5 rests
on one timing detail. A return credit that the arbiter frees in a cycle can be
taken by a pop in the same cycle. If the RTL took a freed credit one cycle
later, the model would give 3.67 on Zipf keys at depth 5, and the depth would
have to be 6. The RTL takes it in the same cycle, and the ``PARAMETERS``
register reports the depth in use.

The testbench measures the RTL with the same workloads. The sign-off bench
check on the RTL with the oldest-first collector release gave the first
column below, and the testbench's own runs at seeds 1 to 3 the second.

=============================  ==============  ==============  =======
Figure                         Sign-off bench  Seeds 1 to 3    Limit
=============================  ==============  ==============  =======
Uniform keys, tuples/cycle     3.808           3.798 to 3.808  >= 3.6
Zipf-1.0 keys, tuples/cycle    3.749           3.746 to 3.749  >= 3.6
Uncontended latency, cycles    7               7               <= 14
=============================  ==============  ==============  =======

Before the collector released the oldest tag first, the RTL gave 3.60 and
3.57 tuples per cycle (see the design review).

ECO
---

The base revision ships without the fairness change. In the ECO revision, when
not every requesting lane fits, a lane refused in the previous cycle is
accepted first. It adds four flops and about 120 gates to the accept logic and
uses the 150 ps reserved for it in the accept loop. It is an RTL patch applied
to a copy and a script on the routed sketch database. The lanes, the top and
the clock tree stay frozen, at most 400 cells are added or moved in the
sketch, and the new flops join existing clock leaves and scan chains. Both
revisions are signed off with both loops meeting setup in flat timing.

A lane is refused in a cycle when it requests and its accept is low, also
under the hold of a clear or a reset. Four flops, cleared by reset, record the
refused lanes. In the ECO revision a lane refused in the previous cycle is
accepted when each of its queues has room for every lane refused in that
cycle, wherever those lanes request. Otherwise the base rule applies, so a
lane is still accepted when each of its queues has room for every lane
requesting it. No more lanes than were refused can take a queue by the new
condition, so no queue is overfilled and the room flags are kept as before.

The base revision already passes each lane's accept through a kept buffer
(``keep_buffer``), and every user of the accept reads the buffer's output.
Without it, synthesis folds the decision into the room flags' next state, so
the ECO would have to rebuild that logic as well. The ECO changes the decision
ahead of the buffers.

The refused lanes are counted once for all queues, because a count for each
queue would take several times the cells that the ECO may add. The ECO's RTL
is ``eco/fairness.patch``, and ``make eco-bench`` runs the testbench on the
patched copy with the ``fairness`` run, which compares every lane's accept at
the sketch's ports with this rule.
