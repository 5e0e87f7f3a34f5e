==========================================================================
Run 17: the timing ECO's route of run 16, stopped on DRT-1231; run 16's
route taken to the GDS and signed off without the ECO
==========================================================================

Run 17 has three parts. The first is ``make eco`` on commit 40e7200, the
timing ECO on run 16's clean route (RTL aa9db87), whose detailed route
stopped three times on DRT-1231 and was ended by hand. The second is ``make
gds ECO_REPAIR=0`` on the same commit, which takes run 16's route to the
GDS unrepaired, and ``signoff run signoff/register_cache.toml --record -j
8`` on it, the first sign-off figures of the current RTL. The hand-off
views and a trial of the kit update were built from that database. The
third is ``make eco`` on commit acc8d0a, a trial of the route stage changed
after the first part, ended by hand after two passes.

Timing ECO, repair session
==========================

``flow/eco.tcl`` ran in about 8 minutes on 12 threads and repeated the
trial of runs/16_routed.rst exactly: six rounds of threshold swaps (3,661
swaps on 3,575 cells, setup -102.3 to -40.8 ps), 157 buffers on 233 nets
from ``repair_design``, one buffer in the setup repair, 493 hold buffers,
and the same change classes (125,630 cells as they were, 3,575 of another
flavour, 2,997 with changed pin nets, 81 resized, 34 moved, 651 added, 997
nets unwired by the classes, 1,649 without wires when routing started).

Timing ECO, detailed route
==========================

``flow/eco_route.tcl`` (12 threads, jemalloc) routed the 1,649 nets. The
router's first pass visits the whole block even for an ECO, and its pin
access took about a minute. The stage's recovery (``route_changed`` of
commit 58f3901) worked as meant: it read the pins from the router's log
lines, took their nets' wires off and started the router again in the same
session. But each start repeats the whole first pass, and each pass found
another pin:

.. list-table::
   :header-rows: 1

   * - round
     - DRT-1231 at the SE pin of
     - net (pins)
     - where in the first pass
     - time of the round
   * - 1
     - ``u_write_overflow.g_bus[1].g_entry[6].data[27]``,
       ``u_cache_array.g_entry[20].data[0]``
     - net18066 (92), net18039 (81)
     - the 60% and 70% batches; 9,131 violations at 60%
     - 34 min
   * - 2
     - ``u_cache_array.t2_data[231]``
     - net18034 (86)
     - the last batch, after 90%
     - 48 min
   * - 3
     - (ended by hand at 30% of the pass)
     -
     - 27,216 violations counted since round 1
     - 21 min

::

   Completing 60% with 9131 violations.
   elapsed time = 00:23:51, memory = 22070.13 (MB).
   [ERROR DRT-1231] Pin u_write_overflow.g_bus\[1\].g_entry\[6\].data\[27\]$_DFF_P_/SE does not have access point
   Completing 70% with 9131 violations.
   elapsed time = 00:28:15, memory = 37230.89 (MB).
   [ERROR DRT-1231] Pin u_cache_array.g_entry\[20\].data\[0\]$_DFF_P_/SE does not have access point
   route_changed: DRT-1231, 2 more nets rerouted: net18066 net18039
   ...
   Completing 90% with 21732 violations.
   elapsed time = 00:43:34, memory = 30281.54 (MB).
   [ERROR DRT-1231] Pin u_cache_array.t2_data\[231\]$_DFF_P_/SE does not have access point
   route_changed: DRT-1231, 1 more nets rerouted: net18034

The router's violation count ran on from round to round (round 2 began its
first pass at 9,131), so the figures of rounds 2 and 3 are totals since
round 1. The peak was 44.8 GB. The run was ended in round 3 at 1 h 43 min:
a fourth DRT-1231 would have ended the stage anyway, and the passes after
the first were still to come (the clean route of run 16 needed 3 h 26 min
for its passes after the first).

Diagnosis
---------

* All three pins are the SE pins of SDFHx1 flops that the ECO did not
  touch, on scan-enable nets that kept their wires (91, 80 and 85 SE pins
  each). The flops are where they were, and none has a changed neighbour
  within 2 um but for flavour swaps of the same shapes.
* In the router's code, DRT-1231 is raised when a net's wire ends on a pin
  inside a worker's box while none of the pin's access points of the
  instance's class lies in that box. The router finds a net's pins from its
  existing wires in every pass after the first, and in the first pass too
  when it starts on routed nets, as an ECO does; the first pass of a fresh
  route takes them from the guides. Run 16's clean route never met the
  error in its nine later passes.
* The three pins have their preferred access points in the ECO's database.
  A probe (``runs/probes/pin_access_touch.tcl``) looked for every wire point
  on a pin among the access points of its master pin: on run 16's ECO
  database after the router's pin access, all 499,918 pins on wired nets
  were met at an access point, the three included (554 s, 2.4 GB). The
  probe cannot tell an access point of the instance's own class from one of
  another class of the same master, since the Tcl interface gives no class
  for an access point, so it does not predict the error. The cause inside
  the router was not found.

Change
------

* ``flow/eco_route.tcl`` now takes the wires off every scan-enable net of
  the scan flops (235 nets, 18,738 pins, of which 196 still had wires on
  this database) before it routes, by ``unwire_scan_enable`` in
  ``flow/route_changed.tcl``. These nets are timed in shift mode only, at
  10 ns. The procedure stops on a scan flop without a net on SE, and on a
  block without scan flops (seen on the flow's gcd example). The recovery
  from DRT-1231 stays, for pins of other nets.
* The make file splits the timing ECO in two stages with their own stamps:
  the repair session (``eco_grt.odb``) and the detailed route
  (``eco.odb``), so that a change to the routing scripts no longer repeats
  the repair. ``require_guides`` moved to ``flow/eco_changes.tcl``, which
  both sessions read. The kit update's route and finish got stamps too.
* The trial at the end of this record ran the changed stage.

GDS of run 16's route without the ECO
=====================================

``make gds ECO_REPAIR=0`` took 10 min 32 s (the unchanged database through
the ECO's report, the finish with 539,017 filler cells, and the GDS of
671,334 instances of 209 cells and 2,110,156 vias). The stage report is
run 16's: setup -102.3 ps at SS (TNS -9.54 ns), +252.0 ps at FF, hold -30.4
ps at SS and -36.8 ps at FF, 127,878 cells, 56.89%.

Sign-off
========

``signoff run signoff/register_cache.toml --record -j 8``, started on
commit 40e7200 with this build (``flow_build`` as in the configuration;
the commits made while it ran change no file that it reads), in 63 min 4 s,
beside the views and the kit trial below:

::

   SIGNOFF FAIL register_cache (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 12 (older RTL, no ECO)
     - run 17 (current RTL, no ECO)
   * - setup at SS, func and shift
     - -141.6 ps, 425 endpoints, -13.52 ns
     - -102.3 ps, 447 of 38,596 endpoints, -9.55 ns (from
       ``u_source_stage.fr1_tag[34]`` into the dead-write filter's cached
       stage)
   * - hold at SS, TT, FF
     - -1.3, -14.7, -24.9 ps
     - -26.1 ps (5 endpoints), -26.6 ps (10), -35.3 ps (37, -0.34 ns), on
       scan inputs (``scan_in[6]`` into the fill buffer, the bypass's
       ``wb2_tag[22]`` into the scoreboard's ``update_evict_tag[5]``)
   * - slew over 320 ps at SS, TT, FF
     - 1,767, 865, 1,044 pins
     - 1,903, 911, 1,112 pins; the worst four (0.97 ns) are loads of the
       placement buffer ``place10905``, a BUFx2 with seven loads on a long
       net
   * - clock-pin slew at TT
     - 129.7 ps at 23 pins
     - 42.0 ps at ``u_scoreboard.g_group[39].group_cached[7]``, none of
       18,738 pins over 60 ps (the probe of runs/16_routed.rst had 42.0 ps
       at a flop of the same group)
   * - port-register skew, func
     - pass
     - fail: 58.6 ps at SS (60.4 at TT, 62.3 at FF) against 57.1 ps, at 1
       of 828 port registers, ``u_counters.low_count[73]``, the head of scan
       chain 0, clocked 58.6 ps after the port registers' mean
   * - static IR drop
     - 1.23% VDD, 1.17% VSS
     - 1.24% VDD (at bank 1), 1.17% VSS
   * - routing, DRC, LVS
     - pass
     - pass: no rule violation, short or open (127,681 signal nets), no
       signal above M7; 258 rules on the sampled windows
   * - power at TT, workload
     - 94.8 mW
     - 96.1 mW

Setup, hold and slew are as the routed stage report gave them, since no
repair ran after the route. The clock-pin slew is the first sign-off figure
of the gates copied by cluster (commit 376eaab): it passes, so its pending
row was removed. The port-register skew is a new miss: the scan stitch
chooses each chain's head by place, and chain 0's head is a counter flop
late on the tree. Every figure is in ``runs/signoff.csv``.

Own checks
----------

The recipe of ``make signoff-checks`` was run by hand on this database
(the make target depends on ``final.odb`` through the ECO stage, whose
stamp had changed, and would have rebuilt it), in 15 min 51 s. Every item
passed but one: the clk tree's skew at SS, extracted, is 95.7 ps over
18,664 flops (earliest 391.3 ps, latest 487.0 ps, mean 425.2 ps), against
80 ps; the insertion, 487.0 ps, is inside its 500 ps. At TT the skew is
90.2 ps and at FF 88.4 ps; hclk's is 9.6 ps. Run 7's tree had 442.7 ps and
75.1 ps. The check does not name the flops at the extremes. A probe (``runs/probes/clock_arrival.tcl``, on the
views' SS SPEF) puts the event counters latest: their 264 flops average
491.1 ps against 438.8 to 454.1 ps for every other clk unit, and the
latest 30 flops of the block are all counters (up to 511.3 ps on the
probe's scale, which runs about 24 ps above the check's); the earliest are
in the fill buffer, bank 1 and the cache array (410.9 to 413.1 ps). The
port register of the ``clocks`` miss above, ``low_count[73]``, is one of
these late counters. Its clock path at SS (the capture clock of
``report_checks -format full_clock_expanded`` on the same SPEF) runs
through eight BUFx12f of the register tree, and two stages take twice the
others' delay: 59.6 ps into ``clkbuf_5_0_0_clk_regs`` and 58.2 ps into its
leaf ``clkbuf_leaf_595_clk_regs`` (nine counter flops, 4.3 fF), against 18
to 28 ps for the other six, which points at long wires to those two
buffers. How the tree builder placed the counters' leaves was not looked at. The SRAM clock pins are clocked 10.2 to 49.1 ps before the
flops' mean. The floorplan targets, the 16 scan chains (shift seen through
all 18,738 scan flops), the banned cells (0 of 127,886) and the four-state
reset check of the RTL and the final netlist passed.

::

   FAIL clock_clk              insertion 487.0 ps (earliest 391.3, mean 425.2), skew 95.7 ps over 18664 flops, 0 arrivals missing, at most 500 and 80 ps at SS, final.odb, extracted
   PASS clock_hclk             insertion 186.8 ps (earliest 177.1, mean 181.5), skew 9.6 ps over 74 flops, 0 arrivals missing, at most 500 and 80 ps at SS, final.odb, extracted

Hand-off views
==============

``make views`` of commit 0d6fd17 on this final database, in 16 min 23 s
and 6 min 48 s (the second run after the fix below): see the integration
notes for the session times and the correlation. The first run of the views' check failed its GDS item on a
sound stream, a fault of the check (it read the HEADER record's version as
the next record's length), mended in that commit; ``make views-fault``
then saw every faulty view rejected.

Kit update, trial to global routing
===================================

``make kit-eco KIT_ECO_ROUTE=0`` with ``KIT_START`` on a copy of this
final database (so that make did not rebuild the closed database, whose
ECO stamp had changed), in 20 min 33 s on 12 threads. It is a trial on a
database that is not closed, not the kit update itself.

* Banned cells: the six smallest SLVT four-input AOI and OAI cells
  (AOI211xp5, AOI22xp33, AOI31xp33, OAI211xp5, OAI22xp33, OAI31xp33), 0
  instances before and after.
* What-if with the raised capacitance at SS, func: setup -135.6 ps (TNS
  -28.86 ns) against the closed figure of -102.3 ps, so the update takes
  33.3 ps from the worst path, inside the 26 to 39 ps that the
  specification's margin was derived from (Timing budget, Kit-update
  margin). Hold -30.4 ps at SS, -37.2 ps at FF; 2,459 slew misses at SS.
* The stage's repair: six rounds of threshold swaps (3,039 cells, -135.6 to
  -73.8 ps), 255 buffers on 324 nets for slew, 2 buffers for setup and 449
  for hold; setup +5.0 ps at SS (its margin), hold +11.7 ps at SS and +8.0
  ps at FF, 198 slew misses left on the stage's estimates.
* Changes against the final database by ``scripts/eco_changes.py``: 3,830
  of 127,878 standard cells (3.00%, at most 5%), of which 706 added, 3,054
  resized (threshold swaps included) and 24 moved; no tap or macro changed.
  1,754 nets are left to the detailed router, which the trial does not run.

Timing ECO with the scan-enable nets unwired, trial
===================================================

``make eco`` on commit acc8d0a, with the machine shared with the own
checks, a probe and CI at times: the repair session again gave the same
figures (its stamp had changed with the make file's stage lists), then the
route took the wires off the 196 wired scan-enable nets of the 235
(``unwire_scan_enable: 235 scan-enable nets, 196 of them unwired``) and
routed them with the 1,649 nets that the repair left without wires.

The first pass ran to its end without DRT-1231, in 49 min 38 s, peaking at
44.2 GB: 6,724 violations at 30%, 11,106 at 60%, 15,400 at 80%, 17,389 at
100%, and 24,950 in the check after the pass (run 16's clean route had
72,584 after its first pass). The second pass took 50 min 39 s and left
3,901 violations (run 16's clean route: 16,408 after its second pass, in 70
minutes), again without DRT-1231:

::

   [INFO DRT-0199]   Number of violations = 24950.
   [INFO DRT-0267] cpu time = 09:31:01, elapsed time = 00:49:38, memory = 5196.52 (MB), peak = 44206.20 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   ...
       Completing 100% with 3112 violations.
       elapsed time = 00:50:38, memory = 6169.72 (MB).
   [INFO DRT-0199]   Number of violations = 3901.
   [INFO DRT-0267] cpu time = 09:26:43, elapsed time = 00:50:39, memory = 5353.04 (MB), peak = 44206.20 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.

The run was ended by hand as its third pass began, 1 h 43 min into the
route, so that this working window could land; a pass of about 50 minutes
more would not have fitted. It shows that, with the scan-enable nets
unwired, the ECO's route gets past the point where the earlier rounds
stopped, and that its violations fall faster than the clean route's did.
An estimate from run 16's later passes puts the rest at one to two hours. The ECO's route has not
ended, so there is no ECO database, and sign-off has not judged one.

