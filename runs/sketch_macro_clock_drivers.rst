Sketch partition: macro clock drivers and the scan-input hold step
==================================================================

Commits a56edbc and later, on a new machine (empty build folder; every
database rebuilt by ``make``). Figures are from the clock tree stage's log
(``4_1_cts.log``) of each trial; all three trials start from the same
placement, which the M5 straps over the counter macros
(``flow/scripts/pdn_partition.tcl``) made.

Why
---

Run ``sketch_partition_final_2`` left clock slew at TT of 117 ps (limit
60 ps) on 125 register clock pins and port skew 10.8 ps over on five
write-word registers, all on the leaves that also carried macro clock pins.
Each macro clock pin (``rclk``, ``wclk``) loads 25 fF, about fifty register
clock pins, and a scratch tree had shown that those leaves are short, so
their slew is the macros' load. Two scan inputs were 1.3 ps short of hold
at FF.

Trials
------

==========================  ===========  ==============  =============  ================  ==================
Trial                       Leaf splits  Worst hold      Hold buffers   Worst hold after  Scan-input step
                                         before repair   (repair)       repair
==========================  ===========  ==============  =============  ================  ==================
macro pins on a copy of     32           -105.96 ps      12,748         +7.40 ps          at 20 ps: 6,811
the leaf buffer (18), scan                                                                buffers in 10
step at 20 ps                                                                             rounds, stopped
macro pins on the leaf,     32           -154.32 ps      11,245         -12.27 ps         at 10 ps: 19
scan step at 10 ps                                                                        buffers, 2 rounds
==========================  ===========  ==============  =============  ================  ==================

The worst hold endpoints before repair are scan inputs in every trial
(``lane_slot``, ``write_word`` of the banks): chain neighbours on leaves
whose arrivals differ. With the macro pins on the leaf, the registers on
those leaves come late behind the macros' load, and the worst scan-input
hold was 48 ps worse. Setup before repair was -102.6 ps (``held_count``)
and 20.0 ps after it in the first trial.

The scan-input step at 20 ps buffered about 680 scan inputs a round and had
not converged after its ten rounds: many scan inputs lie between the
repair's 10 ps and 20 ps. At 10 ps it takes only the pins that repair left
short (RSZ-0064).

The previous placement (run ``sketch_partition_final_2``, without the M5
straps over the macros) had about 7,500 hold buffers after the tree; this
placement needs 11,245 to 12,748 with the same tree settings. The cause has
not been isolated; the leaf split found 32 long leaves here against 28.

Decision
--------

``MACRO_CLOCK_DRIVERS = 1`` and ``SCAN_HOLD_MARGIN = 10``
(``flow/sketch_partition/backend.mk``). The first trial's database was not
routed; the make-built run with these settings follows.
