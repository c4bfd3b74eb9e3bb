Fairness ECO: netlist script on the placed sketch
=================================================

The base RTL passes each lane's accept through a kit buffer (``keep_buffer``,
instance ``u_accept_logic.gen_accept[N].u_buffer.u_cell``, a
``BUFx2_ASAP7_75t_R``), and the room logic, the ``push_valid`` flops and the
ports read only the buffer's output. The buffers are the ECO points. The net
on each buffer's A pin carries the base decision, and the ECO drives that pin
with the new accept instead. The buffers were added to the base because, in
the first placement without them, synthesis had merged the accept into the
room logic of seven queues, and rewiring the accept left 21 room flag inputs
on the base rule.

The change itself is ``eco/fairness_delta.sv``, a small module that reads
only nets that the base netlist already has (the base accept, the request
ports, the 96 room flags, the three hold sources and the clock) and holds the
four ``refused_last`` flops. ``eco/fairness_delta.tcl`` maps it with the
flow's SS libraries and don't-use list into 195 cells (191 gates and 4 flops).

What the script does
--------------------

``eco/fairness_netlist.tcl`` edits a copy of a sketch database in OpenROAD.
It traces each ``lane*_accept`` port back through buffers to the first buffer
after the accept logic. It then follows the room flags forward and stops with
an error if any flop input or port sees them other than through those
buffers. Only after that does it require the buffers to be the kit
instances, so that on a database without them you still see which paths
bypass the accept.

Each buffer's A pin is then moved to a new net (``fairness_eco_accept_N``),
which the change drives, and the old net becomes the change's
``base_accept`` input. The four flops are created as scan flops under the
names that synthesis gives (``u_accept_logic.refused_last[N]$_SDFF_PN0_``),
on the room flags' clock net and scan enable, and are spliced into the chain
after the nearest room flag. New cells are placed at the centre of their
neighbours and legalized alone with every other cell locked. At the end the
room flags are traced again and must reach flop inputs only through the new
accept nets or the new flops. A missing name or a failed check stops the
script.

Run and results
---------------

You can repeat the run from the repository root on a copy of the placed
database:

.. code-block:: sh

   cp build/sketch_partition/place.odb build/eco/netlist2/place.odb
   ECO_OUT=build/eco/netlist2 yosys -c eco/fairness_delta.tcl
   ECO_INPUT_ODB=build/eco/netlist2/place.odb \
   ECO_OUTPUT_ODB=build/eco/netlist2/place_fairness.odb \
   ECO_DELTA_NETLIST=build/eco/netlist2/fairness_delta.v \
   ECO_OUTPUT_VERILOG=build/eco/netlist2/place_fairness.v \
     openroad -exit -no_splash eco/fairness_netlist.tcl

The run on the new placement stopped at the first structural check, because
the kit buffers are not in that database:

.. code-block:: none

   Fairness ECO: read build/eco/netlist2/place.odb, 83925 instances
   Fairness ECO: lane 0 accept buffer place7876 (BUFx6f_ASAP7_75t_L), base accept on net1956
   Fairness ECO: 99 endpoints read the room flags past the accept buffers:
     push_valid\[0\]$_SDFF_PN0_/D
     ...
   Error: fairness_netlist.tcl, 158 Fairness ECO: the room flags bypass the accept buffers, so rewiring the buffers is not enough

The four buffers are in the flow's ``synth.odb`` and ``floorplan.odb`` and in
``3_2_place_iop.odb``, but not in ``place.odb``. Global placement starts with
``remove_buffers`` (``GPL_TIMING_DRIVEN`` is set), which removed them with
every other synthesis buffer:

.. code-block:: none

   [INFO RSZ-0026] Removed 5686 buffers.

On a copy of ``3_2_place_iop.odb``, ``set_dont_touch`` on the four buffers
ahead of ``remove_buffers`` kept them (``Removed 5682 buffers``). The sketch's
flow now does that in a hook before global placement
(``flow/sketch_partition/pre_global_place.tcl``) and releases them after it
(``post_global_place.tcl``), so that the repairs can size them; both hooks
stop the flow unless they find all four. The sketch's build at commit 4a18f0d
logged ``Accept buffers kept: 4``, ``Removed 5682 buffers`` and
``Accept buffers released for sizing: 4``.

On a copy of that build's ``place.odb`` the script ran through (commands as
above, in ``build/eco/netlist3``)::

  Fairness ECO: every path from the room flags to a register or port passes the accept buffers
  Fairness ECO: created 195 cells (4 flops)
  Fairness ECO: new flops in the chain between u_accept_logic.room_at_least\[36\]$_SDFF_PN0_ and u_accept_logic.room_at_least\[37\]$_SDFF_PN0_/SI
  Fairness ECO: cells added 195, removed 0, moved 0; largest legalizer move of a new cell 1.54 um
  Fairness ECO: every load of the room flags reads them through the new accept

``check_placement -verbose`` on the edited copy, in a session of its own,
reported nothing. The logic check below passed on its netlist and failed on
the unedited placement's netlist. The clock leaf is still ``core_clk``
itself, since a placed database has no tree.

The script was also run on a copy of ``3_2_place_iop.odb``, which still has
the buffers but whose cells are not yet legalized. The structural check
passed there, and the script stopped at ``check_placement`` on the base cells
(``DPL-0006 Site aligned check failed (79376)``). A second run with
``check_placement`` replaced by a message wrote the edited database and
netlist for the logic check below. Its placement figures are therefore not
those of a legal placement.

=====================================  ===================  ====================  =======================
Figure                                 Earlier placement    New placement         ``3_2_place_iop`` copy
=====================================  ===================  ====================  =======================
Instances read                         83,890               83,925                84,024
Kit buffers found                      0                    0                     4
Endpoints past the accept buffers      100                  99                    0
Cells added (191 gates, 4 flops)       not reached          not reached           195
Cells removed                          not reached          not reached           0
Existing cells moved                   not reached          not reached           0
Largest legalizer move of a new cell   not reached          not reached           2.04 um
``check_placement``                    not reached          not reached           skipped (unlegalized)
Room flag loads past the new accept    not reached          not reached           0
=====================================  ===================  ====================  =======================

The earlier placement is ``build/eco/netlist/place.odb``. There the traced
buffer of each lane is a port buffer that the flow inserted, so the check
reports every room flag input and the ``push_valid`` flops.

Logic check
-----------

``scripts/eco_accept_check.py`` cuts a written netlist at every flop (QN as a
free input, D as an output) and drops clock gates and macros. Yosys then
proves with SAT, over all register states, that the four ``lane*_accept``
ports and the ``push_valid`` flop inputs equal the accept of the patched
``accept_logic`` (``make eco-rtl``), and that the ``refused_last`` inputs
equal ``reset_n & requesting & ~accept``. The clear state is assumed
one-hot, as synthesis encoded it.

.. code-block:: sh

   make eco-rtl
   scripts/eco_accept_check.py build/eco/netlist2/place_iop_fairness.v \
     --rtl build/eco/rtl/sketch/accept_logic.sv --out build/eco/netlist2/check_place_iop_fairness

==========================================  ==================================================
Netlist                                     Result
==========================================  ==================================================
``place_iop_fairness.v`` (edited)           ``SAT proof finished - no model found: SUCCESS!``
``place_iop.v`` (unedited, with buffers)    ``model found: FAIL!``
``place.v`` (new placement, unedited)       ``model found: FAIL!`` (``refused_last`` 1000)
==========================================  ==================================================

The proof covers one cycle of the accept cone. It does not cover the room
flags' next state, the scan chain or any sequence of cycles. The structural
check of the script covers the room flags' next state only in that every
path to it passes the new accept.

Routed database: a trial of the routed stage
--------------------------------------------

``eco/fairness_route.tcl`` is the ECO as a flow stage (``make eco-route``):
it runs the netlist edit on a copy of the routed sketch, takes out only the
fillers within 3 um by 1 um of each new cell's target and fills the gaps
again, and routes every net on a new cell, and every net whose M1 or M2
wiring crosses one, in the sketch's scratch route session
(``flow/backend/scratch_route.tcl``). A router marker left, or a changed
net without a wire, stops it.

The sketch of this session has no final database, so the stage ran by hand
on a copy of the detailed-routed ``route.odb`` of commit 4a18f0d (0
router violations), in a scratch work folder::

  Fairness ECO: created 195 cells (4 flops)
  Fairness ECO: new flops in the chain between u_accept_logic.room_at_least\[36\]$_SDFF_PN0_
                and u_accept_logic.room_at_least\[37\]$_SDFF_PN0_/SI
  Fairness ECO: removed 1826 fillers around the new cells
  Fairness ECO: cells added 195, removed 0, moved 0; largest legalizer move of a new cell 1.68 um
  Fairness ECO: every load of the room flags reads them through the new accept
  Fairness ECO: 396 nets on the new cells, 308 nets across them
  ECO scratch   30s: 13277 neighbours stay regular wiring
  ECO scratch   40s: 83832 nets held

The clock leaf on the routed tree was ``clknet_leaf_382_core_clk_regs``, 9
of the 96 room flags' leaf. The scratch route did not converge (violations
by iteration)::

  3,583  326  203  45  42 (7 times)  78 (7 times)  287  278 (4 times)  150 ...

It was stopped in its 26th iteration, the same course as the sketch's
clock ECO in that session (``runs/sketch_clock_eco_2.rst``). The scratch
session's method, which holds most nets as special wiring and keeps the
nets near the changed ones regular, does not close these changes. The
routed ECO therefore has no database, GDS or sign-off yet. The next try
is the detailed router on the whole edited database with the changed nets'
wires destroyed (as the ECO notes of ``signoff help closing`` describe
for 40 hold buffers), which the sketch's earlier clock ECO found
slow (64 iterations in 71 minutes) but which routes every net under the
same rules.

Not done or not checked
-----------------------

- The ECO's own sign-off configurations are written
  (``signoff/sketch_partition_eco.toml``, ``signoff/skew_partitioner_eco.toml``)
  and pass ``lock``, ``design`` and, for the sketch, ``bench`` (15 of 15
  items, 3.827 and 3.774 tuples per cycle with ``+revision=eco``); the
  routed ECO has not converged, so no check of the layout has run.
- The timing of the accept path after the edit was not measured.
- The clock leaf on a placed database is ``core_clk`` itself, so the leaf
  choice on a real clock tree is untested.
- No scan shift simulation was run through the lengthened chain, and no
  simulation of the edited netlist over several cycles.
- The fillers are removed and placed again only when the input has them.
  That path has not run.
