Sketch clock leaf balance
=========================

Flat timing of the layout of commit 7b252db read the core clock arrivals
over 198.7 ps at SS against 100 ps, with the sketch's own registers over
about 184 ps. The sketch's tree was read again at the clock tree stage of
the make build of commit 3324621 (``build/sketch_partition/cts.odb``,
placement parasitics, SS, clock arrival at every register clock pin).

Cause
-----

The spread comes from whole leaves, not from inside them: no leaf spans more
than 16 ps, while the 1,288 leaf means spread from 386 to 494 ps. The early
leaves are those behind the clock gates of the return slots (``held_count``
and ``held_tag``, 3,840 registers, mean 432.7 ps) and of the queue entries
(``stored_*``, 3,600 registers, 393 to 494 ps). The tree builder builds each
gate's small tree on its own and balances the gates against the ungated
leaves only coarsely. Every register of an early leaf that a later leaf's
register feeds, in its scan chain or its logic, needed hold buffers: the
stage inserted 12,748 of them, 5,229 of which drive a scan input directly.

Fix
---

After the tree, ``flow/backend/balance_clock_leaves.tcl`` takes the median
register arrival as its target and puts a chain of BUFx2 delay buffers at
the input of every leaf buffer more than 10 ps early
(``CLOCK_LEAF_EARLY_PS``), sized by the delay that a stage gave in the round
before. The macro clock drivers share the leaf buffer's input and keep their
arrival. It runs ahead of the repairs, so the hold repair sees the balanced
tree.

Trial
-----

The clock tree stage of the flow with the hook, on a copy of the make-built
placement, four threads (scratch folder, not the flow's)::

  Clock leaves: 1288, registers 385.6 to 494.4 ps, median 462.1 ps
  Clock leaf balance round 0: 433 leaves, 761 stages, 21.6 ps a stage
  Clock leaf balance round 1: 218 leaves, 218 stages, 18.6 ps a stage
  Clock leaf balance round 2: 1 leaves, 1 stages, 18.6 ps a stage
  Clock leaves delayed: 433, 980 delay buffers, 0 still over 10 ps early
  [INFO RSZ-0032] Inserted 4722 hold buffers.
  Scan-input hold buffers: 518

=================================  ==================  ==================
Clock tree stage, SS               Before              With the balance
=================================  ==================  ==================
Register arrivals                  385.7 to 494.4 ps   448.2 to 497.6 ps
Register arrivals, 1% to 99%       390.6 to 492.3 ps   451.6 to 492.4 ps
Median register arrival            462.0 ps            468.2 ps
Macro clock pins                   485.5 to 523.0 ps   485.5 to 523.0 ps
Setup endpoints before repair      493                 168
Hold buffers of the repair         12,748              4,722
Scan-input hold buffers            14                  518
Leaf delay buffers                 0                   980
=================================  ==================  ==================

The flow's own build at commit a0b574f (accept buffers, and scan enable out of
the flow's functional setup checks) placed the sketch again, and its tree
stage gave::

  Clock leaves: 1276, registers 380.0 to 450.1 ps, median 418.9 ps
  Clock leaf balance round 0: 341 leaves, 379 stages, 23.4 ps a stage
  Clock leaf balance round 1: 104 leaves, 104 stages, 18.6 ps a stage
  Clock leaves delayed: 341, 483 delay buffers, 0 still over 10 ps early
  [INFO RSZ-0032] Inserted 780 hold buffers.
  Scan-input hold buffers: 106

Read from its ``cts.odb`` as above: registers 403.1 to 450.1 ps (1% to 99%:
407.9 to 440.5 ps, median 422.6 ps), macro clock pins 437.6 to 467.9 ps.
The hold repair ended with its worst endpoint 3.8 ps short at a scan input
(``gen_row[0].gen_bank[1].u_bank.forward_data[58]``), and the scan-input
step then added 106 buffers at the scan inputs still short.

The build at commit 4a18f0d, whose placement keeps the accept buffers, gave
a different tree and a different repair::

  Clock leaves: 1277, registers 372.5 to 474.2 ps, median 439.9 ps
  Clock leaves delayed: 300, 544 delay buffers, 0 still over 10 ps early
  [INFO RSZ-0046] Found 7664 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12086 hold buffers.
  Scan-input hold buffers: 230

Its registers arrive at 425.6 to 474.2 ps (1% to 99%: 430.1 to 466.2 ps,
median 442.9 ps), macro clock pins at 463.0 to 502.4 ps. The hold buffer
count did not follow the spread: the repair's worst endpoint stayed at
-29.4 ps (macro address inputs first, then scan inputs) from about
iteration 500 to 7,500 while the total crept from -37,941 to -9,368 ps, and
its last 1,243 buffers (from iteration 8,820 on) left both the worst
endpoint (-6.9 ps) and the total (-31.2 ps) where they were. The three runs
(4,722, 780 and 12,086 buffers) all started from about 7,700 failing
endpoints, so the count is set by how the repair proceeds more than by the
tree, and the leaf balance is not by itself a cure for the hold buffer
count.

That build's global route (``5_1_grt.log``, 25 min 13 s, against 1 h 31 min
for the build of commit 7b252db) ended with no overflow, worst setup
+20.06 ps and hold +10.00 ps in the flow's constraints, and a design area of
18,537 um2 (57% utilization); its detailed route was running when this
record was written.

Both repairs end with RSZ-0064 (not every hold check within the 10 ps
margin); the scan-input step then takes the pins left short. The flow's
sketch build restarted from the clock tree with the hook. Not yet measured:
the routed result, flat timing and the core skew across the hierarchy.
