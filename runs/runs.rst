====
Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at
SS in the functional mode, at the last stage that the run reached (placement
parasitics up to the clock tree, extracted ones after routing); hold is the
worst of SS and FF after the tree. The record of each run is beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - entries
     - stage reached
     - placed cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
   * - 1 (01_first_placement)
     - 27d8db6
     - 32
     - global placement, timing-driven
     - 127,564
     - 19,684
     - -116
     - -37.5
     - not run
     - not run
     - not run
   * - 2 (02_entries_24)
     - c07d172
     - 24
     - global placement, not timing-driven
     - 119,110
     - 18,654
     - -405
     - -286.6
     - not run
     - not run
     - not run
   * - 3 (03_timing_driven)
     - c07d172
     - 24
     - global placement, timing-driven
     - 116,038
     - 18,180
     - -145
     - -37.1
     - not run
     - not run
     - not run
   * - 4 (04_timing_driven_fixed)
     - ff5756b
     - 24
     - global placement, timing-driven
     - 114,163
     - 18,017
     - -61
     - -0.38
     - not run
     - not run
     - not run
   * - 5 (05_clock_tree)
     - cae3e57
     - 24
     - clock tree (cut off in global routing)
     - 116,927
     - 19,528 after the tree
     - -18.0
     - -0.05
     - 3.6 ps
     - not run
     - not run
   * - 6 (06_first_full_pass)
     - cae3e57 (flow 40067ff)
     - 24
     - global routing (detailed routing stopped, DRT-0255)
     - 116,927
     - 18,346 placed, 19,608 after global routing
     - -1.1 (global routing)
     - -0.001
     - 9.8 ps
     - 0
     - not run
   * - 7 (07_routed_pass)
     - cae3e57 (flow 3e50582)
     - 24
     - GDS, detailed routing stopped after its first pass; whole sign-off run
     - 117,801
     - 18,433 placed, 19,667 routed
     - -101.9 (extracted)
     - -11.35
     - -7.6 ps (FF, one scan input)
     - 0
     - 109,112 router violations; DRC and LVS fail
   * - 8 (08_layer_balance)
     - cae3e57 (flow 498d44f; run 7's placement)
     - 24
     - detailed routing, stopped in its second pass
     - 117,801
     - 19,699 after global routing
     - -0.8 (global routing)
     - -0.003
     - -10.0 ps (FF, one scan input)
     - 0
     - 84,611 router violations after the first pass
   * - 9 (09_padding_and_grid)
     - cae3e57 (flow edfaee9)
     - 24
     - first detailed-routing pass (``DROUTE_END_ITER=0``)
     - 116,931
     - 18,352 placed, 19,749 after global routing
     - -301.8 (extracted, first pass)
     - -8.26
     - -25.8 ps (FF, first pass)
     - 0
     - 80,061 router violations after the first pass
   * - 10 (10_full_route)
     - cae3e57 (flow edfaee9; run 9's global routing)
     - 24
     - detailed routing to the seventh pass, stopped
     - 116,931
     - 19,749 after global routing
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 8,404 router violations after the seventh pass, all but two at the banks' pins
   * - 11 (11_centred_pins)
     - cae3e57 (flow 23152c6)
     - 24
     - first detailed-routing pass
     - 116,545
     - 18,309 placed, 19,715 after global routing
     - -79.8 (global routing)
     - -1.80
     - -27.7 ps (FF, global routing)
     - 0
     - 69,417 router violations after the first pass, stopped there
   * - 12 (12_routed)
     - cae3e57 (flow 23152c6; run 11's global routing)
     - 24
     - detailed routing to the end (eight passes)
     - 116,545
     - 19,715 routed
     - -141.6 (routed, extracted)
     - -13.5
     - -24.9 ps (FF, routed)
     - 0
     - 0 router violations after the eighth pass
   * - 13 (13_spare_slot)
     - a6963ba (flow 482a720 with a leaf split after the tree)
     - 24
     - global routing, stopped in the hold repair
     - 118,015
     - 18,527 placed, 19,754 after the tree
     - +5.1 (global routing)
     - 0.0
     - -24.8 ps (FF, global routing, repair stalled)
     - 0
     - not run
   * - 14 (14_both_changes)
     - aa9db87 (flow c87992f)
     - 24
     - global routing
     - 118,222
     - 18,563 placed, 19,912 after the tree
     - -270.7 (global routing, after the capped hold repair)
     - -6.16
     - -39.2 ps (FF, global routing)
     - 0
     - not run
   * - 14, fourth attempt (14_both_changes)
     - aa9db87 (flow c44cf47)
     - 24
     - global routing without hold repair; detailed routing stopped in its second pass
     - 118,222
     - 18,563 placed, 20,014 after global routing
     - -4.9 (global routing, one endpoint)
     - -0.005
     - -54.1 ps (FF, global routing, left to the timing ECO)
     - 0
     - 82,373 after the first pass (66 min)
   * - 15 (15_density_cap)
     - aa9db87 (flow 49e304e)
     - 24
     - global routing; detailed routing stopped in its second pass
     - 117,440
     - 18,499 placed, 20,036 after global routing
     - -65.4 (global routing, from one clock net's detour)
     - -0.16
     - -119.7 ps (SS, global routing, from the same net)
     - 0
     - 71,857 after the first pass (60 min)
   * - 15, second global route (15_density_cap)
     - aa9db87 (flow 8d50def)
     - 24
     - global routing, with the detoured clock net routed again
     - 117,440
     - 18,499 placed, 20,044 after global routing
     - -50.1 (global routing)
     - -0.14
     - -35.1 ps (FF, global routing, left to the timing ECO)
     - 0
     - not run
   * - 16 (16_routed)
     - aa9db87 (run 15's second global route, routed on flow 092a897)
     - 24
     - detailed routing clean; the timing ECO's repair and global routing,
       its detailed route stopped in the first pass (DRT-1231)
     - 117,440
     - 18,499 placed, 20,044 routed
     - -102.3 (routed, extracted); +40.0 in the ECO's repair
     - -9.54
     - -36.8 ps (FF, routed); +8.0 ps in the ECO's repair
     - 0
     - 0 router violations after the tenth pass (4 h 08 min)
   * - 17 (17_eco_route)
     - aa9db87 (run 16's route; make eco and make gds ECO_REPAIR=0 on
       40e7200)
     - 24
     - the timing ECO's detailed route stopped on DRT-1231 three times and
       ended by hand; run 16's route to the GDS without the ECO, signed off;
       with the scan-enable nets unwired, the ECO route's first two passes
       (24,950 and 3,901 violations) without DRT-1231, then ended by hand
     - 117,440
     - 18,499 placed, 20,044 routed
     - -102.3 (sign-off, SS)
     - -9.55
     - -35.3 ps (FF, sign-off, 37 endpoints)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
   * - 18 (18_clock_balance)
     - aa9db87 (run 16's route; make eco on ac0d06c, make gds ECO_REPAIR=0
       on 38aa01b)
     - 24
     - the timing ECO's route, scan-enable nets unwired, stopped on
       DRT-1231 as its third pass began and ended by hand; run 16's route
       with the clock balance to the GDS without the ECO, signed off
     - 117,440
     - 18,499 placed, 20,044 routed
     - -102.3 (sign-off, SS)
     - -9.26
     - -33.6 ps (FF, sign-off, 30 endpoints)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
   * - 19 (19_eco_reroute)
     - aa9db87 (run 16's route; make eco and make gds on 9147d3d)
     - 24
     - the timing ECO's route of the whole block from the guides ended
       clean after 16 passes (5 h 24 min); setup, hold and slew read by
       ``signoff run --only slack,electrical``, not a whole sign-off run
     - 117,440
     - 20,118 routed
     - -324.3 (sign-off item, SS)
     - -2.32
     - -11.4 ps (SS, sign-off item, 1 endpoint)
     - 0
     - 0 (router; sign-off routing, DRC and LVS not run)
   * - 20 (20_write_path)
     - d954115 (make grt on a new build folder)
     - 24
     - the tree; the first global route ended with 0 overflow, and the
       stage stopped with GRT-0116 as it routed 13 detoured clock nets
       again
     - 118,820
     - 18,853 placed, 20,296 after the tree
     - +4.7 (after the tree)
     - 0.00
     - +1.4 ps (SS, after the tree)
     - 0 (first global route)
     - not run
   * - 21 (21_global_route)
     - 22f3b45 (make grt, make route on run 20's tree)
     - 24
     - global routing with its repairs; one detailed-routing pass
       (``ROUTE_END_ITER=0``), as wiring for the timing ECO
     - 118,820
     - 20,433
     - -134.9 (one pass, extracted)
     - -8.68
     - -22.6 ps (SS, one pass, extracted)
     - 0 (first global route); 7 edges one track over after the repairs
     - 72,684 after the one pass
   * - 22 (22_eco_route)
     - d954115 (make eco on e6d2648, its route on 0c06aaa)
     - 24
     - the timing ECO's repair on run 21's one-pass route (setup +40.7 ps,
       hold +8.0 ps on the stage's own estimates); the first pass of its
       whole-block route, with the database written after it
     - 118,820
     - not measured
     - -134.9 before the repair (one pass, extracted)
     - -8.68
     - -22.6 ps (SS) before the repair, +8.0 ps after it (estimates)
     - not measured
     - 74,242 after the whole-block route's first pass (1 h 56 min), which
       was then stopped; going on from that pass stopped on DRT-1231
   * - 23 (23_eco_continue)
     - d954115 (make eco-continue on 466e311, then on the single-step
       continuation of the next commit)
     - 24
     - the ECO's route, gone on from run 22's first pass: one incremental
       pass over the whole block with 7,837 nets unwired, no DRT-1231
       (2 h 50 min on 8 threads); route not finished
     - 118,820
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 68,227 after the continuation's first pass
   * - 24 (24_rebuild)
     - d954115 (make grt of commit 885700e on a new build folder)
     - 24
     - the tree with setup margin 40 ps and hold margin 8 ps; global
       routing ran and its result was not read before the build folder
       was lost
     - 118,820
     - 18,853 placed, 20,304 after the tree
     - +40.3 (after the tree)
     - 0.00
     - +1.4 ps (SS, after the tree)
     - not read
     - not run
   * - 25 (25_rebuild)
     - d954115 (make grt and make route of commit 885700e on a new build
       folder)
     - 24
     - the one route, clean after its eighth pass (3 h 42 min on 14
       threads)
     - 118,820
     - 18,853 placed, 20,304 after the tree, 20,442 routed
     - -88.7 (routed, extracted)
     - -3.34
     - -24.8 ps (SS, routed, extracted)
     - 0 (first global route); 8 edges one track over after the repairs
     - 0 (router)
