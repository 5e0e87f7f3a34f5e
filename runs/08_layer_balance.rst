=========================================================
Run 8: where the wires go, and the layers rebalanced
=========================================================

Run 7 reached a GDS, but its detailed routing left 109,112 violations after
the first pass, although global routing had reported no overflow. Before
changing anything we measured where the wiring goes on run 7's databases,
then judged layer settings and placement padding at global routing, and
routed run 8 with the settings that held.

Run 8 is run 7's placed database (RTL cae3e57, floorplan and placement of
flow 3e50582, which the stage stamps kept) taken through the tree stage of
commit 00a56d5 and the global-routing stage of commit 498d44f. The tree and global routing ran on 8
threads, detailed routing on 10.

Cause
=====

``scripts/wiring_by_unit.py`` on run 7's routed database gives the wire of
each net under the unit of its driver. Flat synthesis keeps unit names on
registers only, so each gate counts for the first register whose input cone
reaches it.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - wire (um)
     - um per cell
     - M2, M3 (um)
     - M6, M7 (um)
   * - backing banks (8)
     - 26,754
     - 346,766
     - 13.0
     - 37,359, 99,489
     - 33,484, 27,636
   * - ``bypass_network``
     - 20,840
     - 323,999
     - 15.5
     - 38,307, 99,889
     - 23,627, 30,656
   * - ``scoreboard``
     - 13,137
     - 286,044
     - 21.8
     - 35,717, 87,775
     - 13,138, 33,543
   * - ``cache_array``
     - 14,574
     - 225,415
     - 15.5
     - 49,765, 83,688
     - 7,623, 4,343
   * - ``write_overflow``
     - 14,222
     - 122,978
     - 8.6
     - 21,055, 53,784
     - 3,273, 2,046
   * - ``fill_buffer``
     - 5,884
     - 88,374
     - 15.0
     - 12,839, 22,436
     - 7,752, 7,609
   * - clock nets
     -
     - 70,448
     -
     - 9,609, 25,947
     - 1,212, 958
   * - the other units
     - 32,055
     - 244,604
     - 7.6
     - 43,760, 90,093
     - 9,565, 8,587
   * - total
     - 127,466
     - 1,708,628
     - 13.4
     - 248,411, 563,101
     - 99,674, 115,378

No single structure dominates. The scoreboard has the most wire per cell
(its six 512:1 reads reach across the north-west), and the banks, the
bypass, the scoreboard and the cache array together hold 69% of the wire. By layer, M3 alone holds
a third of the wire and M6 and M7 together an eighth.

The units are placed by data flow (``08_units.png``: banks grey, bypass red,
cache array blue, write overflow yellow, scoreboard green, miss queues cyan,
tag CAM brown, replacement violet). What the map of unit wire does not show
is the local density. In tiles of 5.4 um, the cell area of run 7's routed
database has a median of 49% but a 90th percentile of 90%, and 232 of 1,292
tiles are over 80%. The densest tiles hold the replacement compare (96% cell
area, 24.5 pins per um2), the miss queues and the east end of the bypass.
The detailed router's markers (the first 10,000 of each kind) follow the
density:

.. list-table::
   :header-rows: 1

   * - tile cell area
     - tiles
     - markers per tile
   * - 30 to 80%
     - 764
     - 34 to 45
   * - 80 to 90%
     - 100
     - 52
   * - 90 to 100%
     - 132
     - 82

Most markers are on M2 and M3: end-of-line keep-out and spacing and shorts
on M2, spacing and shorts on M3, and 3,035 M3 spacing markers against the
supply vias that join the M2 rails to the M5 straps.

.. image:: 08_units.png

Global-routing layer settings
=============================

On run 7's tree database, without repair, on 4 threads:

.. list-table::
   :header-rows: 1

   * - adjustment M2, M3, M4-M5, M6-M7
     - result
     - demand M2, M3
     - usage M6, M7
   * - 0.35, 0.25, 0.15, 0.15 (run 7, after repair)
     - no overflow
     - 488,576, 951,434
     - 21.5%, 25.0%
   * - 0.50, 0.45, 0.25, 0.10
     - no overflow, 7 min
     - 399,348, 700,786
     - 36.7%, 41.2%
   * - 0.60, 0.55, 0.35, 0.15
     - overflow still open after 10 extra rounds (17 min), stopped
     -
     -
   * - 0.45, 0.35, 0.20, 0.05
     - stopped by GRT-0183 (heap underflow on the gated clock net
       ``u_scoreboard.g_group[7].group_clk``)
     -
     -

The second row takes about a fifth of the demand off M2 and a quarter off
M3 and puts it on M6 and M7, for 3% more wire (2,057,764 um). It is the
setting of commit 498d44f.

Placement padding
=================

One site of padding on each side of every cell could not be applied to the
placed database: legalization stopped with DPL-0036. It was therefore tried
in timing-driven global placement, on the same netlist and floorplan (6
threads):

.. list-table::
   :header-rows: 1

   * - placement
     - tiles over 80%
     - 90th percentile, worst tile
     - pins per um2, 90th percentile, worst
     - WNS, TNS (placed)
   * - no padding, timing-driven (run 7)
     - 168 of 1,274
     - 82%, 95%
     - 19.2, 25.6
     - -6.0 ps, -24.8 ps
   * - padding, timing-driven
     - 23 of 1,271
     - 75%, 85%
     - 18.1, 23.9
     - -3.0 ps, -9.9 ps

Padding (commit 92e7dc4) removes nearly all tiles over 80% and costs no
timing. It changes the placement, so it could not join run 8.

Tree and global routing
=======================

.. list-table::
   :header-rows: 1

   * -
     - run 7
     - run 8
   * - after the tree: setup WNS, TNS at SS
     - -9.3 ps, -80.1 ps
     - -11.5 ps, -111.0 ps
   * - after the tree: hold WNS at SS, FF
     - 9.9 ps, 3.8 ps
     - 10.9 ps, 4.3 ps
   * - setup WNS at SS before the global-routing repair
     - -83.4 ps
     - -131.6 ps
   * - after global routing: setup WNS, TNS at SS
     - +2.3 ps, 0
     - -0.8 ps, -2.8 ps
   * - after global routing: hold WNS at SS, FF
     - 10.7 ps, -0.2 ps
     - 12.3 ps, -10.0 ps
   * - cells, utilization
     - 127,458, 55.91%
     - 126,984, 56.00%
   * - stage time (tree, global routing)
     - 31 min, 26 min
     - 31 min, 61 min

Global routing with repair::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              635593        401121           63.11%             0 /  0 /  0
   M3              911643        701109           76.91%             0 /  0 /  0
   M4             1025650        549560           53.58%             0 /  0 /  0
   M5             1009117        643287           63.75%             0 /  0 /  0
   M6              855033        315758           36.93%             0 /  0 /  0
   M7              922562        383913           41.61%             0 /  0 /  0
   Total          5359598       2994748           55.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2066329 um

Usage is now measured against the smaller adjusted capacity, so the
congestion map is darker than run 7's although less wire runs on M2 and M3.

.. image:: 08_congestion.png

Setup repair at global routing started from -131.6 ps and took about half
an hour to reach -0.8 ps. The hold miss at FF is again ``scan_in[14]`` into the
first flop of chain 14: the repair met it, and the incremental route after
the repair then gave the input buffer a longer wire (98 ps of slew at the
flop). A repair in a separate session on the stage's database met it with
two buffers. The timing ECO on the extracted route repairs it.

Detailed routing
================

Detailed routing ran on 10 threads with the default iteration limit::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 84611.
   [INFO DRT-0267] cpu time = 07:52:02, elapsed time = 00:49:37, memory = 41749.81 (MB), peak = 44737.54 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 84611 violations.
       elapsed time = 00:08:27, memory = 44188.61 (MB).

.. list-table::
   :header-rows: 1

   * - detailed routing
     - run 7
     - run 8
   * - violations after the first pass
     - 109,112
     - 84,611
   * - first pass, threads
     - 50 min, 10
     - 50 min, 10
   * - second pass, time for each tenth
     - 8.5 min
     - 8.5 min
   * - memory, peak
     - 46 GB
     - 44.7 GB

The layer balance took a fifth of the violations away, but the second pass
ran at the same 85 minutes as in run 7, so the route could not end within
the time left for this run. It was stopped in the second pass, and no routed
database was written. The padded placement, with the power grid of commit
64a7c70 (run 9), followed it to global routing.

What failed or was not run: run 8 has no routed database, no ECO, GDS or
sign-off run. The global-routing settings were judged on usage and
overflow only. The per-unit wiring is attributed by register cones, which
gives each shared gate to one unit.
