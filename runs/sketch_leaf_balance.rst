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

Both repairs end with RSZ-0064 (not every hold check within the 10 ps
margin); the scan-input step then takes the pins left short. The flow's
sketch build restarts from the clock tree with the hook. Not yet measured:
the routed result, flat timing and the core skew across the hierarchy.
