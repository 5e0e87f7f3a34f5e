==================================
Register cache: integration notes
==================================

The block is placed once per core, between the issue queue on its west side
and the execution units on its east side, with the fabric and test ports on
its south edge. It is delivered as a hard macro, with the views below.

Hand-off views
==============

``make views`` writes the views of the closed database,
``build/register_cache/final.odb``, into the folder ``views`` beside it.
``make views VIEWS_DB=PATH`` does the same for any other finished database,
and ``make views-eco`` for the ECO database in ``build/register_cache_eco``.
The database and the GDS beside it (``VIEWS_GDS``, by default ``final.gds``)
are taken as they are, so no flow stage runs again. The views are never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``register_cache.gds``
     - the finishing stage's GDS, copied; the eight SRAMs are empty cells
       named ``fakeregfile_64x64``, which the parent's stream fills
   * - netlist
     - ``register_cache.v``
     - the final database without taps, filler and supplies, for timing and
       simulation
   * - physical netlist
     - ``register_cache_physical.v``
     - every cell, with the VDD and VSS connections, for LVS
   * - abstract
     - ``register_cache.lef``
     - outline, pins, and the obstructions of every layer as drawn
   * - pin order
     - ``register_cache_pins.txt``
     - edge, layer and centre of each pin, in order along each edge
   * - constraints
     - ``register_cache_func.sdc``, ``register_cache_shift.sdc``
     - the two sign-off modes, written by the timer
   * - timing model
     - ``register_cache_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the func mode at each corner
   * - parasitics
     - ``register_cache_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted from the final database
   * - records
     - ``check.rpt``, ``correlation_SS.rpt`` and so on
     - the views check and the timing model against flat timing

The corners are those of sign-off: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. The kit's extraction rules hold one process
corner, so the three SPEF files carry the same values under each corner's
name.

The constraints are written by the timer from ``constraints/func.sdc`` and
``constraints/shift.sdc`` rather than copied. The sources are Tcl programs
that load a script of the sign-off tool from this machine and choose, from
the layout, the register that each port delay refers to, so the outcome
depends on the database and an ECO can change it. The written files are plain
SDC with those registers named, which any timer reads with the netlist. The
sources stay the reference for what each constraint means (*Register cache:
interface* and the comments in the sources).

Each view is checked against the database before ``make views`` ends. The
netlists must hold the database's cells, master by master, with and without
the physical cells, and its ports. The abstract must have every pin with its
direction and use, the outline, and obstructions on M1 to M7. The pin order
must follow the floorplan's order and layers, and every SPEF must hold every
routed net and every port. Each SDC must carry the clocks of the sign-off
limits and its mode's case analysis. Each Liberty must have the block's ports,
the two clocks, an arc from a clock at every output and a check at every
input that a register reads, and the outline as its area. Its delays must
differ from the other corners' and fall from SS to TT to FF. OpenROAD must
read the abstract and the three Liberty files back. ``make views-fault`` feeds
the check a copy with one fault in each view, and passes only if every fault
is rejected.

On run 17's final database (run 16's route taken to the GDS without the
timing ECO, RTL aa9db87), ``make views`` of this commit passed that check.
Its sessions ran one after another on 4 threads: the netlists, abstract and
pin order in 47 s (1.5 GB), the func and shift constraints in 77 and 63 s
(3.0 and 2.8 GB), each corner's SPEF and timing model in 4 min 13 s to 4
min 15 s (2.6 GB), and each side of the correlation below in about two
minutes (2.6 GB). The first run of the check on this database failed its
GDS item on a sound stream: the check read the HEADER record's version as
the next record's length, so no structure name was found. The check now
reads the whole HEADER record first. On run 18's final database (the same
route with the clock balance of the finishing stage), ``make views`` of
commit 38aa01b passed the check again, in about 20 minutes beside a
sign-off run. On run 7's final database (flow of commit 3e50582), the views
flow of commit 2856935 had passed the check and the fault test.

Pin order
=========

Every signal pin is 0.4 um deep at the die edge. Within each group below the
pins alternate between the two layers, starting on the lower one.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
     - order
   * - west
     - M4, M6
     - 113
     - from the south: ``iq_stall``, then the six issue slots over the middle
       third (slot 0 first, each with its nine tag bits, valid, hit and
       miss), then the four free lanes (nine tag bits and valid each)
   * - east
     - M4, M6
     - 686
     - from the south, over the whole edge, bit by bit: the four writeback
       data bits and then the six operand bits of each bit, with the
       writeback valids and tags and the operand valids spread evenly among
       the bit groups
   * - south
     - M5, M7
     - 124
     - from the west, over the west half: the 16 pairs of ``scan_in`` and
       ``scan_out``, ``scan_en``, ``test_mode``, the AHB-Lite port,
       ``hresetn``, ``hclk``, ``rst_n`` and ``clk``

``register_cache_pins.txt`` is written from the database, one pin a line, in
that order. For example, the west edge begins::

    west M4 0.200 78.156 iq_stall
    west M4 0.200 80.316 iq_src_tag[0]
    west M6 0.200 81.424 iq_src_tag[1]

The supply straps follow under the edge name ``supply``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - what the block expects
   * - ``clk``
     - the core clock, 875 MHz; it also clocks the eight SRAMs
   * - ``hclk``
     - the fabric clock, 250 MHz, with no phase relation to ``clk``. It may
       stop while the bus is idle, but must run while ``rst_n`` is low and
       for 8 ``hclk`` cycles after it rises, so that the fabric sees the
       core leave reset and sends CONTROL again.
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles; asynchronous, synchronized inside
   * - ``hresetn``
     - low for at least 4 ``hclk`` cycles; asynchronous, synchronized inside
   * - ``test_mode``
     - low in functional use; high in test, where it bypasses the reset
       synchronizers
   * - ``scan_en``
     - low in functional use; high shifts the 16 chains

Both resets must be applied at power-up, and the two clocks must start within
8 ns of each other. The minimum lengths then hold from any start state of the
flops, whichever clock starts and whichever reset is released first. Either
reset may be applied alone later.

The timing model gives each clock's insertion from its port to the
registers, early and late, in ps (run 7):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 224 to 384
     - 175 to 304
     - 148 to 262
   * - ``hclk``
     - 107 to 128
     - 81 to 95
     - 65 to 77

The parent's tree balances against these. The resets have setup arcs only,
because the block bounds each to one period of its clock and checks no hold
on it.

Port timing
===========

The budgets below are the share of the port clock's period that the block
leaves to the outside, counted from the mean clock arrival at the block's
registers. The Liberty view gives the exact arcs.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - drive and load assumed
   * - ``iq_*``, ``rn_*`` (west)
     - 40% (457 ps)
     - 40% (457 ps)
     - BUFx2, 5 fF
   * - ``wb_*`` in, ``ex_*`` out (east)
     - 50% (571 ps)
     - 45% (514 ps)
     - BUFx2, 5 fF
   * - ``h*`` (south)
     - 50% of ``hclk``
     - 50% of ``hclk``
     - BUFx2, 10 fF
   * - other ports, and every port in scan shift
     - 50%
     - 50%
     - BUFx2, 5 fF

Timing model
============

The parent reads the corner's Liberty with the abstract, and times the block
with its own clocks propagated into the ``clk`` and ``hclk`` pins. Each model
was written in a session with only its corner loaded, since with several
corners loaded the fast view takes the slow clock-to-output. It was written
from the func constraints without their input drivers, because the writer
would count the clock port's driver into every arc, and the parent's own
drivers and loads count as usual.

The writer sets the block's derates aside while it builds the model. So the
parent applies its own derate (0.95 early and 1.05 late, as in the block) to
the block's instance too. With that, the model's setup at the outputs agrees
with flat timing within 3.3 ps.

The model leaves out the following:

* Scan shift and test. It is the func mode, with ``scan_en`` and
  ``test_mode`` held low, so those two pins have no arcs. Shift is timed flat
  with ``register_cache_shift.sdc``.
* The early clock-to-output. Each output has one clock-to-output, the late
  one, which then serves hold too. Hold at the parent's registers fed by the
  block's outputs must be timed flat.
* The derates inside the input checks. The setup and hold values at the
  inputs are computed without them, and they are scalars taken at an ideal
  input transition.
* The 32 AHB-Lite inputs that no register reads (``haddr[1:0]``,
  ``htrans[0]``, ``hwdata[31:10]`` and ``hwdata[8:2]``). They have no arcs.
* The supplies. ``VDD`` and ``VSS`` are plain inputs without arcs, and stay
  unconnected in the parent's timing netlist.

``make views-correlate``, which ``make views`` runs, measures the second and
third items. It times every ninth port (47 inputs, 53 outputs) flat, with the
netlist and the corner's SPEF, and through the model with the abstract. Both
sides take the written func constraints with the port delays counted from the
clock port, and the model side applies the parent's derate as above. The
table gives by how much the model's slack exceeds the flat slack, in ps,
from the smallest to the largest over the ports (run 17; run 18 gave the
same figures to the tenth of a ps, and run 7 the same picture, within 2 ps
on the inputs and 12 ps at ``hrdata[29]``):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS
     - 12.2 to 31.0
     - 11.8 to 30.7
     - 0.3 to 2.9
     - 20.8 to 366.2
   * - TT
     - 8.9 to 22.6
     - 8.7 to 22.8
     - 0.2 to 2.5
     - 13.8 to 241.2
   * - FF
     - 6.9 to 18.3
     - 6.9 to 18.7
     - 0.2 to 2.4
     - 10.1 to 179.6

The model is optimistic throughout. The largest input figures are at
``wb_data``, and the largest hold figure is at ``hrdata[29]``, whose earliest
path is far shorter than its latest. So we ask the parent to keep 31 ps of
margin at SS (23 ps at TT, 19 ps at FF) on setup and hold into the block's
inputs, or to time that boundary flat, and to judge hold from the block's
outputs only flat. Flat timing of the block takes the netlist, the corner's
SPEF and ``register_cache_func.sdc``, and needed about three minutes and
2.6 GB for each corner.

Contracts with the neighbours
=============================

The issue queue, rename and the execution side keep the contracts of
*Register cache: interface*, section Contracts. The ones that most affect
integration are the stall bound (at most 32 writebacks after ``iq_stall``
rises), the replay interval of three cycles, the wake-up rule (a writeback no
later than two cycles after a source that was issued early), and the reset
mapping of tags 0 to 63. The east edge has no back-pressure, so ``wb_valid``
and ``rn_free_valid`` must stay low while the core is in reset.

Power
=====

The supplies enter on M9. Every M9 strap of the block's grid is a pin,
1.6 um wide and running north to south from y = 2.151 um to y = 235.179 um:
16 ``VSS`` pins centred at x = 4.16 + 10.8 k um (k = 0 to 15) and 15 ``VDD``
pins at x = 7.36 + 10.8 k um (k = 0 to 14). The parent meets them from its
own straps on the Pad layer, which may cross them anywhere along the block.
This grid (commit 64a7c70) is not yet in a routed database; run 7's grid had
eight pins of each net at a pitch of 21.6 um.

Under the pins, the block's M8 straps run east to west at the same 10.8 um
pitch. The abstract marks the M8 and M9 straps as obstructions, so M8 and M9
over the block are taken by the grid and the parent routes no signal there.
Signals use M1 to M7 only.

The whole sign-off run of run 7 (flow of commit 3e50582) reads 93.3 mW at TT
in the func mode over the bench's workload run. Of that, 8.3 mW is in the
clock network and 1.37 mW is leakage. In that run the SRAM's own view gives
each bank 4.8 mW, and the drop analysis adds the 1.5 mW of the array at
875 MHz that the sign-off limits give for each SRAM. On run 7's grid the
static drop was 4.37% on VDD at bank 2, against a limit of 3%. The grid of
commit 64a7c70, rebuilt on run 7's final database, reads 1.54% on VDD and
1.57% on VSS in the sign-off ``ir`` check (specification, section Power
grid).
