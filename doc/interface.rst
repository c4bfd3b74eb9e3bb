Skew partitioner interface
==========================

This document specifies what you see at the ports and registers of
``skew_partitioner``. It is complete enough to write a self-checking testbench
from, without the RTL. The block takes tuples on four lanes, tags each with a
bucket, a hot flag and a hot-set index, and returns it on the same lane. An
AHB-Lite slave programs the splitters and the group width, clears the sketch
and reads back the hot-set table.

Ports
-----

``L`` is the lane, 0 to 3. Buses are numbered from 0 at the LSB.

=========================  =========  =====  ==============  ======================================
Port                       Direction  Width  Clock           Meaning
=========================  =========  =====  ==============  ======================================
``core_clk``               in         1                      Core clock, 850 MHz
``fabric_clk``             in         1                      AHB-Lite HCLK, 400 MHz, asynchronous
``core_rst_n``             in         1      asynchronous    Core reset, active low
``fabric_rst_n``           in         1      ``fabric_clk``  HRESETn, active low, deasserted
                                                             synchronously to ``fabric_clk``
``scan_en``                in         1                      Scan shift enable, 0 in function
``test_mode``              in         1                      Synchronizer bypass, 0 in function
``scan_in``                in         19                     Scan chain inputs
``scan_out``               out        19                     Scan chain outputs
``inL_valid``              in         1      ``core_clk``    Tuple offered
``inL_ready``              out        1      ``core_clk``    Block takes a tuple
``inL_key``                in         32     ``core_clk``    Dictionary-encoded key
``inL_row_id``             in         64     ``core_clk``    Row ID, passed through
``outL_valid``             out        1      ``core_clk``    Tagged tuple offered
``outL_ready``             in         1      ``core_clk``    Fabric takes the tuple
``outL_key``               out        32     ``core_clk``    Key, unchanged
``outL_row_id``            out        64     ``core_clk``    Row ID, unchanged
``outL_bucket``            out        5      ``core_clk``    Output bucket, 0 to 31
``outL_hot``               out        1      ``core_clk``    Key was in the hot set
``outL_hot_index``         out        6      ``core_clk``    Hot-set entry of the key
``ahb_hsel``               in         1      ``fabric_clk``  Slave select
``ahb_haddr``              in         12     ``fabric_clk``  Byte address
``ahb_htrans``             in         2      ``fabric_clk``  Transfer type
``ahb_hwrite``             in         1      ``fabric_clk``  Write when 1
``ahb_hsize``              in         3      ``fabric_clk``  Transfer size
``ahb_hwdata``             in         32     ``fabric_clk``  Write data
``ahb_hready``             in         1      ``fabric_clk``  Previous transfer done
``ahb_hreadyout``          out        1      ``fabric_clk``  Slave done
``ahb_hresp``              out        1      ``fabric_clk``  0 OKAY, 1 ERROR
``ahb_hrdata``             out        32     ``fabric_clk``  Read data
=========================  =========  =====  ==============  ======================================

In the function mode ``scan_en`` and ``test_mode`` are held at 0 and
``scan_in`` is ignored. ``scan_out`` is 0 in the RTL until the chains are
stitched.

Tuple streams
-------------

Handshake
~~~~~~~~~

A tuple transfers at a rising ``core_clk`` edge at which both valid and ready
are high. The rules are those of the usual valid and ready stream:

* ``inL_ready`` comes from a flop gated by the core reset and does not depend
  on ``inL_valid``. ``outL_valid`` comes from a flop and does not depend on
  ``outL_ready``.
* Once ``outL_valid`` is high it stays high, with all output fields unchanged,
  until the tuple transfers.
* The block takes exactly the tuples sampled with ``inL_valid`` and
  ``inL_ready`` both high. It does not require the source to hold a tuple that
  has not been taken, so the source may lower ``inL_valid`` or change the
  tuple at any edge.
* The fabric may hold ``outL_ready`` low for any number of cycles. The lane
  then stops taking tuples once its pipeline is full, and no tuple is lost.
  The other lanes are not held, except by a clear.

Each lane returns exactly the tuples it took, each once, in the order it took
them, with key and row ID unchanged. There is no order between lanes.

Latency
~~~~~~~

A tuple whose input transfer completes at edge n completes its output transfer
at edge n + 7 when nothing stalls. Nothing stalls when the block is otherwise
empty, no clear is running and ``outL_ready`` is high. Under load the latency
grows with refusals from the sketch and with ``outL_ready`` held low. The limit
for the uncontended latency is 14 cycles.

Throughput
~~~~~~~~~~

The sustained throughput is measured on two workloads. Keys are dictionary
codes 0 to 2\ :sup:`20` - 1, used directly as ``inL_key``. Every lane offers a
new tuple in every cycle, with a key drawn independently for each tuple, and
every ``outL_ready`` is held high.

=========  ==============================================================
Workload   Key distribution
=========  ==============================================================
Uniform    Every code equally likely
Zipf-1.0   Code k drawn with probability proportional to 1 / (k + 1)
=========  ==============================================================

The throughput is the number of output transfers on all four lanes divided by
the number of cycles, counted over 20,000 cycles after 2,000 cycles of
warm-up. Where run time requires, the measured window may be shortened to no
less than 5,000 cycles, and the run record says so. Each workload must reach
3.6 tuples per cycle. Splitters, group width and row IDs do not affect the
figure. The figure is promised for these two workloads only. Keys whose
requests meet in one queue are accepted at a lower rate.

Output fields
-------------

Range bucket
~~~~~~~~~~~~

The range bucket of a key is the number of splitters not above it, comparing
both as unsigned 32-bit numbers:

   range bucket = number of i in 0..30 with SPLITTER[i] <= key

Any splitter set gives a bucket from 0 to 31, sorted or not. The splitters are
not reset, so the range bucket is undefined until all 31 splitters have been
written. A core reset leaves them as they were.

Hot flag and hot index
~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps a copy of the hot-set keys. ``outL_hot`` is 1 when the key
equals a valid entry of the lane's copy, and ``outL_hot_index`` is then that
entry's index in the hot-set table. The table never holds a key twice. When
``outL_hot`` is 0, ``outL_hot_index`` has no meaning and must not be checked.

The copy is matched once, in the cycle in which the tuple is at the lane's CAM
stage, which lies between its input and output transfers. A table change that
reaches the lanes later does not change the tag of a tuple that has passed
that stage. Every table change reaches the copies of all four lanes in the same
cycle, at most 4 cycles after it is made. A tuple is never tagged by its own
offer, because it passes the CAM stage before its counts return. This gives
two checks that hold under any traffic:

* A tuple tagged hot with index i carries a key that entry i held, valid, at
  some cycle from 4 cycles before its input transfer to its output transfer.
* A tuple of a key that entry i held continuously over that whole window is
  tagged hot with index i.

Hot bucket
~~~~~~~~~~

A tuple that is not hot leaves with its range bucket. A hot tuple leaves with

   bucket = (range bucket + offset) mod 32

where the offset is a round-robin count kept for each lane and hot-set entry.
The offset runs from 0 to the group width less one. Each hot tuple of entry i
that leaves lane L uses the lane's current offset for i and advances it by one,
wrapping to 0 when offset + 1 >= width. In output order the hot tuples of one
entry on one lane therefore take offsets 0, 1, ..., width - 1, 0, ... until an
offset is cleared.

Offsets are cleared to 0:

* For every entry in all four lanes, by a core reset, by a clear, and in the
  cycle in which a GROUP_WIDTH write takes effect, whatever its value.
* For entry i in all four lanes, when a new key is written into entry i.

A tuple that uses an offset in the cycle in which it is cleared keeps the old
offset, and the next tuple of that entry uses 0.

Hash functions
--------------

The sketch has three rows. Row r hashes the key with an 11-bit H3 hash, whose
bit j is the parity (XOR of all bits) of the key ANDed with mask M[r][j]. Bits
2 to 0 select the bank, bits 8 to 3 the word and bits 10 and 9 the counter
slot in the word. The masks are in hexadecimal:

===  ==========  ==========  ==========
j    M[0][j]     M[1][j]     M[2][j]
===  ==========  ==========  ==========
0    7e702bd3    625da021    a87c27f0
1    eaf87963    18758a1d    7aec2104
2    309021ad    d862699e    3b1c7ee9
3    174d1eed    a9a50186    b2c80925
4    847ae8af    2a316487    17e329cd
5    370a0745    571a0b95    d730e1a5
6    7a3806d6    d22312d3    0bab2507
7    851cd0e7    fd7c52ab    6de1bbfd
8    8ba901b9    9b05b220    cd5ce40e
9    26efe80b    c6074968    195cbe97
10   a49567d3    29be1266    3aea0377
===  ==========  ==========  ==========

Sketch and hot-set table
------------------------

Counts and estimates
~~~~~~~~~~~~~~~~~~~~

Every tuple that the sketch accepts adds one to one 16-bit counter in each row,
the counter selected by that row's hash. Counters saturate at 65535 and are
zeroed only by a clear, which a core reset also starts. Each counter returned
to a lane is its value after the tuple's own increment, and the tuple's
estimate is the least of its three counts. Because counters only rise, an
estimate never under-counts. It is at least the number of tuples of that key
accepted since the last clear, up to and including the offering tuple, capped
at 65535. It is at most the final value of the least of the key's three
counters, which you can compute from the hashes above once traffic has
stopped.

Offers
~~~~~~

When a tuple's three counts have returned, its lane makes an offer of key,
estimate, hit flag and hot index. A hit (a tuple tagged hot) always offers. A
miss offers only when its estimate exceeds the least estimate of the table,
where an invalid entry counts as 0.

Table
~~~~~

The table has ``HOT_ENTRIES`` entries of valid, key and 16-bit estimate.
Which offers meet in one cycle is free. The table applies offers by these
rules:

* A hit offer refreshes entry i only when entry i still holds the offered key,
  and then stores the larger of its stored and offered estimates. Otherwise it
  is treated as a miss.
* A miss offer whose key is already in the table refreshes that entry in the
  same way.
* Any other miss is a candidate for replacement. At most one replacement is
  made per cycle, chosen round-robin over the lanes among the candidates of
  that cycle. The other candidates are dropped.
* A replacement takes the empty entry with the lowest index. When no entry is
  empty, it takes the entry with the least estimate, and only when the
  offered estimate exceeds that entry's current stored estimate. The new key
  is stored as valid with the offered estimate.
* The least entry is found by a pipelined minimum tree, whose choice lags the
  table by two cycles. When that entry was replaced within those two cycles,
  no replacement is made and the candidate is dropped. Two replacements close
  together therefore never take the same entry. An entry refreshed within
  those two cycles can still be taken, and only when the offered estimate
  exceeds its refreshed estimate.

It follows that an entry's estimate never falls while it holds a key, and the
least entry is replaced only by a larger estimate. From an empty table,
``HOT_ENTRIES`` distinct keys whose estimates qualify fill every entry, each
once, even when they are offered on consecutive cycles. Ties for the least
estimate are broken in any order.

Once traffic has stopped, a further single tuple of a key held in the table
refreshes its entry to exactly that key's estimate, the least of its three
counters including the new tuple. The table and the lane copies are stable
100 ``core_clk`` cycles after the last output transfer.

Where requests meet
-------------------

===========================================  ==================================================================
Case                                         Outcome
===========================================  ==================================================================
Several lanes on one queue                   Lanes whose requests all fit are accepted together. A lane is
                                             accepted only when each of its three queues has room for every
                                             lane requesting it, otherwise it holds and requests again. Every
                                             accepted tuple is counted once in each row.
Same-word requests in one queue              Requests to one word share an entry when they come from
                                             different lanes. Every counter rises by exactly the number of
                                             its requests. The order of the increments is free.
Read during write in a bank                  The bank forwards the word being written, so no increment is
                                             lost or applied twice.
Several banks returning to one lane          A round-robin arbiter per row and lane delivers every return
                                             once. The order among banks is free, and every tuple's offer
                                             completes.
Several offers in one cycle                  Every refresh is applied, and several refreshes of one entry
                                             store the largest estimate. At most one replacement is made.
Two offers of one new key                    In one cycle, at most one of them replaces an entry and the other
                                             is dropped. In later cycles the key is in the table and a further
                                             offer refreshes it. The key is never held twice.
Refresh and replacement of one entry         Order free. Either the refresh is applied and the replacement is
in one cycle                                 compared with the refreshed estimate, or the replacement is made
                                             and the refresh is treated as a miss.
Refresh whose entry was replaced in          Treated as a miss, so it never writes an estimate into another
flight                                       key's entry.
Two replacements within the minimum          They take different entries, and each only when its estimate
tree's latency                               exceeds the stored estimate of the entry it takes.
Table update while a tuple is at the CAM     The tuple keeps the tag of its CAM stage. The update tags later
stage                                        tuples.
Splitter write during traffic                The new value reaches all four lanes in the same cycle. In each
                                             lane the tuples that use it follow, in output order, all tuples
                                             that use the old value. A tuple taken after the write's OKAY
                                             response uses the new value.
Group-width write during traffic             As for a splitter. In the cycle the write takes effect, whatever
                                             its value, every offset of all four lanes is cleared.
Clear during traffic                         See Clear below.
Two CLEAR writes                             A CLEAR write while a clear runs is taken with OKAY and joins that
                                             clear. When STATUS next reads idle, the table is empty and every
                                             counter is zero.
Table read-back during traffic               Each read returns the word as it stood in one cycle during the
                                             access.
AHB-Lite access meeting a core reset         Ends with OKAY when the core executed it before the reset reached
                                             the core, and its effect is kept. Otherwise it ends with ERROR and
                                             is never executed, then or later.
Fabric reset in mid-access                   The access may or may not be executed in the core (free).
===========================================  ==================================================================

The ECO revision has the same ports, registers and rules except for several
lanes on one queue. A lane is refused when it requests and is not accepted.
In the ECO revision a lane refused in the previous cycle is also accepted when
each of its three queues has room for every lane refused in that cycle. It can
therefore go ahead of a lane that has just started requesting, so tuples can
leave in other cycles than in the base revision. Each lane still returns its
tuples in order, and the throughput limit is the same.

AHB-Lite registers
------------------

Transfers
~~~~~~~~~

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are all high. IDLE and BUSY transfers get a zero-wait
OKAY response. SEQ is treated like NONSEQ.

Only 32-bit accesses (``ahb_hsize`` = 2) at word-aligned addresses are legal.
Any other size, an unaligned address, an unmapped address, a write to a
read-only register and a read of the write-only register end with an ERROR
response and do not reach the core. An ERROR response takes two cycles, first
``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. An access that
does not reach the core gets it without wait states.

A legal access crosses into the core and back, and ``ahb_hreadyout`` stays
low, with ``ahb_hresp`` low, until the core has executed it. It then completes
with OKAY, and a read returns its data on ``ahb_hrdata`` in that cycle. At the
function-mode clocks a legal access has between 2 and 12 wait states, also
when it meets a core reset. The first access after a fabric reset can have up
to 4 more. ``ahb_hrdata`` is undefined for writes and errors.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Bits not listed read as 0 and are ignored on
writes.

===================  ==============  ======  =================================================
Address              Register        Access  Content
===================  ==============  ======  =================================================
0x000 + 4i, i < 31   SPLITTER[i]     RW      [31:0] splitter i, undefined until written
0x080                GROUP_WIDTH     RW      [5:0] group width, 1 to 32, reset value 1
0x084                CLEAR           WO      Writing 1 to bit 0 starts a clear. Writing 0
                                             does nothing.
0x088                STATUS          RO      [0] clear busy
0x08C                PARAMETERS      RO      [7:0] ``HOT_ENTRIES``, 16 in this design,
                                             [11:8] queue depth, 5
0x100 + 8i           HOT_KEY[i]      RO      [31:0] key of entry i, i < ``HOT_ENTRIES``
0x104 + 8i           HOT_ENTRY[i]    RO      [31] valid, [15:0] estimate of entry i
===================  ==============  ======  =================================================

Every other address is unmapped, including 0x07C, 0x090 to 0x0FC, and the
table addresses at and above 0x100 + 8 x ``HOT_ENTRIES``.

A write to GROUP_WIDTH stores a saturated value of ``ahb_hwdata[5:0]``. A value
of 0 is stored as 1, 1 to 32 as written, and 33 to 63 as 32. A read returns the stored
width.

When bit 31 of HOT_ENTRY[i] is 0, the entry is empty and its key and estimate
are undefined. The two words of one entry are read by two accesses, so during
traffic they can belong to different contents of the entry. Read the table
once traffic has stopped and the table is stable when you need matching pairs.

Clear
-----

A clear starts when a CLEAR write with bit 0 set is executed, and at the end
of every core reset. STATUS bit 0 reads 1 from the start of the clear until it
is done. During a clear:

* The table and every lane's copy are empty, so tuples that reach the CAM
  stage are not hot.
* Every offer is discarded, so no entry is made from a count taken before the
  clear ends.
* The sketch accepts no request. Tuples wait in the lanes, and each lane stops
  taking tuples once it is full.
* Tuples accepted before the clear complete and leave normally.
* Once the queues, return slots, collectors and offers have drained, all 64
  words of the 24 counter macros are written to zero, which takes 64 cycles.
  A clear also waits for the tuples that the sketch accepted before it to
  move on in their lanes, so it does not end while an output held low keeps
  such a tuple back.

The clear is then done. The sketch accepts again, and the waiting tuples are
counted in the cleared sketch. No tuple is lost or duplicated. To know exactly
which tuples a clear removed, stop traffic and let it drain before you write
CLEAR.

Resets
------

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

================  ========================================================================
Reset             Effect
================  ========================================================================
``core_rst_n``    Discards every tuple inside the block. Empties the table and the lane
                  copies, clears every offset and sets the group width to 1. Leaves the
                  splitters as they were. Starts a clear when it ends. An AHB-Lite
                  access that meets it ends with ERROR unless the core executed it
                  before the reset reached the core.
``fabric_rst_n``  Returns the AHB-Lite slave to idle. The core, its registers and the
                  tuple streams are not affected.
Both              Both effects. After both have ended, an access can still meet the end
                  of the core reset as below.
================  ========================================================================

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run during a reset. The lengths are derived in the
specification.

================  =================================================
Reset             Minimum low time
================  =================================================
``core_rst_n``    16 ``core_clk`` cycles and 6 ``fabric_clk`` cycles
``fabric_rst_n``  4 ``fabric_clk`` cycles and 8 ``core_clk`` cycles
================  =================================================

Tuple ports in and after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``inL_ready`` is low in every cycle in which the synchronized core reset is
asserted. It falls as soon as ``core_rst_n`` falls, without waiting for a
clock edge, and stays low through the first two ``core_clk`` edges at which
``core_rst_n`` is high. ``inL_ready`` rises right after the second of those
edges. No tuple is taken in that time.

``outL_valid`` falls at the first ``core_clk`` edge after ``core_rst_n``
falls. A transfer completed at that edge delivers its tuple normally. Every
other tuple taken before the reset and not yet delivered is discarded and
never appears at an output.

After ``core_rst_n`` rises, ``inL_ready`` rises as above, but the clear that
follows the reset holds the tuples in the lanes while the 64 words of the
macros are zeroed. The first output transfer can complete at most 100
``core_clk`` cycles after ``core_rst_n`` rises, when tuples are offered from
the first cycle and ``outL_ready`` is high.

AHB-Lite handshake after a reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave sees the core reset through a synchronized flag. A legal access
that starts while the flag is high ends at once with the two-cycle ERROR
response and is never executed. The flag falls at most 8 ``fabric_clk``
cycles after ``core_rst_n`` rises, and the first access after it is executed
normally.

An access that has already crossed into the core waits for the acknowledge,
which the core returns either by executing the access or, when a reset
reaches it first, by realigning to the request without executing it. The
acknowledge carries a status, so the access ends with OKAY when the core
executed it and with ERROR when it did not. A legal access whose address
phase comes after ``core_rst_n`` falls and before the flag falls always ends
with ERROR. An access in progress when ``core_rst_n`` falls can end either
way, depending on the phase of the reset, and a write that ends with OKAY
keeps its effect. For example, a write that the core executed just before
the reset reached it ends with OKAY, even though the flag rises before the
response, and its register reads back the new value.

A fabric reset alone leaves the core running. An access in progress when
``fabric_rst_n`` falls may or may not be executed in the core (free), and its
response is not completed. The access in the first cycle after
``fabric_rst_n`` rises is taken and executed, with up to 4 extra wait states.
After a reset of either domain, no access is executed twice and no access that
ended with ERROR is executed.
