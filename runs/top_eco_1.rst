Top ECO 1: timing swaps on correct parasitics and a routing ECO
===============================================================

The top's detail-routed database of ``top_rebuild_6.rst`` (commit cc24435)
took no swap from the shared timing ECO, and its sign-off failed on setup
(-43.7 ps on 26 endpoints), hold (-21.6 ps at SS on 27 scan inputs behind
clock gates), one port register (65.5 ps against 58.8 ps), two slew pins
and one router marker. The top now has its own decision script
(``flow/skew_partitioner/eco_timing.tcl``) and a routing ECO
(``flow/skew_partitioner/eco_route.tcl``); the partitions keep the shared
script. Trials ran on copies of ``route.odb`` in a scratch folder, each
finished by the flow's ``do-finish do-gds`` and measured by
``signoff run --only timing,clocks,electrical`` in a work tree.

Causes
------

The ECO's timing view was wrong. The clock hooks name a delay buffer and
its output net alike (54 nets: the partition feeds, the root delay chain,
the port group delays). The SPEF that the ECO writes after extraction and
reads back then maps both to one name, and the reader drops those nets'
parasitics with ``STA-1652`` warnings::

  [WARNING STA-1652] 5_eco_before.spef line 136871, pin clock_feed_root:16 not found.

A probe at SS with one corner loaded read the launch clock of lane 3 at
235.0 ps where sign-off reads 324.8 ps, so the path from ``u_lane3`` to
``select_refresh[3]`` showed +65.4 ps of setup where sign-off read -4.2 ps.
``eco_apply.tcl`` already renamed those nets, but only on the database it
writes. The top's script now renames them before extraction.

The shared script also took cells of the launching clock path as setup
candidates (on the sketch it swapped five leaf buffers to SLVT), and it
looked up instances by their timing names, which misses every instance
whose name holds a bus index (``g_key\[2\]``). On the top its only round of
209 swaps was taken back whole for hold.

The hold misses were all behind clock gates. The register bank's and the
hot-set table's gates are ICGx1 RVT cells, each driving a wire to its
branch: in the worst hold path at SS, ``g_key[2].u_key_gate`` took 150.3 ps
with an output slew of 296 ps, and ``key_register[2]`` captured 137 ps after
its neighbour in the scan chain (``write_candidate_key[28]``) launched. The
late port register sat behind ``g_splitter[6]``'s gate (116.7 ps in the gate
and 80.3 ps in the first branch buffer, in a probe of trial 2).

Fix
---

``flow/skew_partitioner/eco_timing.tcl`` decides, in order:

===============================  ================================================
Step                             Swaps
===============================  ================================================
Setup                            data path cells to a faster flavour, rounds
Late registers' delay chains     to a slower flavour where their setup gains
Clock gates                      to a faster flavour where hold TNS falls, or
                                 setup at the gate gains, at no cost to the other
Late port registers              their gates to a faster flavour while the worst
                                 deviation falls (limit 45 ps in this view)
Hold                             data path cells with 40 ps of setup to spare,
                                 the launching register included, slower
Slew                             the driver to the fastest flavour; drivers
                                 still over are listed for a stronger cell
===============================  ================================================

``flow/skew_partitioner/eco_route.tcl`` gives the listed drivers a cell of
twice the drive (BUFx2 to BUFx4f), places them with every other cell locked,
and routes again their nets and the nets of the router's markers. A marker
against a partition's obstruction gets a routing obstruction of its own,
0.3 um around it: routed again without one, net12971 took the same M6 track
beside lane 3 and the marker came back.

Trials
------

Sign-off on the finished trial databases (functional and shift modes, SS,
TT and FF):

========================  ==========  ==========  ==========  ==========
Figure                    As built    Trial 2     Trial 3     Trial 5
========================  ==========  ==========  ==========  ==========
Nets renamed first        no          no          no          yes
Port register step        no          no          yes         yes
Swaps                     0           497         506         499
Worst setup, ps           -43.7       -4.2        -4.2        -3.1
Setup endpoints missing   26          2           2           1
Worst hold, ps            -21.6       +3.1        +3.1        +3.1
Port register skew, ps    65.5        67.9        passes      passes
Slew pins over 320 ps     2           1           1           1
ECO's own final view      setup -43.6 setup -3.1  setup -3.1  setup -3.1
                          hold -32.1  hold -19.5  hold -19.5  hold +3.1
========================  ==========  ==========  ==========  ==========

Trial 5's ECO view equals sign-off's worst setup and hold to the tenth of a
picosecond. Its last setup miss was the gating check of
``g_key[12].u_key_gate`` (launch from ``entry_valid[3]``, every cell on the
path already SLVT), which the gate step had passed over because it gained
no hold; the step now also takes a gate that gains setup at no hold cost.

A routing trial on trial 3's database (BUFx4f for ``place5671``, net12971
routed again without an obstruction) ran 32 min 48 s at eight threads with
a peak of 19.0 GB. Sign-off then passed every slew item, and the M6 marker
came back at (384.079, 31.760) um.

Build and sign-off
------------------

``make final-skew_partitioner`` at commit 1118864 ran the top's ECO and GDS
stages alone (the partitions and the top's earlier stages were up to date).
The decision session took 15 min and ended::

  ECO: 501 threshold voltage swaps in all
  ECO after: worst setup 12.1 ps (functional), worst hold 3.1 ps and hold TNS 0.0 ps (scan enable free), 1 slew and 0 capacitance violations

The gate step took 24 clock gates from RVT (23 to LVT; ``g_splitter[6]``'s
to SLVT through the port register step), ``g_key[12]``'s among them for its
setup. The routing ECO (32 min at eight threads) gave ``place5671`` a
BUFx4f and routed net12971 again with an obstruction around the first
marker; the router ended with one marker on the same track, 1.2 um lower::

  violation type: Metal Spacing
    srcs: inst:u_lane3 net:net12971
    bbox = (384.0480, 30.5920) - (384.1100, 30.6240) on Layer M6

``make signoff`` (``SIGNOFF_RECORD=1``) then ran on the build folder at
commit ee7d087:

========================  ================  ================
Top sign-off              Before (cc24435)  After
========================  ================  ================
Verdict                   FAIL, 21 passed   OPEN, 26 passed
Worst setup               -43.7 ps          +12.0 ps
Worst hold                -21.6 ps          +2.6 ps
Port register skew        65.5 ps, 1 over   within 58.8 ps
Slew pins over 320 ps     2                 0
Router markers            1                 1
IR drop (tool row)        11.91% / 9.64%    11.91% / 9.64%
SLVT share                6.3%              6.6%
========================  ================  ================

Flat timing (``make flat-timing`` in the same run) reads setup -6.56 ps at
SS from the minimum tree into lane 0's collector, a path that the top's
sign-off times through the lane's Liberty view and passes with more than
12 ps, and hold -7.66 ps at FF from lane 0 into the hot-set table (was
-11.07 ps). Core skew (200.2 ps) and lane-to-sketch skew (161.8 ps) are as
before.

Not done: a keep-out along lane 3's whole east edge on M6, which needs a
new detailed route of the top, and the shared script's fixes for the
partitions, which send the top back to its tree.

Routing ECO with the edge kept clear (commit 7e85905)
-----------------------------------------------------

A trial on the built ECO database routed net12971 again with M6 kept clear
for 0.3 um along lane 3's whole east edge (x 384.048 to 384.348 um, y 7.584
to 61.584 um): the detailed router ended with no marker in 26 minutes.
``eco_route.tcl`` now clears a partition's edge that way beside each marker,
and ``make final-skew_partitioner`` ran the top's ECO and GDS stages again
(the decision session gave the same 501 swaps). The routing ECO ended::

  ECO route: obstruction on M6 at 384.048 7.584 384.348 61.584
  [INFO DRT-0199]   Number of violations = 0.

A whole ``signoff`` run of the top on that build (``--out build/signoff_top``)
passed 28 checks, routing (6 of 6) and DRC among them, with setup +12.0 ps
and hold +2.6 ps as before; ir stays open (tool row). Its levels check
failed, since it read partition runs from before an RTL change that lay
beside its output folder; run alone beside the ``make signoff`` partition
runs (the same GDS and RTL) it reads OPEN on the sketch. ``make
flat-timing``, ``make layout-check-skew_partitioner`` and ``make
ir-partition-feed`` on that build give the figures above.
