Rebuild on a new machine, both routes side by side, first routed top
====================================================================

Commits a56edbc to the one that adds this record. The build folder was
empty at the start, so every database below was built by ``make`` from
committed files. Excerpts only; each figure names its log.

Lane partition
--------------

``make final-lane_partition views-lane_partition`` (four threads): detailed
route 5,968, 832, 602, 40, 3, 3 and 0 violations in 1 h 29 min
(``5_2_route.log``); the ECO read the same figures as the earlier runs::

  ECO before: worst setup 3.1 ps (functional), worst hold 7.7 ps (scan enable free), 0 slew and 0 capacitance violations

Sketch partition
----------------

The clock tree trials are in ``runs/sketch_macro_clock_drivers.rst``. With
the macro clock drivers, the scan-input step at 10 ps and the M5 straps over
the macros (``4_1_cts.log``, 9 min 45 s)::

  Clock leaves split: 32
  Macro clock drivers: 18, for 48 macro clock pins
  [INFO RSZ-0032] Inserted 12748 hold buffers.
  Scan-input hold buffers: 14

Global route (``5_1_grt.log``, 1 h 31 min): 0 overflow, worst slack max
20.06 ps, min 8.29 ps in the flow's constraints.

Detailed route at eight threads (``5_2_route.log``): 37,590, 6,718, 5,348,
224, 12 and 0 violations in 3 h 07 min, 32.2 GB peak, beside the top's
route. The timing ECO under OpenRCX (``5_4_eco.log``)::

  ECO before: worst setup -48.6 ps (functional), worst hold -4.9 ps (scan enable free), 0 slew and 0 capacitance violations
  ECO round 1: 263 cells swapped to a faster flavour, worst setup 10.1 ps, worst hold -4.9 ps

The slew pins are 0 (1 in run ``sketch_partition_final_2``); the hold
figure is the flow's, with the scan enable released.

Top
---

Clock tree (``4_1_cts.log``, 16 min): 7 leaves split, 2,264 hold buffers,
no scan input left short. Global route (``5_1_grt.log``, 8 min 44 s): 0
overflow, setup +0.21 ps and hold +10.0 ps in the flow's constraints after
repair (130 setup endpoints at the start, worst
``u_hot_set_table.write_slot_active[2]``).

Both detailed routes side by side
---------------------------------

The sketch's route (32 GB) and the top's (19 GB) do not fit in the
machine's 47 GB. A 24 GB swap file on the build disk let both run: at most
10 GB of it was in use, with swap-in under 7 MB/s and the cores at 99% user
time. The top's route (seven threads, ``5_2_route.log``): 15,605, 3,522,
2,858, 256, 60, 9, 5, 5 and 0 violations in 2 h 40 min, 19.1 GB peak.

Top timing ECO
--------------

Under OpenRCX, with the partitions' global-route views (``5_4_eco.log``)::

  ECO before: worst setup -68.3 ps (functional), worst hold -16.1 ps (scan enable free), 85 slew and 0 capacitance violations
  ECO round 1: hold below -16.1 ps, all 131 swaps of the round taken back
  ECO after: worst setup -68.3 ps (functional), worst hold -16.1 ps (scan enable free), 85 slew and 0 capacitance violations

The threshold voltage swaps that would mend setup take hold below its
floor on the same paths, so the ECO kept none. The top's setup, hold and
slew misses after detailed route are open; their paths have not yet been
read.
