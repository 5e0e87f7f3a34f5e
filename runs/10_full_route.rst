==============================================
Run 10: the first full detailed route attempt
==============================================

Run 10 is run 9's global-routing database (RTL cae3e57, flow of commit
edfaee9) taken through detailed routing at the default iteration limit, on 12
threads. Nothing else ran on the machine beside it.

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 80,061
     - 51 min
   * - 1
     - 25,117
     - 66 min
   * - 2
     - 23,219
     - 59 min
   * - 3
     - 9,290
     - 35 min
   * - 4
     - 8,521
     - 9 min
   * - 5
     - 8,431
     - 3 min
   * - 6
     - 8,404
     - 3 min

The router's memory peaked at 47.8 GB, so about 6.5 GB went to swap during
the first three passes. The passes from the fourth on touch only the areas
with markers, and they took a few minutes each. The run was stopped in the
seventh pass, because the count no longer fell, and no routed database was
written.

Where the violations are
========================

The marker report after the fifth pass holds 8,431 markers. All but two lie
within 0.37 um of the west edge of a bank, over the span of its pins, and
each bank has between 941 and 1,315. Every other part of the block was clean
after the fourth pass, including the cache array, the east strip and the
scoreboard, which had the most markers after the first pass in runs 7 to 9.

.. list-table::
   :header-rows: 1

   * - marker
     - count
   * - end-of-line keep-out, M5
     - 3,384
   * - end-of-line keep-out, M4
     - 1,562
   * - short, M5
     - 637
   * - rectangles only, M4
     - 626
   * - cut spacing, V4
     - 442
   * - spacing, M4
     - 397
   * - end-of-line spacing, M5
     - 393
   * - spacing, M5
     - 324

Cause
=====

The banks' signal pins are 24 nm squares on M4 at a 96 nm pitch, as tall as
an M4 wire. The floorplan kept the banks on the placement-row grid and only
asked for an M4 track somewhere inside each pin, 4 nm clear of its edges. In
runs 7 to 10 the track ran 6 nm below the middle of every pin. An M4 wire on
that track overhangs the pin by 6 nm, which breaks the rule that M4 shapes be
rectangles, so the pin-access step found no access along M4. It reported no
valid planar access point for the banks and 416 via access points, and the
router reached every pin by a via up to M5, where the pins' 96 nm pitch
leaves no room for the end-of-line keep-out of the stacked stubs.

The cause was checked on a copy of run 10's global-routing database that
keeps only the 1,153 nets on bank pins. With the banks where they were, the
pin-access step found 0 planar and 416 via access points. With each north
bank moved down 6 nm and each south bank up 8 nm, which puts an M4 track
through the middle of every pin, it found 416 planar access points and no via
access point. The first detailed-routing pass of those nets, on 2 threads,
left 8,158 violations with the banks where they were and 242 with the banks
moved, and the moved banks' nets were clean after the fourth pass (242, 18,
15, 0).

The fix is in the floorplan (commit 23152c6): each row of banks moves off
the row grid by the few nanometres that centre its pins on the M4 tracks,
and the floorplan check asks for that in place of the row grid. Run 11 takes
the whole flow again from the floorplan with it.
