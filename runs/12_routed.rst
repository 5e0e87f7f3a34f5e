==========================================
Run 12: run 11's global routing, routed clean
==========================================

Run 12 is the detailed route of run 11's global-routing database (flow of
commit 23152c6, RTL cae3e57), at the default limit of 64 passes
(``make route NUM_CORES=12``). During the first two passes, function checks
of the spare overflow slot (Verilator and Yosys, two threads) ran beside it.

Detailed routing
================

The route ended with no violation after the eighth pass, in 4 h 18 min on 12
threads. The router peaked at 47.7 GB resident, with up to 8 GB in swap
(the 24 GB swap file). The checks after it found no antenna violation and no
unrouted net.

.. list-table::
   :header-rows: 1

   * - pass
     - run 10 (run 9's global routing)
     - run 12
     - time, run 12
   * - 1
     - 80,061
     - 69,417
     - 43 min
   * - 2
     - 25,117
     - 15,331
     - 74 min
   * - 3
     - 23,219
     - 13,983
     - 74 min
   * - 4
     - 9,290
     - 564
     - 45 min
   * - 5
     - 8,521
     - 15
     - 11 min
   * - 6, 7
     - 8,431, 8,404
     - 6, 6
     - 2 min each
   * - 8
     - stopped
     - 0
     - 9 min

The six markers left after the sixth and seventh passes were two M4
spacings between the gated clock root of scoreboard group 57 and a VDD via
landing on M4, and one end-of-line group on M2 between two signal nets. The
eighth pass (the first of the router's stubborn-tile passes) cleared them.

::

   [INFO DRT-0199]   Number of violations = 564.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V6
   CutSpcTbl            0      0      0      0     19      0      5      0      1
   EOL                  0     27      0      4      0      4      0      0      0
   Metal Spacing        3     15      0     79      0     23      0      4      0
   Recheck              2     17      0     28      0      5      0      0      0
   Short                0     38      1     25      2      9      0      1      0
   eolKeepOut           0    192      0     22      0     38      0      0      0
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1716230 um.
   Total number of vias = 2014798.
   [INFO DRT-0267] cpu time = 47:34:10, elapsed time = 04:18:15, memory = 41738.86 (MB), peak = 47709.36 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The wire by layer is M2 206,272 um, M3 427,085 um, M4 343,051 um, M5
348,039 um, M6 183,146 um and M7 208,635 um, 1.72 m in all against 2.05 m
of global routes. The banks' centred pins (commit 23152c6) are the change
that made the difference to run 10: no marker of the later passes lay at a
bank pin.

Timing on the routed database
=============================

The stage report (``flow/stage_report.tcl``) extracts the routed database
with the kit's rules and times it at SS and FF.

.. list-table::
   :header-rows: 1

   * -
     - after global routing (run 11)
     - routed
   * - setup WNS, TNS at SS
     - -79.8 ps, -1,798.6 ps
     - -141.6 ps, -13,517.3 ps
   * - setup WNS at FF
     - met
     - +297.0 ps
   * - hold WNS, TNS at SS
     - -4.8 ps
     - -13.7 ps, -21.2 ps
   * - hold WNS, TNS at FF
     - -27.7 ps
     - -24.9 ps, -75.5 ps
   * - cells, utilization
     - 127,096, 56.04%
     - 127,096, 56.04%

The 40 worst setup endpoints at SS are, in order of slack:

* the overflow-entry clock-gate enables of bus 2 (-141.6 to -121.9 ps) and
  bus 1 (-71.7 to -54.5 ps), with one of bus 0 (-53.0 ps);
* the dead-write increment (-125.5 to -110.0 ps);
* the tail and count flops of bus 2's overflow queue (-61.3 to -58.2 ps),
  which end the same push decision as the gate enables;
* miss-queue rows of bank 0 and bank 5, scoreboard bits of groups 41 and 51,
  and one operand bit of the bypass (``t3_value[107]``, -60.5 ps), all
  between -60.5 and -52.8 ps.

The worst path starts at ``u_source_stage.fr1_tag[17]`` (clocked at
470.9 ps), runs through the free compare of bus 2's queue, its feed and its
push decision, and reaches the enable of ``g_bus[2].g_entry[7]``'s gate
(clocked at 268.8 ps) at 1,464.3 ps. Two stages of it drive long wires
(25.1 fF at 94.1 ps and 6.7 fF at 91.2 ps), so the push logic of bus 2 is
spread out in the placement. The hold misses at FF are three scan inputs of
scoreboard groups 53 to 58 (-24.9 to -22.1 ps) and one of the fill buffer
(-4.7 ps).

Timing ECO
==========

The ECO stage (``flow/eco.tcl``) ran on the routed database for the first
time, on 12 threads, and stopped twice without a database.

#. Its test for anything to mend crashed the timer (signal 11 in
   ``sta::CheckFanouts::check``) on the fanout count, after reading the
   extracted parasitics. No fanout limit is set in the constraints or the
   kit's Liberty, so the count was taken out of the test (commit a2b76a3).
#. The repair then fixed the slews (207 nets, 267 buffers, 28 cells resized)
   and started on the 444 setup endpoints at SS, taking the WNS from
   -149.3 ps to -65.1 ps and the endpoint TNS from -13.58 ns to about
   -2.6 ns in about 530 moves. There the incremental global router, which
   estimates each changed net, stopped the run::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (89, 219) usage=65535 limit=3400
      Error: eco.tcl, 53 GRT-0229

   A usage of 65,535 is a count that has gone below zero. The likely cause
   is that the ECO session's global router starts from the routed database
   without routes of its own (the stage calls ``global_route
   -start_incremental`` with no ``global_route`` before it, and without the
   global-routing stage's layer adjustments), so it rips up changed nets
   from edges whose usage it never counted.

A trial on a copy of the routed database, on 3 threads, estimated the
changed nets from placement during the repair instead (``estimate_parasitics
-placement`` under the extracted values). It reached -51.0 ps after about
380 moves and then stopped inside the repair on the same global router::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 53 GRT-0703

So the global router is called during the repair whatever the estimate, as
long as ``-start_incremental`` is active.

Two more trials ran on a copy of the routed database, on 8 threads:

#. A whole ``global_route`` in the ECO session (the global-routing stage's
   layer adjustments and pin access, 0 overflow), then
   ``-start_incremental`` and the repair on global-route estimates. The
   repair crashed after 380 passes, 17 minutes in, at -65.5 ps (bus 2's
   gate enables)::

      Signal 11 received
      Command terminated by signal 11

#. The repair on placement estimates under the extracted values, with no
   incremental global router at all (commit f0d9aab). It ran through:

   .. list-table::
      :header-rows: 1

      * - step
        - result
      * - electrical repair
        - 207 slew nets, 179 buffers, 28 cells resized
      * - setup repair, 443 endpoints at SS
        - WNS -149.3 to -38.2 ps, endpoint TNS -13.58 to -0.48 ns (27
          endpoints left, the worst at bus 2's gate enables, RSZ-0062)
      * - hold repair, 62 endpoints
        - +8.0 ps at FF, 74 buffers
      * - changes
        - 349 cells added, 2,178 nets touched, 1,826 wires removed

   The whole global route for the guides then ran with 0 overflow. The
   detailed router loaded the guides of every net (1.0 million) and grew
   to 46 GB with 10 GB in swap during its set-up, beside a placement run
   on 8 threads, and it was stopped there, an hour into the stage.

#. The same on 6 threads, with the setup margin of 40 ps that the kit
   update needs (commit f433ba5). The setup repair of 695 endpoints
   ended at -83.2 ps on bus 2's gate enables, against -38.2 ps with the
   5 ps margin. It had stood at -54.7 ps on the dead-write increment after
   1,297 passes. The hold repair took 84 endpoints to +8.0 ps with 97
   buffers, and 365 cells were added and 2,118 wires removed. The detailed router then took up the
   whole core again::

      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 30% with 9115 violations.
          Completing 60% with 15171 violations.
          elapsed time = 01:11:16, memory = 42693.95 (MB).
          Completing 70% with 15171 violations.

   So a whole new global route gives every net guides that its routed
   wires do not follow, and the router rebuilds them. The run was stopped
   there. The rewired nets need guides of their own while the others keep
   the routed database's; that is not made yet.

ECO routing order
-----------------

Two more trials on the copy of the routed database, on 4 threads, each
with the electrical and hold repairs only (the setup repair left out to
save time), beside run 14's global routing (``14_both_changes.rst``):

#. ``global_route -start_incremental`` on the routed database's guides
   ahead of the repair, and ``-end_incremental`` after the legalization and
   the wire removal, in place of the whole new global route. The repairs
   ran through with the incremental router active: 207 slew nets (179
   buffers, 28 cells resized), 60 hold endpoints (72 buffers), 251 cells
   added, 589 nets touched, 338 wires removed, 279 cells legalized (at most
   16.6 um). The detailed router then ran incremental::

      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 10% with 0 violations.
          elapsed time = 00:17:11, memory = 25704.65 (MB).
          Completing 20% with 0 violations.
          elapsed time = 00:32:35, memory = 41274.83 (MB).

   Its first pass still visits the whole core, so on 4 threads it would
   take nearly 3 hours, and it grew to 41 GB. It was stopped there, with
   the machine's memory full, for run 14's detailed route. The trial with
   the whole new global route had 0 violations up to 20% too, and 9,115
   at 30%, so this one shows no more than that the order runs.
#. The incremental router started after the repair and legalization, with
   each touched net marked by taking one pin off the net and back. It ran
   through in 11 minutes (6.7 GB), but afterwards 251 of the 589 touched
   nets, as many as the new cells, had no guides.

A probe on the flow's small example (gcd, routed by the installed flow;
``runs/probes/eco_guides.tcl``, 19 hold buffers, 114 touched nets) gave:

.. list-table::
   :header-rows: 1

   * - order
     - touched nets with new guides
     - without guides
     - untouched nets changed
     - detailed route
   * - start ahead of the repair
     - 53
     - 0
     - 0
     - clean, all routed
   * - start after the repair
     - 8
     - 0
     - 0
     - clean, all routed
   * - start after, touched nets marked
     - 8
     - 0
     - 0
     - not run
   * - start after, marked, guides taken off first
     - 91
     - 83
     - 0
     - 83 nets left unrouted

So marking changes nothing, the router does not route a net without a
guide, and only the start ahead of the repair gives the changed nets guides
of their own. On the small example the new nets already had guides after
the repair, which run 12's did not. The timing ECO and the kit update's
ECO now start the incremental router ahead of the repair, and stop before
detailed routing if any touched net is left without wires and without
guides (``require_guides`` in ``flow/route_changed.tcl``). That check
failed on the fourth case of the probe (83 nets) and passed on the others.
The risk that stays is the setup repair with the incremental router active,
which stopped once on GRT-0703 (above); the first full run is to be on run
14's route.

Sign-off on the route without the ECO
=====================================

To measure every sign-off class on the clean route, the routed database
was taken through the finishing stage and the GDS with ``ECO_REPAIR=0``
(``make gds NUM_CORES=12 ECO_REPAIR=0``), so that the ECO stage passes it
on unrepaired. This is a measurement run, not the default flow.

The stream reported::

   gds: top register_cache, 681210 instances of 203 cells, 2094555 vias of 17 kinds

``signoff run signoff/register_cache.toml -D flow_build=build/register_cache
-j 10 --record`` ran on commit a2b76a3 with that build, from a second work
tree of the repository (so its lock item found no lock to compare).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, design, bench, structure, placement, coverage, equiv, grid,
       crossings, gatesim, macros, mutants, power, rtl, parasitics, corners
     - pass; mutants 28 of 30 with the two known survivors
   * - routing
     - pass: no rule marker, short or open, and no signal above M7; run 7
       had 85,206 rule markers and 12,763 shorts
   * - lvs
     - pass: no short and no open (the kit has no LVS deck: metal and vias
       are traced to the cells' pins); run 7 had 3,557 shorts
   * - drc
     - pass on the 87 of 432 windows drawn; 68,690 markers of 16 rules that
       stock blocks also break are not judged
   * - ir
     - pass: 1.23% on VDD and 1.17% on VSS, static, over the 15 and 16 M9
       pin shapes of the grid of commit 64a7c70
   * - electrical
     - open: slew over 320 ps at 1,767 pins at SS, 865 at TT and 1,044 at
       FF, worst 0.70 ns at ``_202458_/A1``, one of the 54 loads of the
       placement buffer ``place7360`` (BUFx5). The worst 30 are logic
       inputs, not the scan-enable pins of run 7; the rest were not
       traced. The ECO's ``repair_design`` found 207 slew
       violations on the routed parasitics and mended them before the ECO
       stopped.
   * - slack
     - fail: setup -141.6 ps at SS in both modes (425 of 37,687 endpoints,
       13.52 ns in all), the worst from ``u_source_stage.fr1_tag[17]`` into
       the gate enable of ``g_bus[2].g_entry[7]``; hold -24.9 ps at FF,
       -14.7 ps at TT and -1.3 ps at SS, at three scan inputs of the
       scoreboard (the worst from group 51's QN into group 58's SI)
   * - clocks
     - open: clock-pin slew at TT of 129.7 ps at 23 of 18,404 register
       clock pins (at most 60 ps), worst ``g_bank[0].u_bank.fill_data[2]``,
       behind the bank's fill-stage clock gate; the other clock items pass
   * - exceptions, constrained, sdc, goals
     - pass

The run took 69 minutes on 10 threads and ended::

   SIGNOFF FAIL register_cache (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, ir, drc and lvs failed only because their rows in
``signoff/pending`` had nothing left to fail. Those rows are removed, and
the figures of this run are in ``runs/signoff.csv`` (``--record``).
