=======================================================================
Run 20: the mended RTL to the tree, global routing stopped at GRT-0116
=======================================================================

Run 20 takes the RTL of commit d954115 through ``make grt NUM_CORES=8`` on a
new build folder. That RTL has the favoured drain, the overflow depth of 14,
the held-read stall and the control handshake across resets (design review,
sections "Favoured drain and held-read stall" and "Control handshake across
resets"). The later commits of the change touch only the bench, the model
and the documents, so the run stands for the RTL of HEAD. Synthesis,
floorplan, placement and the tree ran on 8 threads, global routing on 12,
with the machine otherwise running only simulations of four threads or
fewer.

The stage with the clock re-route stopped on its first incremental route,
so there is no global-routing database and no stage report after it. The
detailed route, the timing ECO and sign-off of this RTL have not run.

The flow on a new machine
=========================

The build folder of runs 15 to 19 was gone, so the stages up to the tree
first ran again on the RTL of commit aa9db87 (flow of ae5214f) before the
change was merged. That placement repeats run 15's figures exactly: 117,440
placed cells, 18,498.8 um2, 52.90% utilization, 13.0% SLVT, and a setup WNS
of -2.6 ps (TNS -6.2 ps) at SS. Its tree finished and the run was then
stopped.

Figures
=======

.. list-table::
   :header-rows: 1

   * -
     - run 15 (RTL aa9db87)
     - run 20 (RTL d954115)
   * - synthesized cells, area with the SRAMs
     - 117,712, 18,718.9 um2
     - 119,165, 19,024.9 um2
   * - start utilization
     - 48.4%
     - 49.2%
   * - placed cells, cell area, utilization
     - 117,440, 18,498.8 um2, 52.90%
     - 118,820, 18,853.1 um2, 53.81%
   * - placed setup WNS, TNS at SS
     - -2.6 ps, -6.2 ps
     - -4.4 ps, -26.8 ps (10 endpoints)
   * - after the tree: setup WNS at SS, FF
     - +5.1 ps, met
     - +4.7 ps, +339.6 ps
   * - after the tree: hold WNS at SS, FF
     - met
     - +1.4 ps, +1.6 ps
   * - cells after the tree, cell area
     - 127,218
     - 128,883, 20,296.4 um2
   * - first global route: overflow, extra rounds
     - 0 after 22
     - 0 after 27
   * - first global route: M2 to M7 use of the adjusted capacity
     - 64, 76, 53, 62, 37, 39%
     - 64, 77, 53, 63, 38, 41%
   * - first global route: wire
     - 2,045,281 um
     - 2,073,596 um
   * - clock nets sent round
     - 1
     - 13

The placed paths that miss are in the bypass network's T3 select (-4.4 ps
at ``u_bypass_network.t3_value[217]``) and in bus 1's overflow ring
(``entry_valid`` and ``tail``, -3.3 ps and less), the same classes as in
run 15. The favour's extra select on the drain and pair-free paths does not
appear among them. Stage times: synthesis 9 minutes, floorplan 1, placement
51, the tree 18, and the first global route 35 minutes of the stage's 46.

.. image:: 20_placed.png

The placed database (``make picture``, ``flow/picture.tcl``, reduced to 400
pixels and 16 colours with ImageMagick's ``convert``). The banks stand in
their rows on the north and south edges, and the cache array is the dense
column in the east third, as in run 15.

Global routing
==============

The first global route ended with no overflow. The step that routes the
detoured clock nets again (``flow/grt.tcl``, commit 8d50def) then found 13
of them, against one in run 15: ten in the scoreboard groups' gated
clocks, two in the counters' mode clock and one in bank 5's write
registers, each just over the step's threshold of
twice its pins' span plus 20 um::

   grt: clock net clknet_0_u_scoreboard.g_group\[13\].group_clk sent round: 109 um of guides for 35 um of pins
   grt: clock net clknet_1_0__leaf_u_counters.mode_clk sent round: 178 um of guides for 76 um of pins
   grt: clock net clknet_0_u_scoreboard.g_group\[1\].group_clk sent round: 107 um of guides for 35 um of pins
   [WARNING GRT-0704] Try reduce the layer adjustment from 100% to 25%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: grt.tcl, 92 GRT-0116

The error came from the step's first incremental route, the one with the
drivers moved by 1.2 um, and with the layer adjustments set to zero. No
extra round is logged after it, so we infer that the incremental route left
an edge overflowed by one of the 13 nets and stopped the stage. Why the router reports it,
with the adjustments lifted, and what the warning's 100% refers to, was not
found in this run. In run 15 the same step routed its one net again.

Second try
==========

``make grt`` then ran the stage of commit 9edee35, whose detour step may
end congested. It routed the 13 clock nets again (four of them to under
55 um of guides, the others to 103 to 125 um), and the stage then stopped
on the repair's first incremental route, after ``repair_design``, with the
same error::

   Error: grt.tcl, 106 GRT-0116

So an overflow was left after the detour step or made by the repair; which
of the two was not read before the landing. No database was saved.

What was not run
================

No repair with routed parasitics, no stage report after global routing, no
detailed route, no timing ECO and no sign-off run on this RTL. The next run
needs a clock re-route that cannot stop the stage, for example one that
raises the threshold so that only real detours (run 15's was six times its
span) are taken, or that lets the incremental route end with congestion and
then reads the overflow, before the stage's repair is judged.
