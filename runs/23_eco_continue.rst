=====================================================================
Run 23: going on from the first pass of the timing ECO's route
=====================================================================

Run 23 continues run 22 on the same build folder (RTL of commit d954115):
the timing ECO's repair and the database that its whole-block route wrote
after its first pass (``eco_passes/0/drt_iter0.odb``, 74,242 violations).
It finds why going on from that database stopped with DRT-1231, goes on
past that point, and changes how a continuation runs its passes. The
route is not finished: the finishing stage, sign-off, the views and the
kit update have still not run on the current RTL.

Why the continuation stopped
============================

The three pins at which run 22's continuation and its incremental route
stopped, read from the first-pass database (openroad's Python, pin shapes
through the cell's transform, the net's wire through ``dbWireDecoder``).
The router's worker boxes are 7 by 7 routing cells of 570 nm, so their
edges lie on multiples of 3,990 nm at the first pass's offset of 0.

.. list-table::
   :header-rows: 1

   * - pin
     - pin shapes (x, nm)
     - box edge
     - preferred access point
     - wire points on the pin
   * - ``u_miss_replay.g_queue[7].entry_valid[0]`` SI (SDFHx1)
     - Metal1 19,901 to 19,962; Metal2 19,907 to 20,030
     - 19,950
     - 19,953 (Metal1)
     - 19,917
   * - ``u_write_overflow.g_bus[1].g_entry[8].data[0]`` D
     - up to 47,889
     - 47,880
     - 47,781
     - 47,880 and 47,889
   * - ``g_bank[4].u_bank.g_slot[4].data[34]`` D
     - Metal2 55,742 to 55,894
     - 55,860
     - 55,773 (Metal2)
     - 55,845 to 55,881

Each pin's shape crosses a box edge, its access points lie on one side,
and a wire of the pass before, laid by the box on the other side, ends on
the pin beyond the edge. A pass on a wired block sets up every box and
gathers, for each wired net, the pins that its wire ends and vias touch in
the box; a pin so gathered without an access point in the box raises
DRT-1231 (the router's source, ``FlexDRWorker::initNet_term_helper``).
The pass after a pass on the same boxes meets such pins at once; the
router's own second and third passes use other offsets (-2, -5).

``flow/pin_crossings.py`` lists the wired nets whose wire touches a pin
inside a box that does not hold the pin's preferred access point. The
database stores only the preferred point of each pin, so the list holds
every net that would stop the router and many that would not. On the
first-pass database:

.. list-table::
   :header-rows: 1

   * - worker boxes at offset
     - pins
     - nets
     - the three pins above
   * - 0
     - 10,022
     - 7,837 (481 of them clock leaf nets)
     - all three
   * - -3
     - 11,589
     - 8,870 (911 of them also in the list at offset 0)
     - none

The continuation's first pass
=============================

``make eco-continue`` with the scripts of commit 466e311 unwired the 7,837
nets of the list at offset 0 and went on. It ran on 8 threads, not the 12
of every other routing stage: the target lacked the make file's override
of the thread count, which a later commit adds. The machine was otherwise
idle.

::

   unwire_listed: 7837 nets unwired from build/register_cache/reports/eco_crossings.txt
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 59178 violations.
   [INFO DRT-0199]   Number of violations = 68227.
   [INFO DRT-0267] cpu time = 22:08:16, elapsed time = 02:50:06, memory = 5100.58 (MB), peak = 44460.21 (MB)

No DRT-1231 came. The pass took 2 h 50 min (run 22's first pass from the
guides: 1 h 56 min on 12 threads), with 44.5 GB at its peak, and wrote
its database (``eco_passes/1/drt_iter0.odb``, 68,227 violations against
74,242 before it). The second pass started and was stopped by hand: on a
wired block the router runs its first three passes incremental, and an
incremental pass rips up and routes only the nets that had no wires when
the route began (``FlexDRWorker::canRipup``), so it repairs no marker.
Those two passes would have cost about five more hours for nothing.

A continuation pass by pass
===========================

Since that reading, ``make eco-continue`` runs the router in its
single-step mode (``route_on``, ``flow/route_changed.tcl``): one
incremental pass on every box, which the router needs to find its
markers, with the nets that ``pin_crossings.py`` lists unwired; then the
router's own schedule from the pass after the one that the database
holds, in its own rip-up modes (the whole box in passes 1 and 2, the
markers' nets from pass 3). Before each pass it judges, from the last
pass's time, whether the pass would end within ``ECO_ROUTE_HOURS``; if
not, it ends the route and writes the database as ``drt_iterN.odb``, N
the last pass of the schedule run, for the next continuation. A pass
that stops on an error keeps the batches of workers before it: the route
is ended and written, then the error raised. The router writes nothing
between the passes of its single-step mode, so a session's continuation
is saved only when it ends.

Its first run, from ``eco_passes/1/drt_iter0.odb`` on 12 threads, took
the incremental pass on boxes at offset -3, so that no box edge of the
pass before would cut a pin, with the 8,866 nets that
``pin_crossings.py`` listed for those boxes unwired. The router aborted
as the pass began (``Assertion '__n < this->size()' failed`` in
``FlexDR::initDR_mergeBoundaryPin``): a first pass reads the guides'
boundary pins of the boxes from their first routing cell, and takes no
negative offset. The incremental pass now uses the boxes of the router's
own first pass (offset 0), as the continuation that got through did.

Its second run, with the scripts of commit 6b9af62 from the same database
on 12 threads:

::

   pin_crossings: worker boxes at offset 0; 130050 wired nets, 10024 pins touched by a wire in a worker box without their preferred access point, 7837 nets to unwire; 0 pins without a stored access point
   unwire_listed: 7837 nets unwired from build/register_cache/reports/eco_crossings.txt
   route_on: the session's incremental pass
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:11:49, memory = 22305.32 (MB).

No DRT-1231 came in the 27 minutes it ran (the first continuation's
stops came as the pass began), and 10% of the pass took 11 min 49 s
against 15 min 56 s on 8 threads. It was stopped by hand at that point,
since the pass would not have ended before the working session did, and
the single-step mode writes nothing before its end. No repair pass of the
schedule has run yet, so ``route_on``'s passes after the incremental one,
its time budget and its writing of ``drt_iterN.odb`` have not been seen to
work; the next continuation, from ``eco_passes/1/drt_iter0.odb``, goes on
with pass 1.

What it costs
=============

Each continuation pays one incremental pass over the whole block (2 h 50
min on 8 threads here) before its first pass of repair, and the repair
passes that a clean route needed after its first pass took 4 h 31 min in
run 19 on a machine about twice as fast. On this machine the route of
the current RTL therefore needs about three more sessions of five hours
of routing each, or one whole route of about ten hours on a machine that
runs it without a stop.
