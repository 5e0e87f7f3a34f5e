====================================================================
Run 14: both RTL changes to global routing, detailed routing stopped
====================================================================

Run 14 is the whole flow from synthesis on the RTL with the spare overflow
slot and the dead-write count stage (commit aa9db87), with the clock gates
copied by cluster before the tree (commit 376eaab). Synthesis, placement
and the tree ran on 8 threads, beside a timing-ECO trial on 6 to 8 threads
and two helper simulations. Global routing ran four times, and the fourth
went on to detailed routing.

Synthesis and placement
=======================

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 117,712 cells, 16,884 um2 (start utilization 48.4%)
   * - placement, timing-driven, 68 minutes (with swap, beside the ECO trial)
     - 118,222 cells, 18,563 um2, 53.07%; setup WNS -4.8 ps, TNS -21.4 ps at SS

The worst placed endpoints are ``u_bypass_network.t3_value[8]`` (-4.8 ps)
and bus 3's ``eviction_data`` (-4.0 ps). The dead-write increment has left
the list.

Clock tree
==========

48 of the 257 clock gates drove flops that spanned more than 100 um, and
they took 232 copies, one for each further cluster of at most 50 um.

.. list-table::
   :header-rows: 1

   * - tree stage, 15 minutes
     - result
   * - hold buffers
     - 4,381 (2,349 endpoints)
   * - cells, area, utilization
     - 127,304, 19,912 um2, 56.55%
   * - clock buffers
     - 3,015 (2,665 in run 13)
   * - stage report (placement estimates)
     - setup -0.9 ps at SS (TNS -0.9 ps), +335.8 ps at FF; hold +3.4 ps at SS, +1.5 ps at FF

Global routing
==============

The first two attempts ran the stage as committed before commit c87992f:

#. The global route had no overflow after 18 extra rounds (58.38% usage;
   M2 64.8%, M3 77.4%, M6 41.4%, M7 45.2%; 2,164,935 um of wire, 4% more
   than run 13). The setup repair of 651 endpoints ended at +5.3 ps. The
   hold repair of 740 endpoints then stalled at -39.1 ps on the scan input
   of ``g_bank[1].u_bank.fill_data[14]``, adding a buffer a pass with no
   gain, as in run 13, and the stage was stopped.
#. With the hold repair held to 0.25% of the cells in buffers, the repair
   stopped at the cap with an error, which ended the stage::

      [ERROR RSZ-0060] Max buffer count reached.
      Error: grt.tcl, 32 RSZ-0060

Commit c87992f lets the stage go on past that error; the scan hops left are
for the timing ECO, which mended such hops on run 12's route with 74 to 97
buffers. The third attempt ran alone on 12 threads.

The third attempt had the same global route (0 overflow, 2,164,935 um) and
the same setup repair (+5.3 ps). The hold repair stopped at its cap of 331
buffers with the worst still at -39.1 ps, and the stage went on, with no
antenna violation after its repair. It took 59 minutes. Its stage report
then shows that the capped hold repair broke setup:

.. list-table::
   :header-rows: 1

   * - stage report (global-route estimates)
     - result
   * - setup at SS
     - -270.7 ps, TNS -6.16 ns
   * - hold at SS, FF
     - -17.5 ps, -39.2 ps (TNS -379.1 ps at FF, 23 endpoints listed)
   * - cells, area, utilization
     - 128,049, 20,038 um2, 56.87%

The worst setup endpoints are the fill registers of bank 1 (``fill_data[32]``
-270.7 ps, ``fill_data[14]`` -240.2 ps). On the worst path a hold buffer
(``hold24269``, BUFx2) sits just before ``fill_data[32]/D`` and takes
148.8 ps, since the gate ahead of it drives 26.8 fF of wire to reach it,
and the bank's ``access_row[4]`` reaches 488 ps of slew on its 38.3 fF
load. The setup repair had met +5.3 ps before the hold repair, so the hold
buffers, legalized after it, caused the miss. The hold misses themselves
are on the scan inputs of the same fill registers.

That database was not a start for detailed routing.

Fourth attempt: no hold repair at global routing
------------------------------------------------

The stage's hold repair is taken out (``flow/grt.tcl``), and hold is left to
the timing ECO on the routed database with extracted parasitics, which
mended run 12's hold misses with 72 to 97 buffers. The stage ran again on
the tree stage's database, on 12 threads, for 55 minutes (03:44 to 04:39),
the first 50 minutes beside an ECO routing trial on 4 threads
(``12_routed.rst``).

The global route was the same as before: 0 overflow after 18 extra rounds,
58.38% usage (M2 64.81%, M3 77.42%, M4 56.72%, M5 65.23%, M6 41.35%, M7
45.24%), 2,164,935 um, 1,853,491 vias, in 28 minutes. ``repair_design``
mended 216 slew nets and one capacitance net with 390 buffers and 60
resized cells. The setup repair of 651 endpoints ended at +5.3 ps after
1,029 passes (384 cells resized, 279 of them to a faster flavour, 30
buffers added, 8 removed, 2 cloned, 14 pin swaps). Antenna repair found no
violation.

.. list-table::
   :header-rows: 1

   * - stage report (global-route estimates)
     - result
   * - setup at SS
     - -4.9 ps at one endpoint, ``u_dead_write_filter.cached_stage[1]`` from
       ``u_source_stage.fr1_tag[4]`` (TNS -4.9 ps); +305.2 ps at FF
   * - hold at SS
     - -46.7 ps, TNS -457.1 ps, 21 endpoints listed
   * - hold at FF
     - -54.1 ps, TNS -1,273.4 ps, 40 endpoints listed (the report's limit);
       the worst is the scan input of ``g_bank[0].u_bank.fill_data[45]``
       from ``u_miss_replay.read2_row[20]``
   * - cells, buffers, clock buffers
     - 127,718, 20,474, 3,015
   * - area, utilization, SLVT
     - 20,014 um2, 56.81%, 12.8%

The setup repair's +5.3 ps became -4.9 ps on the one endpoint once the
repaired cells were legalized and their nets routed again. The hold misses
are the fill registers' scan inputs, whose chain hops run from the miss
queues' read rows, as in the stalled repairs. This database went on to
detailed routing on 12 threads.

Detailed routing, stopped in its second pass
============================================

``make route`` ran on 12 threads, alone on the machine after the first
minutes. Pin access took 2 minutes and track assignment 1. The first pass
ended after 66 minutes with more violations than run 12's, and the second
was slower in proportion:

.. list-table::
   :header-rows: 1

   * - pass
     - run 12
     - run 14
   * - 1
     - 69,417 in 43 min
     - 82,373 in 66 min (peak 47.7 GB)
   * - 2
     - 15,331 in 74 min
     - 64,513 at 30%, after 34 min (47.4 GB, 5 GB in swap)

The first pass by class and layer, against run 12's::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1311      0   1800      0    197      0    201      0
   EOL                  0   3962      0    707      0   1123      0    227      0     54      0     23
   Metal Spacing     1270   1456      0   4078      0   2366      0   1186      0    237      0    102
   Recheck             39   7897      0   6188      0   3429      0   1289      0    354      0     49
   Short                0   3731    119   1451     66   2118    201   1409     45    512     20    251
   eolKeepOut           0  23475      0   2485      0   5485      0   1146      0    228      0     84

Against run 12 the M2 classes grew by 6 to 18%, the M3 ones by 12 to 43%
and the M4 ones by 25 to 58%. With its first two passes half again as slow
as run 12's, the whole route would have taken about five and a half hours,
past the end of the working window, so it was stopped in its second pass
and no routed database was written.

The global routes of the two runs, summed by layer from their guides
(``max(dx, dy)`` of each guide box, so a measure for comparison, not a
wire length; clock nets are those of signal type CLOCK):

.. list-table::
   :header-rows: 1

   * - layer
     - signal, run 12 (um)
     - signal, run 14 (um)
     - change
     - clock, run 12 (um)
     - clock, run 14 (um)
   * - M2
     - 584,803
     - 593,082
     - +1.4%
     - 29,467
     - 30,486
   * - M3
     - 606,604
     - 629,545
     - +3.8%
     - 37,440
     - 37,488
   * - M4
     - 397,175
     - 442,370
     - +11.4%
     - 29,084
     - 28,091
   * - M5
     - 384,317
     - 421,843
     - +9.8%
     - 24,076
     - 19,241
   * - M6
     - 208,893
     - 234,550
     - +12.3%
     - 3,792
     - 3,197
   * - M7
     - 215,551
     - 244,635
     - +13.5%
     - 2,752
     - 1,725

The clock wiring is about as before (3,650 clock nets against 3,037, with
the gate copies), so the growth is in the signal nets' longer wires, on M4
to M7. The router's first pass grew most on M4 and M3, while M6 and M7
stand at 41% and 45% of their adjusted capacity. Two global-routing
settings that move demand from M3 to M5 up to M6 and M7 were therefore
tried on the same tree database (next section).

Global-routing settings that move demand up
-------------------------------------------

Two settings ran the global-routing stage on run 14's tree database, side by
side in build folders of their own, on 12 threads each (most of the global
router is one thread), the second half beside a CI run:

.. list-table::
   :header-rows: 1

   * - adjustment M2, M3, M4-M5, M6-M7
     - result
   * - 0.50, 0.45, 0.25, 0.10 (the stage's setting, fourth attempt)
     - 0 overflow after 18 extra rounds; the global route took 28 minutes
   * - 0.50, 0.45, 0.30, 0.10
     - overflow still open after 27 extra rounds and about 60 minutes,
       stopped
   * - 0.50, 0.50, 0.30, 0.10
     - overflow still open after 26 extra rounds and about 60 minutes,
       stopped

With less capacity on M4 and M5 (and on M3), the router could not clear
its overflow in the time that the whole stage took before, so neither
setting was taken to detailed routing, and the stage's setting stands.
Both runs were stopped before their repair, so they give no timing. The
growth of the router's first pass on M3 and M4 is therefore not a matter of
the layer split alone, but of the placement that makes the signal nets
longer on M4 to M7 than in run 12.

Half-perimeter wire by unit after the tree
------------------------------------------

``scripts/wiring_by_unit.py --hpwl`` on the two tree databases (each net
counted under the unit of its driver, as in run 8):

.. list-table::
   :header-rows: 1

   * - unit
     - run 12 (um)
     - run 14 (um)
     - change
   * - ``u_write_overflow``
     - 89,701
     - 117,776
     - +28,075 (+31%)
   * - ``u_bypass_network``
     - 252,774
     - 268,516
     - +15,742 (+6%)
   * - ``u_scoreboard``
     - 205,019
     - 220,335
     - +15,316 (+7%)
   * - ``u_miss_replay``
     - 50,568
     - 65,113
     - +14,545 (+29%)
   * - ``u_cache_array``
     - 173,743
     - 187,025
     - +13,282 (+8%)
   * - ``u_fill_buffer``
     - 79,374
     - 68,133
     - -11,241 (-14%)
   * - banks
     - 297,959
     - 290,102
     - -7,857 (-3%)
   * - clock nets
     - 62,797
     - 54,186
     - -8,611 (-14%)
   * - all
     - 1,353,977
     - 1,422,491
     - +68,514 (+5.1%)

The overflow queues, which the spare slot grew from 12 to 13 slots with
818 more cells (13,811 to 14,629), add the most wire, 31% more for 6% more
cells, and the miss queues, whose RTL did not change, 29% more. Neither
unit has a region of its own in the placement. Regions for the overflow
and miss queues, with the miss queue between the tag CAM and the cache
array as the specification places it (section Floorplan), are the next
placement change to judge at global routing.

Placement regions for the queues, first trial
---------------------------------------------

``runs/probes/queue_regions.tcl``, sourced by ``flow/place.tcl`` ahead of
global placement in a work tree of its own, gave each bus's overflow queue
an inclusive region around its registers' centroid in run 14's placement,
and the miss queue one between the tag CAM and the cache array, each square
sized for its registers at 30% of its area (36 um for a bus's 1,079
registers, 21 um for the miss queue's 360). The squares of buses 0 to 2
overlap. Timing-driven global placement on 8 threads kept the groups'
overflow at 2.52 (buses 0 to 2), 2.09 (bus 3) and 1.22 (miss queue) from
about iteration 500 on, and then stopped::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

So the regions as drawn cannot hold their groups at the placement's
density with the padding of one site a side; the next trial needs squares
that do not overlap, drawn from the specification's floorplan and each
group's padded area. No placed database came of it, and the flow is unchanged.

.. image:: 14_congestion.png

The congestion map of the third attempt's global route, which the fourth
repeated (``flow/grt.tcl``, reduced to 400 pixels and 16 colours).
