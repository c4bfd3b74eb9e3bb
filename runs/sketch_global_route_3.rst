Sketch global route after the leaf split: overflow and timing
==============================================================

The sketch's build of commit d8f6bb8 stopped in its global route stage:
the stock incremental route after the stage's repair ended with one track of
overflow (GRT-0116, ``runs/sketch_clock_eco_2.rst``). This record covers the
builds and trials of that stage on a new machine, from the same placement
and tree (make from an empty build folder; the sketch's synthesis,
placement and tree inputs are those of commit c83fe2c).

Tree stage (make, commit 3ea229d)
---------------------------------

``4_1_cts.log``::

  Clock leaf split: dummy loads set aside and restored: 889
  Clock leaves split: 129
  Clock leaf balance round 0: 360 leaves, 559 stages, 24.0 ps a stage
  Clock leaf balance round 1: 101 leaves, 101 stages, 18.6 ps a stage
  [INFO RSZ-0046] Found 7643 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12071 hold buffers.
  Took 626 seconds: repair_timing ...
  Scan-input hold buffers: 241

The hold repair's log shows where its buffers went. Its worst endpoint,
the scan input of ``gen_row[2].gen_bank[2].u_bank.forward_data[0]``, stayed
at -27.246 ps from iteration 310 to about 9,300 while the buffers went from
469 to about 9,300; total negative hold slack fell from -45.7 ns to -9.6 ns
in the first 8,440 buffers. From 11,071 buffers on, worst and total stayed
at -4.806 ps and -21.423 ps, and the last 1,000 buffers changed neither.
A look at the tree stage's database (placement parasitics, FF) reads that
endpoint's launch clock at 230.5 ps and its capture clock at 306.7 ps: the
leaves of the gated return slots arrive about 75 ps after the leaves that
launch into their scan inputs. 803 endpoints were below 0 ps (388 scan
inputs, 240 macro pins).

Global route, build of commit 3ea229d
-------------------------------------

Commit 3ea229d ran the stage's repair in the stage's post hook with
incremental routes that may leave overflow, in two rounds, and then routed
every net again from scratch with the flow's 30 congestion iterations. The
first route had no overflow (41.58% usage, 15 extra iterations, 7 min). The
first round's timing repair found 1,657 hold endpoints, ran 1,200 s and
kept 14 hold buffers (it ended at +8.159 ps by its own count, then went
back from 426 buffers to its best state). The full route at the end took
17 min and ended without overflow (42.15% usage), but the timing read in
the same session after it was::

  worst slack max -34.14
  worst slack min -83.51

with slews up to 582 ps against 320 ps. The worst hold path ends on the
scan input of a return slot register of row 0, bank 5, whose capture clock
arrives at 413.5 ps at FF against 241.1 ps at its launch register; on its
clock path the leaf split buffer ``clkbuf_leaf_15_core_clk_split0`` takes
161.9 ps from the branch buffer before it. The detailed route had started
on that database and was stopped after a few minutes.

Trials from the same tree stage
-------------------------------

Each trial ran the stage in a scratch work folder from the build's
``cts.odb``, on eight threads, with the pre and post hooks named.

===========================  ==============================================  ==========================================
Trial                        Steps                                           Result
===========================  ==============================================  ==========================================
t1                           round 1, full route, round 2                    after round 1: setup -8.15 ps, hold
                                                                             -17.06 ps, one cell over by one track
                                                                             (140.79, 65.55 um); after the full
                                                                             route (16 min): -163.28 ps, -46.64 ps
t2                           stock repair and the earlier second round,      GRT-0116 after the stock round's timing
                             M3 adjustment 0.35 (0.40 in the flow)           repair (two cells over by one and two
                                                                             tracks); first route 15 min
t4                           ``global_route_repair.tcl`` in its first        the check read one cell over after the
                             targeted form: after each round the nets of     first round's timing repair, the same
                             each overflowing cell are routed again,         cell as above, and the same after each
                             three times at most                             of three routes again of its 17 nets;
                                                                             the stage stopped on it
t6                           as t4, and from the second try the cells        29 and then 59 cells spread: 3 cells
                             within one global-route cell of an              over, then 1 (144.21, 64.98 um; 16
                             overflowing cell spread by two sites            nets); the stage stopped on it
t5                           as t6, M5 adjustment 0.10 (0.20 in the flow)    first route 8 min; 2,379 hold endpoints
                                                                             at the first repair (1,657 before), 52
                                                                             hold buffers kept; one cell over after
                                                                             the timing repair and after each of
                                                                             three tries (22 and 35 cells spread):
                                                                             horizontal, (218.88, 42.18 um), south
                                                                             of the macros; the stage stopped on it
===========================  ==============================================  ==========================================

So routing every net again after the repair is what lost the timing, and
the stock round's overflow is one or two tracks in one or two cells. The
incremental route writes its congestion report to the first route's
report file (``congestion.rpt``) whatever file it is given; a trial that
read the file it had named counted no overflow where there was one, and
was stopped.

Both cells lie at y = 65 um, inside the macro row (the 24 macros span
y = 59.47 to 87.47 um), in the 13.5 um channel between the macros of row 2,
bank 2 (to x = 135.26 um) and row 0, bank 3 (from x = 148.78 um), whose
logic reaches the rows south of the macros through the channel's vertical
tracks. Routing the same nets again, or moving the cells beside them, moved
the overflow along the channel and did not clear it. M5, the upper vertical
layer, carried 22% of its capacity in the first route.

With more M5 capacity the one track of overflow went to a horizontal cell
south of the macros. In every trial the cell left over carries one to
seven root nets of the gated branches (``clknet_0_*``, with the tree's
non-default rule, which takes more than one track) beside signal nets, and
is one track short. The tree's non-default rule on the gated roots, and
the logic density in the channels between macros, are the two causes to
take on next; both change the tree or placement stage.

What the flow does now
----------------------

``flow/sketch_partition/global_route_repair.tcl`` keeps the targeted form
of t6: two repair rounds, the nets of each overflowing cell routed again
and the cells beside it spread, and the stage stops on any overflow left
(the check read the overflow of t4, t5 and t6 and stopped each; it reads
the report that the incremental route writes and the database's congestion
markers, and stops on markers without a report). So ``make`` stops the
sketch at global route with one track of overflow rather than route a
database whose timing was lost. The sketch has no routed database of this
build.
