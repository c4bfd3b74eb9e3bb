Sketch clock ECO 1: leaf buffers and clock cell swaps on the routed database
============================================================================

The sketch's sign-off stayed OPEN on its clocks alone (clock slew 133.7 ps at
TT on 20 register clock pins against 60 ps, and port register skew 64.7 ps
against 58.8 ps on 3 of 597 port registers; causes in
``sketch_clock_trial.rst``). The ECO trial of ``sketch_clock_eco_trial.rst``
found the edits but could not route them. The sketch now has a routing ECO
of its own in its ECO stage: ``flow/sketch_partition/eco_route_decide.tcl``
extracts the database after the timing ECO's swaps, times it at SS, TT and
FF against ``func.sdc`` and lists the edits, and
``flow/sketch_partition/eco_route.tcl`` applies them, legalizes the new
buffers with every other cell locked, and routes the block again. The lane
and the timing ECO's own swaps are unchanged.

Decisions
---------

The decision session (14 min 14 s on eight threads) read the same figures
as sign-off before any edit::

  ECO decide  247s: before clock slew TT: worst 133.7 ps (gen_row[0].gen_bank[7].u_bank.gen_return[1].held_count[2]$_DFFE_PP_/CLK), 20 over 60 ps
  ECO decide  259s: before port skew SS: mean 453.2 ps, worst +64.7 ps (gen_row[0].gen_bank[0].queue_slot[3]$_DFF_P_), 3 over 58.8 ps

It placed 12 BUFx12 buffers at the centres of the register clusters whose
TT slew exceeded 50 ps (the 20 pins over the limit and 20 more between 50
and 60 ps), on nine leaves, and kept 15 threshold voltage swaps of clock
buffers (13 leaf or branch buffers LVT to SLVT, two gated-branch buffers
LVT to RVT). In the decision session's view, with the swaps alone:

=========================  ==============  ==============
Item                       Before          After swaps
=========================  ==============  ==============
Port register skew, SS     +64.7 ps, 3     +49.6 ps, 0
Port register skew, TT     +56.3 ps        +45.2 ps
Port register skew, FF     +51.1 ps        +44.5 ps
Worst setup, SS            +10.4 ps        +10.4 ps
Worst hold, FF             +1.7 ps         +1.7 ps
=========================  ==============  ==============

First build: the router
-----------------------

The first two builds of the stage (commits 3ad8c6c and eb644d2) failed in
the detailed router:

- The first build's route, and the first two tries of the second build's,
  stopped with ``DRT-1231`` on the scan enable pin of a register that no
  edit touched, at 40% and 70% of the first iteration::

    [ERROR DRT-1231] Pin gen_row\[2\].gen_bank\[4\].u_bank.gen_return\[3\].held_count\[29\]$_DFFE_PP_/SE does not have access point

  The stage now reads those pins from the router's log, destroys the wires
  of the nets on their instances, and routes again (three tries at most).
- The third try ran all 64 iterations and ended with 2,766 markers, the
  same number from the fourth iteration on (1 h 11 min on 12 threads, peak
  37.4 GB). 2,421 were spacing violations between the tree's clock nets
  (gated-branch roots and clock gate outputs, which carry the tree's
  double-spacing rule) and the M1 and M2 rails, 944 of all markers on M1
  and 1,576 on M2, and 205 were shorts, almost all on the changed leaves
  (``clknet_1_0__leaf__072321_`` and the new buffers' nets). The same wiring
  had left the first detailed route with no marker and passed sign-off's
  DRC.

The stage now clears the tree's non-default rules before the route, so the
router reads the wiring as built at default spacing and routes the changed
nets at default width and spacing. That build's database went on to GDS
only because the stage did not stop on markers; the stage now prints the
count, and it was not used.

Route in a scratch session
--------------------------

With the tree's rules cleared, the third build's router again worked over
the whole block, stopped twice more on the same two scan enable pins, and
ended its 64 iterations with 344 markers (187 shorts, 117 end-of-line
keep-outs), nearly all on the nine changed leaves and on the nets destroyed
for the two pins. That build was taken out of the flow again (commit
bcf7b43) and the sketch went back to its previous ECO stage, rebuilt by
`make` from the same inputs.

The stage now routes in a scratch session (``eco_route_scratch.tcl``). The
ECO session writes its DEF after the edits. The scratch session reads it,
holds the wiring of every other net as special wiring, also routes again the
52 nets whose M1 or M2 wiring crosses a new cell, and writes the routed
nets' wires as the encoder calls that rebuild them; the ECO session then
takes them back and checks each wire's length against the router's. A trial
on the make-built ``eco.odb`` (outside the flow) routed the 21 changed nets
and the 52 crossing nets in 7 minutes on eight threads, 14 GB at peak::

  Completing 100% with 711 violations.
  Completing 100% with 14 violations.
  Completing 100% with 3 violations.
  Completing 100% with 3 violations.
  Completing 100% with 0 violations.

``signoff run --only clocks,slack`` on the trial's database (in a separate
work tree, its GDS and the other inputs from the build folder):

=========================  ======================  ======================
Item                       Before (build 8705325)  Trial
=========================  ======================  ======================
Clock slew, TT             133.7 ps, 20 over       within 60 ps
Port register skew         64.7 ps, 3 over         within 58.8 ps
Worst setup, SS            +10.4 ps                +10.4 ps
Worst hold, FF             +1.7 ps                 -21.8 ps, 7 endpoints
=========================  ======================  ======================

Every failing hold endpoint, at every corner and in both modes, was the
scan input of a register behind a new buffer, for example::

  gen_row[0].gen_bank[5].u_queue.gen_entry[3].gen_lane[0].stored_tag[2]$_DFFE_PP_/QN
    to gen_row[0].gen_bank[7].u_bank.gen_return[3].held_tag[0]$_DFFE_PP_/SI  -0.0218 slack (VIOLATED)
  ...
     2    2.1251    0.0110    0.0654    0.3159 ^ clock_eco_buffer_6/Y (BUFx12_ASAP7_75t_L)

The new buffer and its 67 um input wire clock its registers later, while
the chain neighbour that launches into the scan input stays. The decision
session now gives each scan input behind a new buffer a chain of BUFx2 RVT
cells where its hold slack before the edits is under 60 ps of expected
clock shift plus a 10 ps margin, one cell for every 10 ps it lacks.

Build from make
---------------

The rule ops of a crossing clock net stopped the first build with scan
input delays after its route had reached no marker, so the scratch session
now routes its nets at default width and spacing (commit 1577c24). The
build of that commit from ``make`` (ECO stage 52 minutes beside a CI run;
decision session 17 minutes, scratch route 18 minutes on eight threads):

- 12 leaf buffers, 15 clock buffer swaps and 196 BUFx2 RVT delay cells on
  42 scan inputs, 630 of them in the final netlist with the buffers;
- 259 changed nets and 385 crossing nets routed in the scratch session
  (3,995 violations after the first iteration, then none); 644 wires taken
  back, 0 router markers left.

``signoff run --only clocks,slack`` on that build (``build/signoff_all/
sketch_partition_eco``):

=========================  ======================  ======================
Item                       Before (build 8705325)  ECO build (1577c24)
=========================  ======================  ======================
Clock slew, TT             133.7 ps, 20 over       56.4 ps (limit 60)
Port register skew         64.7 ps, 3 over         52.8 ps (limit 58.8)
Worst setup, SS            +10.4 ps                +3.8 ps
Worst hold, TT             not recorded            +1.3 ps
Worst hold, FF             +1.7 ps                 -12.6 ps, 8 endpoints
=========================  ======================  ======================

The clocks check passes every item; it fails only on its pending row, which
is now removed.

The hold misses at FF are no longer on the scan inputs. The worst is the
D input of ``gen_return_row[1].gen_return_lane[0].u_arbiter.return_count[11]``
(-12.6 ps) from ``held_count[27]`` of row 1, bank 7, and the others are the
macro inputs of the banks in row 2, bank 2 and row 0, bank 3 (-9.2 to
-2.5 ps). The decision session's swaps made leaf buffers faster and checked
hold in its own view, which has no 10% derate on the typical-only macro
views and judged the floor on the database before the route, so it passed
swaps that sign-off then reads as hold misses. Not run on this build: the
rest of the sketch's sign-off (DRC, LVS, routing, gate simulation and the
others), the flat timing, and the top, which must be rebuilt from its tree
on the new sketch views.
