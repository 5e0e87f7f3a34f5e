=====================================================
Run 25: the mended RTL laid out anew and routed once
=====================================================

Run 25 lays out the RTL of commit d954115 from synthesis in an empty build
folder with the flow of commit 885700e (``make grt``, then ``make route``),
since run 24's build folder, which had reached the clock tree, was gone.
The flow is run 24's: setup margins of 40 ps after the tree and 30 ps at
global routing, a hold margin of 8 ps after the tree, and a detailed route
that writes its database after each pass.

Machine: 15 cores of an AMD EPYC, 47 GB and 24 GB of swap. Synthesis,
floorplan, placement and the tree ran on 8 threads, global and detailed
routing on 14. The CI script ran beside placement for its 17 minutes
(four threads in each of its two lanes, at lowered priority); nothing else
ran beside the routing stages.

Synthesis, floorplan, placement and the tree
============================================

Every figure repeats runs 20 and 24 exactly: 119,165 synthesized cells, a
start utilization of 49.2%, 118,820 placed cells, 18,853.1 um2, 53.81%
utilization, 13.7% SLVT and a placed setup WNS of -4.4 ps (TNS -26.8 ps)
at SS; before the tree's repairs setup -165.65 ps and hold -82.83 ps; the
setup repair with its 40-ps margin found 809 endpoints, resized 601 cells
(417 threshold, 184 size) and added 45 buffers and 7 clones; the hold
repair with its 8-ps margin found 2,558 endpoints and added 5,204 buffers.
The stage report after the tree (placement parasitics): setup +40.3 ps at
SS and +339.6 ps at FF, hold +1.4 ps at SS and +1.6 ps at FF, 128,928
cells (20,153 buffers, 3,140 of them in the clock trees), 20,304.2 um2,
57.56% utilization, 13.3% SLVT.

Stage times on this machine: synthesis 5 min 37 s, floorplan 19 s,
placement 32 min, the tree with its repairs 13 min and its report 1.5
min.

Global routing
==============

From ``make grt`` (its log, ``build/register_cache/reports/grt*.rpt``) and
the stage report (``flow/stage_report.tcl``, STAGE=grt), 38.5 minutes for
the stage and 2 for its report:

.. list-table::
   :header-rows: 1

   * -
     - run 21 (setup margins 5 and 5 ps)
     - run 25 (setup margins 40 and 30 ps)
   * - first global route: overflow, extra rounds, wire
     - 0 after 27, 2,073,596 um
     - 0 after 33, 2,074,652 um (22 min 38 s); M2 64.50%, M3 76.55%,
       M4 52.93%, M5 63.41%, M6 37.92%, M7 40.80% of the adjusted
       capacity
   * - worst setup, hold before the repairs
     - -956.7 ps, -20.7 ps
     - -778.3 ps, -23.7 ps
   * - ``repair_design``
     - 267 slew and 8 capacitance violations; 534 buffers, 96 resized
     - 275 slew and 4 capacitance violations; 539 buffers in 275 nets,
       101 cells resized
   * - ``repair_timing -setup``
     - 426 endpoints, from -179.8 ps to +5.2 ps
     - margin 30 ps: 422 endpoints, from -174.9 ps to +13.7 ps, one
       endpoint left under the margin (``u_dead_write_filter``'s
       ``cached_stage[0]``); 334 cells resized (226 threshold, 108 size),
       42 buffers, 3 clones, 7 pin swaps
   * - after the repairs' incremental routes
     - 7 vertical edges one track over
     - 8 vertical edges one track over, all in the scoreboard's column at
       x = 28 to 31 um, among its group clock nets
   * - antennas
     - 0
     - 0 nets, 0 pins
   * - stage report: setup at SS, FF
     - -25.2 ps, +307.9 ps
     - +13.7 ps, +306.3 ps
   * - stage report: hold at SS, FF (no hold repair in this stage)
     - -17.2 ps, -19.0 ps (TNS at FF -303.3 ps)
     - -22.2 ps (TNS -36.7 ps), -24.2 ps (TNS -587.0 ps)
   * - cells, cell area, utilization, SLVT
     -
     - 129,512 (20,737 buffers, 3,140 in the clock trees), 20,442.4 um2,
       57.91%, 13.4%

Detailed routing
================

``make route`` started at 04:02:51 on 14 threads under jemalloc, with the
router writing its database after each pass
(``build/register_cache/route_passes/0/drt_iterN.odb``, about 267 MB
each). From its log:

.. list-table::
   :header-rows: 1

   * - pass
     - run 16 (RTL aa9db87, 12 threads, another machine)
     - run 25
     - time, run 25
   * - 1
     - 72,584
     - 73,130
     - 44 min 43 s (peak 44.6 GB)
   * - 2
     - 16,408
     - 16,413
     - 67 min 56 s (peak 45.3 GB)
   * - 3
     - 15,083
     - 15,089
     - 56 min 06 s
   * - 4
     - 1,010
     - 613
     - 35 min 35 s
   * - 5
     - 163
     - 15
     - 7 min 58 s
   * - 6, 7
     - 63, 26
     - 3, 3
     - 2 min 25 s and 2 min 32 s
   * - 8
     - 5
     - 0
     - 4 min 39 s

The route ended with no violation after its eighth pass, in 3 h 42 min 41
s; the router's peak was 45.3 GB, and no swap was used at the checks made
during the run. The checks after it found no antenna violation and no
unrouted net. The wire by layer is M2 205,620 um, M3 429,287 um, M4
341,332 um, M5 352,294 um, M6 183,083 um and M7 214,811 um, 1.73 m in all
(run 16: 1.71 m), with 2,064,074 vias. The router wrote its database after
the first seven passes (``drt_iter0.odb`` to ``drt_iter6.odb``); the last
pass ended clean, and the stage wrote ``routed.odb``.

.. image:: 25_routed.png

The routed database without the power grid (``flow/picture.tcl`` with
``PICTURE_STAGE=routed``, 1,600 pixels, reduced to 400 pixels with
ImageMagick's ``convert -resize 400x -colors 16``).

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1726431 um.
   Total number of vias = 2064074.
   [INFO DRT-0267] cpu time = 47:40:52, elapsed time = 03:42:41, memory = 6432.21 (MB), peak = 45277.34 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Timing on the routed database
=============================

The stage report (``flow/stage_report.tcl``, STAGE=routed, extracted
parasitics), against global routing's estimates after its repairs:

.. list-table::
   :header-rows: 1

   * -
     - after global routing
     - routed, extracted
   * - setup WNS, TNS at SS
     - +13.7 ps, 0
     - -88.7 ps, -3.34 ns
   * - setup WNS at FF
     - +306.3 ps
     - +305.3 ps
   * - hold WNS, TNS at SS
     - -22.2 ps, -36.7 ps
     - -24.8 ps, -49.9 ps
   * - hold WNS, TNS at FF
     - -24.2 ps, -587.0 ps
     - -20.8 ps, -510.2 ps

Routing took about 100 ps from the worst setup path's estimate, more than
the margins of 40 ps after the tree and 30 ps at global routing. The worst
path runs from ``u_scoreboard.update_evict_tag[13]`` through four
placement and wire buffers of 69 to 86 ps each and a chain of OR4 gates
(OR4x1 at 221 ps of output slew, then OR4x2 at 151 ps of delay) into the
enable of ``u_scoreboard.g_group[13]``'s clock gate; the endpoints under
zero at SS are scoreboard group-ready bits and group clock-gate enables,
and a few in the dead-write filter's first stage and the bypass network.
The OR4 cells are already SLVT, so a threshold swap cannot mend the worst
path; a larger cell changes the footprint, which needs its nets routed
again. The worst hold paths are a scan input into bank 5's
``previous_data[44]`` at SS and a path between two scoreboard
group-ready bits (``g_group[11].group_ready[0]`` into
``g_group[62].group_ready[1]``) at FF; the hclk paths meet hold.

Finishing stage and GDS
=======================

``make gds`` (``ECO_REPAIR=0``) passed the routed database through the ECO
stage unrepaired (every net wired), wrote its extracted SPEF and report
(the routed figures again), and ran the finishing stage on it, from its
log (``build/register_cache/logs/finish.log``):

* clock balance: 21 tree buffers swapped to SLVT, at a threshold of 475.6
  ps (mean 445.6 ps + 30 ps) at SS;
* timing trim, setup: six rounds of threshold swaps, 1,044 cells one
  flavour faster, worst -88.7, -37.8, -34.4, -25.9, -25.3, -21.8 ps at the
  start of each round; after it setup -20.5 ps at SS (TNS -23.1 ps);
* timing trim, hold: 406 cells one flavour slower (400 and 6 in two rounds,
  none in the third), hold -24.9 to -16.7 ps, with 65 paths still under the
  5-ps margin.

The GDS was written at 08:06 and checked against the DEF by
``flow/gds.sh`` (659,487 instances of 213 cells, 2,143,831 vias). The
finishing stage took about 9 minutes and the GDS 1.

Not run on this database: ``make signoff`` (``signoff run`` and the own
checks), the views and the kit update. Setup (-20.5 ps) and hold (-16.7
ps) as the stage reads them will miss sign-off's ``slack`` item.
