===============================================================
Run 24: the mended RTL laid out anew, to be routed once
===============================================================

Run 24 lays out the RTL of commit d954115 again from synthesis, in an
empty build folder: the folder of runs 20 to 23, with run 23's pass
database, was gone, so the ECO's route could not go on. Rather than repeat
the chain of runs 21 to 23 (a one-pass route, the timing ECO's repair on
it, then a second whole-block route from the guides), the flow now routes
the block once: the repairs before routing keep margins for what routing
takes, the timing ECO stage passes the routed database on unrepaired
(``ECO_REPAIR=0`` by default), and after the route only the finishing
stage's threshold swaps change cells. The route takes longer than a
working session on this machine, so the router writes its database after
each pass and ``make route-continue`` goes on from it.

Machine: 15 cores of a 2.0 GHz Xeon, 47 GB and 24 GB of swap. Synthesis,
floorplan, placement and the tree ran on 8 threads, global and detailed
routing on 14.

Synthesis, floorplan and placement
==================================

The stages repeat run 20's figures exactly: 119,165 synthesized cells
(19,024.9 um2 with the SRAMs), a start utilization of 49.2%, 19,349 scan
flops, 118,820 placed cells, 18,853.1 um2, 53.81% utilization, 13.7% SLVT,
and a placed setup WNS of -4.4 ps (TNS -26.8 ps) at SS.

The tree and its repairs
========================

Before the repairs, with the built tree, setup at SS was -165.65 ps and
hold -82.83 ps.

The setup repair with a margin of 40 ps (5 ps before) found 809 endpoints
under it and ended with none: WNS +40.3 ps, 601 cells resized (417 of them
to a faster threshold flavour, 184 to a larger size), 45 buffers, 7 clones
and 10 pin swaps, 0.1% more area.

A hold margin of 30 ps (8 ps before) was tried first. 17,649 endpoints
were under it, most of them scan inputs. The repair added 6,836 buffers
for a hold TNS from -28.74 to -8.28 ns (2.3% more area), and then 9,787
more for only -7.85 ns (16,623 buffers, 5.5%), with the worst endpoint at
-47.1 ps throughout (``u_counters.high_count[0][28]``, SI). It was stopped
there, and the stage ran again with the margin of 8 ps.

With the hold margin of 8 ps, 2,558 endpoints were under it, and the
repair added 5,204 buffers (1.7% more area). The stage report after the
tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * -
     - run 20 (setup margin 5 ps)
     - run 24 (setup margin 40 ps)
   * - setup WNS at SS, FF
     - +4.7 ps, +339.6 ps
     - +40.3 ps, +339.6 ps
   * - hold WNS at SS, FF
     - +1.4 ps, +1.6 ps
     - +1.4 ps, +1.6 ps
   * - cells, cell area
     - 128,883, 20,296.4 um2
     - 128,928, 20,304.2 um2
   * - utilization, SLVT share
     - not recorded
     - 57.56%, 13.3%

The setup margin cost 45 cells and 8 um2. The stage took 36 minutes, of
which the setup repair 18.

Global routing (``make grt``) started after the tree, and its result was
not read before the build folder was lost; run 25 lays the block out again
with the same flow.
