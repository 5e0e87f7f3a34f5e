=================================================
Run 9: padded placement and the new power grid
=================================================

Run 9 is the whole flow from the floorplan on the frozen netlist of run 6
(RTL cae3e57), with three changes against run 7: the power grid of commit
64a7c70 (M9 pins every 10.8 um, each bank with its own M5 and M7 straps),
one site of placement padding on each side of every cell (commit 92e7dc4),
and the global-routing reserve of run 8 (commit 498d44f). The flow is that
of commit edfaee9. The floorplan, placement, tree and global routing ran
on 6 threads while run 8's detailed routing held 10, and detailed routing
on 10.

Placement and tree
==================

.. list-table::
   :header-rows: 1

   * -
     - run 7 and 8
     - run 9
   * - placed cells, cell area
     - 117,801, 18,433 um2
     - 116,931, 18,352 um2
   * - setup WNS, TNS at SS, placed
     - -6.0 ps, -24.8 ps
     - -6.3 ps, -36.8 ps
   * - tiles of 5.4 um over 80% cell area, placed
     - 168 of 1,274
     - 16 of 1,271
   * - pins per um2, 90th percentile and worst tile, placed
     - 19.2, 25.6
     - 18.1, 23.9
   * - setup WNS at SS after the tree, before and after repair
     - -180.8 ps, -11.5 ps (run 8)
     - -163.9 ps, +4.6 ps
   * - hold WNS at SS and FF after the tree
     - 10.9 ps, 4.3 ps (run 8)
     - 5.2 ps, 0.7 ps
   * - hold buffers of the tree stage
     - 4,271 (run 8)
     - 4,281
   * - cells after the tree
     - 126,038 (run 8)
     - 125,206
   * - tiles over 80% cell area after the tree
     - 230 of 1,287 (run 8)
     - 148 of 1,283

The tree stage legalizes its clock and hold buffers without padding, and
they fill the gaps that the padding left: the tiles over 80% grow from 16 to
148, against 230 in run 8. Keeping the padding in the later legalizations is
the next step.

Global routing
==============

Global routing needed 28 extra rounds to remove its overflow, against 11 in
run 8, and then routed with none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              635305        410063           64.55%             0 /  0 /  0
   M3              911643        702689           77.08%             0 /  0 /  0
   M4             1025650        563549           54.95%             0 /  0 /  0
   M5             1007863        643946           63.89%             0 /  0 /  0
   M6              855033        336491           39.35%             0 /  0 /  0
   M7              919712        370276           40.26%             0 /  0 /  0
   Total          5355206       3027014           56.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2093309 um

.. list-table::
   :header-rows: 1

   * - global routing
     - run 8
     - run 9
   * - extra rounds to remove overflow
     - 11
     - 28
   * - wire length
     - 2,066,329 um
     - 2,093,309 um
   * - setup WNS at SS before repair
     - -131.6 ps
     - -414.0 ps
   * - setup WNS at SS after the setup repair
     - +5.1 ps
     - -20.9 ps (12 endpoints, the overflow entries' clock-gate enables)
   * - hold buffers of the stage
     - 324
     - 1,306
   * - stage report: setup WNS, TNS at SS
     - -0.8 ps, -2.8 ps
     - -194.9 ps, -275.7 ps
   * - stage report: hold WNS at SS, FF
     - 12.3 ps, -10.0 ps
     - 11.5 ps, 9.8 ps
   * - cells, utilization
     - 126,984, 56.00%
     - 127,033, 56.13%
   * - stage time on 8 and 6 threads
     - 61 min
     - 71 min

The stage report's worst path runs from ``u_scoreboard.update_free_tag[33]``
into ``u_scoreboard.g_group[22].group_cached[2]``. One gate on it
(``_184920_``, AO221x1) drives 60.6 fF at 514 ps of slew: the incremental
route after the hold repair gave its net a long wire, after the setup repair
had left the path met. Only two endpoints miss, by 275.7 ps in all. The
timing ECO repairs slew on the extracted route, which would take in this
net, but it has not run on this design yet.

.. image:: 09_congestion.png

Detailed routing
================

Detailed routing ran its first pass only (``DROUTE_END_ITER=0``), since a
full route would not have ended within the time left for this run::

   [INFO DRT-0199]   Number of violations = 80061.
   [INFO DRT-0267] cpu time = 09:30:16, elapsed time = 00:59:16, memory = 43656.58 (MB), peak = 45655.70 (MB)

.. list-table::
   :header-rows: 1

   * - first detailed-routing pass, 10 threads
     - run 7
     - run 8
     - run 9
   * - violations
     - 109,112
     - 84,611
     - 80,061
   * - time, memory peak
     - 50 min, 46 GB
     - 50 min, 44.7 GB
     - 59 min, 45.7 GB

Padding took another 5% of the first-pass violations away, much less than
its effect on the placed density suggested, because the tree and repair
buffers refilled the gaps. The layer reserve and the padding together leave
three quarters of run 7's violations. The next run keeps the padding through
the later legalizations. Beyond that, the wire itself has to shrink: the
scoreboard's reads and the operand path hold most of it (run 8 of the run
records).

Timing on the first-pass wiring, extracted (``reports/routed.rpt``)::

   setup_wns_ps_SS -301.8
   setup_tns_ps_SS -8264.5
   hold_wns_ps_SS 2.9
   setup_wns_ps_FF 167.4
   hold_wns_ps_FF -25.8

As in run 7, these figures are taken on detoured first-pass wires and say
little about the finished route (run 7 read -101.9 ps and -6.4 ps there).

What failed or was not run: the ECO, filler, GDS and sign-off were not run
within this run's time, and the worst paths of the extracted report were not
read.
