Sketch hold ECO 1: threshold voltage swaps on the routed clock ECO
==================================================================

The sketch's clock ECO (``sketch_clock_eco_1.rst``, make build of commit
1577c24) closed its clock slew and port register skew, but
``signoff run --only clocks,slack`` read hold at FF at -12.6 ps on 8
endpoints where its decision session had read +1.7 ps before its route.

Cause
-----

None of the 8 failing paths passes a clock cell that the clock ECO swapped.
They pass nets that the scratch session routed again: the ECO routes the
changed nets and the nets whose M1 and M2 wiring crossed the new cells (385
of them) at default width and spacing, among them two register-tree nets
above the macro leaves (``clknet_4_0_0_core_clk_regs``,
``clknet_5_1__leaf_core_clk_regs``) and the data net into the worst
endpoint (``granted_count[11]`` of row 1, lane 0). The worst path::

  Startpoint: gen_row[1].gen_bank[7].u_bank.gen_return[0].held_count[27]$_DFFE_PP_
  Endpoint: gen_return_row[1].gen_return_lane[0].u_arbiter.return_count[11]$_DFF_P_
  ...
     1    9.4546    0.0514    0.0245    0.3114 ^ _076927_/Y (OR4x1_ASAP7_75t_SL)
  ...
                                       -0.0126   slack (VIOLATED)

The other seven were write address and data inputs of the counter macros in
row 2, bank 2 and row 0, bank 3, whose data paths were already RVT hold
buffers behind an LVT register, captured by a macro leaf
(``clkbuf_leaf_131_core_clk_regs_macros``, 58.5 ps at FF into 50 fF).

The stage
---------

``flow/sketch_partition/hold_eco.tcl`` is a stage of its own after the ECO
stage (``make hold-sketch_partition``, ``build/sketch_partition/hold.odb``),
so that it does not route the clock ECO again; the GDS starts from it. Its
decision session (``hold_eco_decide.tcl``) extracts the routed result with
OpenRCX, reads ``func.sdc`` at SS, TT and FF, and reads hold in the
functional mode and with the scan enable free. For the worst endpoint under
3 ps it tries, one at a time, the cells of the worst hold path from the
endpoint back to the launching register a flavour slower (SLVT to LVT to
RVT), and for a macro endpoint the clock buffers that drive macro clock pins
only a flavour faster. A swap stays when the summed deficit under 3 ps falls
by more than 0.2 ps and setup at each corner keeps its floor. The three
flavours share footprint and pins, so wires and fillers stay.

The session's first reading equals sign-off's on every failing endpoint
(-12.6, -9.2, -8.4, -7.6, -2.5, -2.1, -2.0 and -0.4 ps).

Two faults were found on the way, both in the first run of the stage:

- the path's pins are listed from the endpoint back, so the first candidate
  list held the launching clock tree (``clkbuf_0_core_clk``); the session
  now reads the path from its source and starts the list after the last pin
  on a clock net;
- ``find_timing_paths -slack_max`` takes the user's time unit (ps here), and
  the bound was given in seconds, so the 3 ps target was read as 0 and that
  run stopped at +0.1 ps. It was stopped, mended and run again.

Build from make at commit 7b252db
---------------------------------

The decision session (26 min 30 s on eight threads) kept 17 swaps in 17
trials (``5_hold_edits.txt``): ten registers LVT to RVT (write address
registers of the two macros, return slot counts of row 1 and one forward
data register), ``_076927_`` OR4x1 SLVT to RVT in two steps, two BUFx2 LVT
to RVT, and the two macro leaf buffers of row 2, bank 2 and row 0, bank 3
LVT to SLVT::

  Hold ECO  252s: before: setup SS 3.8, TT 84.7, FF 116.3; worst hold -12.6 ps; 12 endpoints below 3.0 ps, deficit 73.4 ps
  Hold ECO 1590s: after 17 swaps in 17 trials: setup SS 3.8, TT 84.7, FF 116.3; worst hold 3.1 ps; 0 endpoints below 3.0 ps, deficit 0.0 ps

Whole sign-off of that build
----------------------------

``signoff run signoff/sketch_partition.toml -j 6 --record``
(``build/signoff_all/sketch_partition``, 2026-12-26, beside the top's
build; 29 min) on the make build of commit 7b252db (clock ECO of commit
1577c24, hold ECO above, GDS and views of 7b252db):

=========================  ======================  ======================
Item                       Clock ECO (1577c24)     With the hold ECO
=========================  ======================  ======================
Setup, SS                  +3.8 ps                 +3.8 ps
Hold, TT                   +1.3 ps                 +11.2 ps
Hold, FF                   -12.6 ps, 8 endpoints   +3.1 ps
Clock slew, TT             56.4 ps (limit 60)      56.4 ps
Port register skew         52.8 ps (limit 58.8)    52.8 ps
=========================  ======================  ======================

Verdict FAIL: 24 checks pass (slack 36 of 36 items, clocks, electrical,
corners, sdc, constrained, exceptions, bench, coverage, mutants, gate
simulation 24 of 24, equivalence, LVS, power, grid, placement, macros and
the rest), and three fail:

- routing: 418 markers, every one between a net that the clock ECO's
  scratch session routed and a net that it held as special wiring
  (Corner Spacing 303 on M2 to M5, LEF58 end-of-line keep-out 87 and
  end-of-line spacing 22 on M3 to M5, Metal Spacing 6 on M4). 374 of the
  routed nets in them are signal nets (scan input chains and nets that
  crossed the new cells), 40 clock nets. The router checks no end-of-line
  or corner rule against special wiring, whose line ends it takes as fixed,
  so the scratch route's 0 markers did not see them. The earlier build was
  only run with ``--only clocks,slack``, so this is the first reading.
- drc: M2.S.6 17, M3.S.6 89 and M4.S.2 16 markers in the 69 of 342 windows
  that the deck ran on, around the new leaf buffers (x 118 to 134 um,
  y 28 to 46 um): the same cause.
- ir: VSS 1.0021% (7.02 mV, limit 1%) at ``clkbuf_leaf_131_core_clk_regs_macros``,
  one of the two macro leaf buffers that the hold ECO moved to SLVT (0.93%
  before the ECOs); VDD 0.76% passes.

Each stands in ``signoff/pending`` with its figure.

Trial: routing the clock ECO with its neighbours as regular wiring
------------------------------------------------------------------

Commits a7d0244 and 539cb95 changed the clock ECO's scratch session to keep
as regular wiring every net with a wire shape on the layer of a routed
net's global route guide, within 0.5 um (tiles of 1 um), so that the router
checks all its rules against them and may move them; only the nets farther
away were held as special wiring. The new cells had a site of padding on
each side, and a pin without an access point (DRT-1231) sent its nets to the
routed nets in the next try. ``make views-sketch_partition`` ran in a second
work tree with a copy of the sketch's build folder up to its route:

- 42,325 of about 105,000 nets stayed regular wiring and 63,262 were held;
  the session's memory rose to 30.7 GB (14 GB before);
- the first try stopped on DRT-1231 at the scan enable pin of
  ``gen_row[2].gen_bank[4].u_bank.gen_return[3].held_count[29]``, the same
  pin as in the block's own router before; the second try routed that net
  again and passed it, and stopped on the scan enable pin of
  ``gen_row[1].gen_bank[3].u_bank.gen_return[1].held_tag[3]``; the third
  routed every signal net of both instances again and ran on;
- the router did not converge: 7,094 violations after the first iteration,
  then 1,489, 1,392, 1,297 and 1,286 from the fifth to the eighth
  iteration, where the run was stopped (about 25 minutes of routing). No
  report of the markers was written, so their kinds were not read.

A second run of the same session, stopped by ``-droute_end_iter 6`` so
that it writes its markers (scratch folder, not in the flow, 34 min beside
CI), ended at the same 1,286: 675 LEF58 end-of-line keep-out on M3, 322 on
M4, 102 on M6, 167 end-of-line spacing on M3, and a few others, every one
between two nets and spread over the lower half of the block; 1,464 of the
42,325 neighbours had moved. A cause read from the router's source
(``io::Parser::updateNetRouting`` in OpenROAD's detailed router): a special
wire box of shape type NONE is read as a path with extended ends, half a
width longer at each end than the wire it was copied from, so every held
wire grows past its real line end, and a neighbour's line end beside it
breaks an end-of-line rule that the router cannot mend, since the held wire
is fixed. A box of any other shape type is read with truncated ends.

A third run, the same session with the held wire boxes given shape type
COREWIRE instead of NONE (one word in a copy of the script in a scratch
folder, not in the flow; same DEF, 6 iterations, 29 min, 30 GB), converged
much further: 5,900 violations after the first iteration, then 294, 196,
101, 90 and 90. The 90 left are 46 end-of-line keep-out markers on M4, 15 on
M3 and 6 on M2, 18 end-of-line spacing markers and 5 Metal Spacing markers,
each between two nets, mostly in the lower 20 um of the block; 1,312 of the
42,325 neighbours moved, and 1,972 nets would go back to the block. It was
not taken back, built or signed off. The next build is to take: neighbours
as regular wiring (the session of commit 539cb95), held boxes of a shape
type with truncated ends, the full iteration count of the router, and a
wider neighbour margin where markers stay at the edge of the neighbours.

The flow is back at the scratch session of commit 1577c24, which the build
folder's sketch comes from. Open for the next build: the neighbours of the
rerouted nets must be legal against the new wires without being held as
special wiring, and the router must converge; the markers of a stopped trial
must be written (``-drc_report_iter_step``) so that their kinds can be read.
