Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. Cases 1 to 9 come from that
review. Cases 10 to 12 were found by a second reading of the fixed plan, and
cases 13 and 14 by the testbench. Each fault was fixed in the plan, and no
requirement was eased. Tests are bench runs named by their ``test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one return slot per bank and lane, lane 0 sends one hot key to row 0
       bank 3 on two accepted cycles. The arbiter serves another bank first, so
       the second return meets a full slot. It is either overwritten, so the tag
       never completes and lane 0 stops for good, or B2 stalls and breaks the
       read-modify-write loop. Counting entries in flight instead caps Zipf-1.0
       throughput at 3.2 to 3.5 tuples per cycle.
     - High
     - Two return slots per bank and lane, reserved by a credit when the entry
       is popped and freed by the grant of the same cycle. A pop waits in B1
       for credits, never in B2. The reference model then set the queue depth
       with two slots.
     - ``test=hot_bank``, bench assertion that no slot is written while full,
       ``test=zipf``, reference model
   * - 2
     - Key A, the least entry at index 5, hits in a lane. Before A's refresh
       arrives, key B replaces index 5. The refresh by index then gives B the
       estimate of A, or leaves the table and the lane copies disagreeing for
       good. A late, smaller refresh can also lower an estimate.
     - High
     - A refresh is applied only when the entry still holds the offered key,
       and stores the larger estimate. Otherwise it is treated as a miss.
     - ``test=hotset``
   * - 3
     - After a clear all entries tie. Key A replaces entry 0, and in the next
       cycle key C, using the minimum computed before A was written, evicts A
       while the other entries stay empty.
     - Medium
     - Entries replaced within the minimum tree's latency are excluded from
       the choice. An entry refreshed in that time stays a victim, and a
       replacement is made only when the offer exceeds the victim's current
       estimate, after any refresh of the same cycle.
     - ``test=hotset`` (``HOT_ENTRIES`` distinct keys fill the empty table),
       reference model
   * - 4
     - ``fabric_rst_n`` passed a two-stage synchronizer, so the slave was still
       in reset while driving HREADYOUT high. A write in the first cycle after
       the reset completed with OKAY and was lost.
     - High
     - ``fabric_rst_n`` is deasserted synchronously to ``fabric_clk``, so the
       fabric domain uses it directly. Only its copy into the core domain is
       synchronized.
     - ``test=reset_fabric``
   * - 5
     - Reset cleared only flops. The macros kept their power-up contents, the
       first estimates were random (about 16,384 as the least of three random
       counts), the table filled with arbitrary keys that real keys could not
       displace, and in a four-state run X reached ``outL_hot``.
     - High
     - A core reset starts the 64-cycle macro clear with the accept held low.
       The reset-exit latency is specified.
     - ``test=reset_core``, four-state Icarus run with the macros at X
   * - 6
     - The synchronized core reset was asserted while the ``inL_ready`` flop
       was still high, so a tuple was taken by a skid buffer that the same
       edge reset. An AHB-Lite access sampled while the core was in reset could
       end with OKAY.
     - Medium
     - ``inL_ready`` is gated by the reset pin and the synchronized reset,
       and the tuple port stages take both. The slave sees a synchronized
       core-in-reset flag and ends any access that meets it with ERROR.
       Minimum reset lengths cover every clock and handshake.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
   * - 7
     - The sketch partition's 11,000 to 13,000 scan flops need 4,000 to
       4,800 um2, against 4,002 um2 of cell room in the planned 18,500 um2 at
       52% with 24 macros. A reset on every flop adds a gate per flop.
     - High
     - Only control state is reset. The sketch is sized at about 23,000 um2
       and the outline at about 380 x 150 um, derived again from the first
       synthesis.
     - First synthesis of ``sketch_partition`` and the utilization check on
       the placed partition (run "Sketch partition placement", 52.1%)
   * - 8
     - With L1 capturing straight from the top's skid buffer, a refusal also
       stopped the top's pop, so the accept loop ran on to about 200 top flops.
       It took 1,155 ps at 50 ps skew and 1,205 ps at 100 ps, against the
       1,176 ps period. The loop table also took clock to output and clock gate
       setup too low.
     - Medium
     - A two-entry skid buffer at the lane input (L0) keeps the accept inside
       the lane. The loop table was corrected to 1,085 ps, and the skew
       between lane and sketch is held to 50 ps.
     - Flat timing at SS through the accept path and the lane's ready, for the
       base and the ECO revision
   * - 9
     - Every synchronous reset came from unscanned synchronizer flops, so no
       register's reset logic could be tested in scan capture.
     - Medium
     - ``test_mode`` bypasses both synchronizers, so the reset pin controls
       reset during capture.
     - Scan shift and capture simulation with the reset pin toggled in capture
   * - 10
     - After a core reset alone, the core's request follower kept its old
       value, because it was realigned only on a fabric reset. A request toggle
       sent just before the core reset was seen later as a new request, so the
       core executed a write whose access had ended with ERROR.
     - High
     - During a core reset the follower and the acknowledge toggle are loaded
       from the synchronized request toggle. The slave sends no toggle while
       it sees the core-in-reset flag, and the minimum core reset length covers
       the last toggle's crossing.
     - ``test=reset_core``, ``test=reset_both``
   * - 11
     - Offers already in flight when a clear started refilled the emptied table
       with estimates counted before the clear, which the cleared sketch could
       not displace.
     - Medium
     - The table is kept empty and every offer is discarded until the queues,
       return slots, collectors and offers have drained and the macros are
       zeroed. Only then is the accept released and the clear reported done.
     - ``test=clear``
   * - 12
     - Lowering the group width left round-robin offsets at or above the new
       width, so hot tuples went to buckets outside the new group.
     - Medium
     - Every offset in all four lanes is cleared in the cycle a new width takes
       effect, and an offset wraps to 0 when offset + 1 >= width.
     - ``test=group_width``
   * - 13
     - The plan's rule that every AHB-Lite access meeting a core reset ends with
       ERROR and is never executed cannot hold for a write that the core
       executed just before the reset arrived. The core wrote SPLITTER[30] and
       returned the acknowledge, the slave saw the core-in-reset flag first and
       answered ERROR, and the register read back the new value.
     - High
     - The acknowledge returns with a status bit held stable beside it, set
       when the core executes the access and cleared when a reset realigns the
       acknowledge over an access that was not executed. The slave waits for
       the acknowledge and answers from the status, so ERROR means exactly not
       executed, then or later, and OKAY means executed.
     - ``test=reset_core``
   * - 14
     - The collector released the lowest complete tag first. Tags are issued
       in order, so once the tag count wrapped, the entry of the lane's next
       tag waited behind newer complete tags and the lane held on it. The
       sustained workloads reached only 3.60 tuples per cycle on uniform and
       3.57 on Zipf-1.0 keys.
     - High
     - The collector releases the oldest complete tag first, searching round
       robin from the tag after the last one issued. The workloads then gave
       3.808 and 3.749.
     - ``test=uniform``, ``test=zipf``
