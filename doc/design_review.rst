=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added six
cases, and the change to a write-back cache that followed the overflow sizing
was reviewed the same way. Each row gives the failing case, its severity, the
fix or the reason for none, and the bench case or run that covers it. Bench
cases are named by their label in the testbench.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - An insert overwrites an entry that a search has just matched: a
       source registered on the victim-choice edge matches the old tag Y and
       reads the new data X.
     - serious
     - The CAM tag is written at W+2 and the array data at W+3, so a search
       that matched Y reads Y's data.
     - bench ``victim_old_tag``; assertion that a T1 match reads the data of
       the tag it matched
   * - Bypass window too short: a consumer registered at W+1 misses the CAM
       and finds the value neither in the window nor in the array.
     - serious
     - Window stages WB1 to WB3 compared at T2 to T3, and WB1 again at T3 to
       T4; wake-up contract W <= t+2.
     - bench ``writeback_sweep`` (W from T0-4 to T0+3, every slot and bus)
   * - A fill is counted as a hit before it can be delivered, and lost after
       a hit when the fill buffer evicts it.
     - serious
     - Three fill stages per bank, no allocation; a source hits on a read
       registered at t-2, t-1 or t.
     - bench ``fill_readers``, ``miss_stream``, ``peak_reads``,
       ``conflict_replay``
   * - Write buffers overflow in normal traffic, and the stall cannot
       prevent it.
     - serious
     - Per-bus overflow queues of 12 entries shared by the banks, a stated
       stall bound of 32 writebacks, and the depth derived from it in the
       specification. A lost write is counted and flagged.
     - bench ``one_bank_burst``, ``two_per_bank``, ``beyond_contract``
   * - The dead-write filter drops almost nothing, because write-through
       with eager drain writes each value within a cycle or two.
     - serious
     - The cache is write-back: a dirty value is written only when evicted,
       so a free while cached drops the write.
     - bench ``free_while_cached``; the workload's dead-write count against
       the model
   * - A free meets its own writeback in flight, and the CAM then holds one
       tag twice.
     - serious
     - Frees cancel writebacks in WB1 through FR1 and FR2; every insert
       invalidates any entry holding its tag.
     - bench ``free_vs_writeback``; assertion that no tag is held twice
   * - A core reset alone leaves the ports open: a counter read never
       completes and sources get no answer.
     - serious
     - Synchronized core-in-reset flag in the fabric domain; counter reads
       complete with zero; ``iq_stall`` high in reset; each side abandons its
       transfer on the other's reset.
     - bench ``resets`` run
   * - Clock gates block the synchronous reset, leaving stale ready bits and
       a stuck ``ex_opnd_valid``.
     - serious
     - The synchronized reset is ORed into every gate enable; the minimum
       reset length counts the gate's latch.
     - bench ``reset_gates_closed``; four-state simulation after reset
   * - The SRAM rows do not fit the zone given for them.
     - serious
     - Rows start near x = 35 um and run east; scoreboard in the north-west.
     - floorplan check of macro positions and channels; global route
   * - Cells under-counted: 32 entries land near 55,000 to 60,000 instances.
     - serious
     - ``CACHE_ENTRIES`` is set from the placed count.
     - first synthesis and placement, recorded in runs/
   * - The T0 to T1 loop reached the east strip through the window and fill
       tags.
     - minor
     - The ready bit stands for the window, and the issued-read tags sit
       beside the CAM.
     - placed timing of the T0 to T1 paths

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Bank-interleaved allocation does not bound writes to one bank: 16
       dependents of one slow load, all with bank-0 destinations, need 12 free
       slots in four cycles.
     - serious
     - The overflow queues above; the allocation-based bound is dropped.
     - bench ``slow_load_dependents``
   * - A free does not cancel queued or issued reads of its tag, so a new
       consumer of the reallocated tag takes the old fill.
     - serious
     - A free removes the miss-queue entry and invalidates every issued read
       and fill of its tag; writeback and cache values take priority over
       fills.
     - bench ``wrong_path_miss``
   * - An instruction with two missed sources can replay for ever when the
       whole instruction is replayed.
     - serious
     - Only missed sources are replayed, and the execution side keeps a
       delivered operand (interface contract).
     - bench ``two_source_replay``
   * - The stall can start below the drain watermark and never end.
     - serious
     - No longer possible: write-buffer slots never wait for the cache, and
       a full pair always drains. The watermark was removed.
     - bench ``mode_change_stall``
   * - A register mapped at reset but never written is reported hit and gets
       no operand.
     - serious
     - Ready is set at reset for tags 0 to 63, so such a read misses and
       returns the bank's value.
     - bench ``unwritten_reset_tag``
   * - The first AHB transfer after ``hresetn`` rises is lost.
     - serious
     - The address phase is captured in flops that the synchronized reset
       does not clear, and the data phase waits until that reset ends.
     - bench ``ahb_after_reset``; unit test of ``ahb_regs``

Write-back change
=================

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Holding writes in two-slot bus pairs while the value is cached fills
       the pairs in sustained traffic. With a cached lifetime of about eight
       cycles each pair holds one write on average, and a third write to a
       full pair raises the stall in several percent of cycles.
     - serious
     - Write-back cache: the cache itself holds the value, the slots drain
       at once, and evictions feed the buffers through per-bus eviction
       registers.
     - bench workload (no stall at four writebacks per cycle)
   * - A mode change from write-back to write-through would leave dirty
       entries that are never written.
     - serious
     - Each entry has a dirty bit; a bus whose victim is dirty evicts it and
       keeps its own value dirty.
     - bench ``mode_change_stall``

Protocol models
===============

The Murphi models of the write, free, miss and replay ordering (model/) were
run against the specification and the interface; their findings were handled
the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A replay due while ``iq_stall`` is high cannot keep its three-edge
       schedule, and a replay that waits can be starved by a stall that is
       high on every third edge.
     - serious
     - ``iq_stall`` holds new sources only; replays keep their schedule
       (interface contract). The block already answers them.
     - message model; bench ``replay_during_stall`` (the bench's issue-queue
       model sends due replays while ``iq_stall`` is high)
   * - The interface said a writeback one cycle before the free of its tag is
       not live, while the pipeline inserts it and drops it at the free.
     - minor
     - The interface now follows the pipeline.
     - pipeline model; bench ``free_vs_writeback``
   * - A write-through insert over a dirty victim stays dirty while the
       specification cleared its cached bit, so its free was not counted as
       a dead write.
     - minor
     - The cached bit follows the new entry's dirty bit (``insert_dirty``),
       as the RTL and the reference model already did.
     - pipeline model; bench ``mode_change_stall``
   * - With new misses appended in fixed slot order, lower slots that keep
       missing in one bank can refuse a higher slot's replay for ever.
     - serious
     - The append order starts from a pointer that moves on by one slot
       every three edges, so a crowded-out replay comes first within six
       replays.
     - message model; bench ``miss_queue_starvation``

Spare overflow slot
===================

Each overflow ring has a 13th slot, which adds no capacity (the queue still
holds at most 12 writes), so that the slot at the tail is always free. It
takes every valid eviction, and the clock-gate enable of each slot is the
AND of its tail bit and the eviction register's valid bit. Before, the
enable was the push decision, about 925 ps of logic from the FR1 tag flops,
into a gate that the tree clocks about 210 ps ahead of its launching flop.
In run 11 (flow of commit 23152c6) these enables were 25 of the 40 setup
misses at SS after global routing (-79.8 to -23.2 ps), where the setup
repair stopped. *Register cache and bypass scoreboard: specification* shows
why the tail slot is never valid (Backing writes) and gives the cost of the
slot (Sizes and margins, Stall contract and overflow depth).

This change has not been reviewed yet. The rows below give the cases that a
spare slot could break and the tests that have been run on them, and the
severity and fix cells are left for the review. On commit 013c7f3 the
sign-off command's bench, coverage and mutants checks pass with the figures
of the frozen RTL (100% of 677 lines and 174 branches, 28 of 30 mutants, the
same two survivors). The change has not been through the flow, so its timing
after the tree is not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A full queue that pops and pushes on one edge puts the new write over
       a queued one, or loses it.
     - not reviewed
     - not reviewed
     - unit test of ``write_overflow``: full queues on all four buses that
       pop and push on 26 edges in a row, twice round the ring, and the
       random phases to full
   * - A hole next to the tail is overwritten or marked valid by the spare
       capture.
     - not reviewed
     - not reviewed
     - unit test of ``write_overflow``: a free of the newest queued write at
       every level from 12 down to 1, on a full swap and beside a blocked
       push
   * - A spare capture that does not join the queue (the write is fed
       directly, freed or lost) changes a queued write or shows at the
       ports.
     - not reviewed
     - not reviewed
     - unit test of ``write_overflow``: every slot's valid bit, tag and data
       compared with the reference queue after each edge, and the tail slot
       checked never valid (it fails on copies with 12 slots, with 13 writes
       allowed, and with the capture marking the slot valid); the bench runs
       of the sign-off command
   * - A reset with full queues leaves a valid slot or a tail off the head.
     - not reviewed
     - not reviewed
     - unit test of ``write_overflow``: a reset with every queue full, then
       random traffic
   * - The 13th slot slows the logic that grows with the ring: the head
       select, the blocked-bank search, the drop lanes and the free compares
       on the FR1 tags. In run 11 the drop lanes lead into the dead-write
       increment (-54.0 ps at SS after global routing), and the push
       decision, which still ends at the valid bits, tail and count, missed
       ``entry_valid`` by 0.96 ps after placement.
     - not reviewed
     - not reviewed
     - not measured in the flow. An estimate of ``write_overflow`` alone
       before and after the change (Yosys mapping to the RVT cells at SS,
       OpenSTA with ideal clocks and no wires, neither placed nor repaired)
       loses 10 to 70 ps of slack on these paths, and the gate enables gain
       about 700 ps.
