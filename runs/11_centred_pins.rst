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

The setup repair at global routing started from -55 ps at SS on 493
endpoints.
