===========================================
Run 11: the banks' pins centred on M4 tracks
===========================================

Run 11 is the whole flow from the floorplan on the frozen netlist of run 6
(RTL cae3e57), with one change against run 9: each row of banks sits off the
placement-row grid by the few nanometres that put an M4 track through the
middle of every bank pin (commit 23152c6). The north banks moved from
y = 206.550 um to 207.072 um and the south banks from 2.160 um to 2.168 um.
Placement, the tree and global routing ran on 12 threads, beside a CI run
during placement.

.. list-table::
   :header-rows: 1

   * -
     - run 9
     - run 11
   * - placed cells, cell area
     - 116,931, 18,352 um2
     - 116,545, 18,309 um2
   * - setup WNS, TNS at SS, placed
     - -6.3 ps, -36.8 ps
     - -4.7 ps, -21.8 ps
   * - setup WNS, TNS at SS after the tree
     - +4.6 ps
     - -35.8 ps, -408.4 ps
   * - hold WNS at SS and FF after the tree
     - 5.2 ps, 0.7 ps
     - -3.3 ps, -3.1 ps
   * - hold buffers of the tree stage
     - 4,281
     - 4,704
   * - cells after the tree
     - 125,206
     - 125,213

Global routing removed its overflow in 17 extra rounds, against 28 in run 9,
and routed with none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              635236        404731           63.71%             0 /  0 /  0
   M3              911619        693034           76.02%             0 /  0 /  0
   M4             1025637        543333           52.98%             0 /  0 /  0
   M5             1007879        626521           62.16%             0 /  0 /  0
   M6              855033        325715           38.09%             0 /  0 /  0
   M7              919502        362612           39.44%             0 /  0 /  0
   Total          5354906       2955946           55.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2046508 um

.. list-table::
   :header-rows: 1

   * - global routing
     - run 9
     - run 11
   * - extra rounds to remove overflow
     - 28
     - 17
   * - wire length
     - 2,093,309 um
     - 2,046,508 um
   * - setup WNS at SS before repair
     - -414.0 ps
     - -275.1 ps
   * - stage report: setup WNS, TNS at SS
     - -194.9 ps, -275.7 ps
     - -79.8 ps, -1,798.6 ps
   * - stage report: hold WNS at SS, FF
     - 11.5 ps, 9.8 ps
     - -4.8 ps, -27.7 ps
   * - hold buffers of the stage
     - 1,306
     - 56
   * - cells, utilization
     - 127,033, 56.13%
     - 127,096, 56.04%

The stage report's setup misses fall on 40 endpoints at SS. 25 of them are
the enables of the overflow entries' clock gates on buses 1 and 2 (-79.8 to
-23.2 ps), the class that the tree clocks about 200 ps ahead of its launching
flops. The others are three dead-write counter bits (-54.0 to -38.4 ps), ten
miss-queue entry rows of bank 4 (-21.6 to -17.3 ps) and two scoreboard bits
of group 1 (-30.1 and -23.0 ps). The repair at global routing stopped on the
clock-gate enables (RSZ-0062). Hold misses at FF are on the scan paths.

Detailed routing
================

The first detailed-routing pass, on 12 threads, left 69,417 violations in
43 minutes, against 80,061 in 51 minutes in run 10. The markers that run 10
left at the banks' pins are gone from the count: on M5 the end-of-line
keep-out markers fell from 4,068 to 837, M4 has no rectangles-only marker
left (344 in run 10), and V4 cut spacing fell from 2,300 to 1,429. The
router peaked at 46.2 GB. The run was stopped after that pass, since the
whole route needs about four hours, and no routed database was written. The
build (floorplan to global routing, with stamps) stands ready for
``make route``.

::

   [INFO DRT-0199]   Number of violations = 69417.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    878      0   1429      0    167      0    159      0
   EOL                  0   3614      0    495      0    723      0    161      0     38      0     14
   Metal Spacing     1325   1234      0   3108      0   1717      0   1014      0    176      0    104
   Recheck             27   7437      0   5523      0   2736      0    902      0    234      0     41
   Short                0   3234    108   1030     36   1461    138   1079     29    423     14    216
   eolKeepOut           0  22143      0   1741      0   3474      0    837      0    153      0     45
