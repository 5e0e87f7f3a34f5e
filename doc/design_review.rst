=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added six
cases, and the change to a write-back cache that followed the overflow sizing
was reviewed the same way, as were the spare overflow slot and the
dead-write count stage that were added after the RTL freeze. Each row gives the failing case, its severity, the fix
or the reason for none, and the bench case or run that covers it. Bench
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
misses at SS after global routing (-79.8 to -13.4 ps), where the setup
repair stopped. *Register cache and bypass scoreboard: specification* shows
why the tail slot is never valid (Backing writes) and gives the cost of the
slot (Sizes and margins, Stall contract and overflow depth).

The change of commit 013c7f3 was reviewed against the specification and the
interface by working the cases below through the RTL edge by edge. In every
case the ports see what they saw with the ring of 12 slots: the same feeds
in the same cycles, and the same blocked banks, stall, drop counts and lost
writes, so the latencies and the throughput are unchanged. The reason is
that a push needs a valid eviction register, so a slot only becomes valid on
an edge at which it also takes its write, and nothing reads a slot except
through its valid bit, apart from the head select, which is used only while
the queue is not empty and the head is a counted slot.

For example, take a full queue with its head at slot 3 and its tail at slot
2, and a valid write in the eviction register whose pair is full. The head
cannot feed, so nothing pops, the push is refused and the write is lost.
Slot 2 takes the write but stays invalid, the tail stays at slot 2, and the
loss is registered on that edge and shows in ``overflow_increment`` one cycle
later, as before. If the head then feeds while a new write arrives, the
write goes into slot 2 over the lost copy and becomes valid on the same
edge, the head moves to slot 4 and the tail to slot 3, which the head has
just left. The ring of 12 slots put that write into slot 3 itself, on the
edge that popped it.

On commit 2f9fb6a the unit test of ``write_overflow`` passes (14,553 writes,
of which 8,098 fed, 1,405 dropped and 4,998 lost, with 2,515 full swaps, 186
tail-side holes and 8,285 spare captures), the four-state reset check of the
RTL passes (``make xcheck`` without a netlist), and the sign-off command's
bench passes 16 of 16 runs with the figures of the frozen RTL (2,635 cycles,
4,203 dead writes). Beyond the cases, the module of that commit and the
frozen module were simulated side by side on the same random inputs
(Verilator), with bursts to one bank, frees drawn from the recent writes and
the eviction registers, random resets and stretches with ``scan_en`` high,
and every output was compared before each edge. Six seeds of 10 million
cycles each showed no difference, while copies whose capture marks the slot
valid, or with 12 slots, differed at the ports within the first 250 cycles
on every seed tried. That comparison is not kept in the repository. On
commit 013c7f3 the sign-off command's coverage and mutants checks pass with
the figures of the frozen RTL (100% of 677 lines and 174 branches, 28 of 30
mutants, the same two survivors). The change has not been through the flow,
so its timing after the tree, its scan chains and its power are not yet
measured.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A reset leaves a valid slot or a tail off the head, or the first
       writes after it on the four buses go astray.
     - none
     - None needed. Reset puts head and tail on slot 0 with a count of 0 and
       clears every valid bit. After the first reset edge the eviction
       register is invalid, so no slot is clocked during the rest of the
       reset. A first write is fed from the eviction register in the cycle
       in which the register holds it, as before. Slot 0 takes it and
       becomes valid only if the pair is full. Each bus has its own ring, so
       writes on all four buses in one cycle each go into their own slot 0.
     - unit test of ``write_overflow``: a reset with every queue full, then
       random traffic; ``make xcheck``; bench ``resets``; the side-by-side
       simulation (about 9,000 reset cycles with a full queue per 10
       million cycles)
   * - A full queue that pops and pushes on one edge puts the new write over
       a queued one, or loses it.
     - none
     - None needed. The write goes into the tail slot, which is the slot
       before the head, and the tail moves to the slot that the head leaves,
       so the count stays at 12 and no queued write is touched.
     - unit test of ``write_overflow``: full queues on all four buses that
       pop and push on 26 edges in a row, twice round the ring, and the
       random phases to full; the side-by-side simulation (about 4.8 million
       full swaps per 10 million cycles, over the four buses)
   * - A full queue that does not pop loses the write into a queued slot, or
       counts the loss wrongly.
     - none
     - None needed. The refused push leaves the valid bits, tail and count
       as they are, and the tail slot takes the lost write without becoming
       valid. The loss reaches ``overflow_increment`` one edge later. A full
       queue whose head is a hole still pops and takes the write.
     - unit test of ``write_overflow`` (lost writes and the increment
       compared in every cycle); bench ``beyond_contract``; the side-by-side
       simulation (about 18 million lost writes per 10 million cycles)
   * - A hole next to the tail is overwritten or marked valid by the spare
       capture.
     - none
     - None needed. A free clears a valid bit and never moves the tail, and
       the capture loads only the tail slot, which lies after the newest
       counted slot, so the hole keeps its place and its count.
     - unit test of ``write_overflow``: a free of the newest queued write at
       every level from 12 down to 1, on a full swap and beside a blocked
       push
   * - A hole near the head, or a head freed in its own feed cycle, is fed
       or skipped wrongly.
     - none
     - None needed. A free of the write after the head counts a drop in its
       cycle, and the slot becomes a hole on the next edge, still counted for
       the stall and for full. It pops without a feed when it reaches the
       head. A head that matches FR1 in its feed cycle is not fed, is dropped
       and pops, and a full queue takes a write on that edge. None of this
       involves the tail slot.
     - unit test of ``write_overflow`` (random frees of queued writes);
       bench ``free_while_cached``; the side-by-side simulation (about
       320,000 heads freed in their feed cycle per 10 million cycles)
   * - A free of the eviction register's own tag in the cycle in which the
       write would join the tail (``eviction_valid`` high,
       ``eviction_live`` low) leaves a valid copy.
     - none
     - None needed. The tail slot takes the dead write, but the push is low,
       so the slot stays invalid and the tail stays. The drop is counted from
       the eviction register, as before. The copy cannot match a later free,
       block its bank or be fed, since all three go through the valid bit,
       and the next write overwrites it.
     - unit test of ``write_overflow``: a free of the write in each bus's
       eviction register while the queue holds writes, at every level from
       12 down to 1; the side-by-side simulation (about 2.5 million such
       frees per 10 million cycles)
   * - A spare capture that does not join the queue (the write is fed
       directly, freed or lost) changes a queued write or shows at the
       ports.
     - none
     - None needed. The capture loads only the tail slot, which is never
       valid, and every output reads a slot through its valid bit, except
       the head select, which is used only while the queue is not empty.
     - unit test of ``write_overflow``: every slot's valid bit, tag and data
       compared with the reference queue after each edge, and the tail slot
       checked never valid (it fails on copies with 12 slots, with 13 writes
       allowed, and with the capture marking the slot valid); the bench runs
       of the sign-off command; the side-by-side simulation (about 21
       million captures that joined no queue per 10 million cycles)
   * - Head and tail wrap wrongly over 13 slots, or a queue that fills,
       drains and fills again finds a stale valid slot.
     - none
     - None needed. Head and tail rotate one-hot from slot 12 to slot 0, and
       the tail is the head plus the count, modulo 13, after every edge. A
       queue filled from reset holds slots 0 to 11 and drains with its head
       at slot 12, and the next fill goes into slots 12 and 0 to 10, so
       every slot takes its turn as the tail.
     - unit test of ``write_overflow`` (one-hot pointers and the tail
       position checked after each edge); the side-by-side simulation (about
       820,000 tail wraps and 45,000 fills after a drain per 10 million
       cycles)
   * - The 13th slot adds a term to the blocked-bank search, the drop-lane
       OR or the stall level.
     - none
     - None needed. The blocked banks and the drop lanes take a slot only
       through its valid bit, and the tail slot is never valid, so the
       extra term is always zero at the ports. The stall compares the count,
       which still counts writes and holes up to 12.
     - unit test of ``write_overflow`` (``bank_blocked``, ``drop_count``
       and ``stall_request`` compared in every cycle); bench
       ``one_bank_burst``, ``two_per_bank``
   * - Scan mode behaves differently with the spare slot.
     - none
     - None needed. With ``scan_en`` high every gate opens and every slot,
       valid or not, takes the eviction register on each edge, as the 12
       slots did. In a capture cycle the enable now comes from two scan
       flops. The chains gain 76 flops per bus, which the flow stitches.
     - the side-by-side simulation (about 330,000 cycles with ``scan_en``
       high per 10 million); the scan shift check on a placed database is
       not run, since the change has not been placed
   * - The 13th slot slows the logic that grows with the ring: the head
       select, the blocked-bank search, the drop lanes and the free compares
       on the FR1 tags. In run 11 the drop lanes lead into the dead-write
       increment (-54.0 ps at SS after global routing), and the push
       decision, which still ends at the valid bits, tail and count, missed
       ``entry_valid`` by 0.96 ps after placement.
     - minor
     - None in the RTL yet. Each FR1 tag bit now drives 56 tag compares in
       ``write_overflow`` instead of 52, and each OR over the slots gains
       one input. In the estimate of the last column ``drop_count`` loses
       34 ps, ``bank_blocked`` 72 ps, ``head`` 37 ps, ``tail`` 21 ps,
       ``feed_valid`` 18 ps and ``entry_valid`` 11 ps, while ``count``
       gains 6 ps and the gate enables 704 ps. The dead-write increment and
       ``entry_valid`` are the paths to measure after the tree and global
       routing before the change is taken.
     - not measured in the flow. An estimate of ``write_overflow`` alone
       before and after the change (Yosys mapping to the RVT cells at SS,
       OpenSTA with ideal clocks and no wires, neither placed nor repaired)
       loses 10 to 70 ps of slack on these paths, and the gate enables gain
       about 700 ps; the timing run was repeated on the same netlists with
       the same figures
   * - The tail slot is clocked for every valid eviction, including one that
       is fed at once. In write-through at four writebacks per cycle each bus
       clocks a slot of 73 flops in every cycle, where the ring of 12 slots
       clocked one only for a write that joined the queue.
     - minor
     - None in the RTL. The specification now gives this clock power as a
       cost of the slot (Sizes and margins, Stall contract and overflow
       depth). The eviction register's valid bit in the enable only saves
       power: a copy that captures on every edge passes the unit test.
     - not measured; the sign-off command's power check has not been run on
       the change
   * - The specification put all 25 gate-enable misses of run 11 on buses 1
       and 2, between -79.8 and -23.2 ps. The report after global routing
       has twelve on bus 1, twelve on bus 2 and one on bus 0 at -13.4 ps.
     - minor
     - The figures are corrected in the specification and above.
     - run 11, setup endpoints at SS after global routing
   * - The specification said that the synchronized reset is ORed into
       every clock-gate enable. The overflow slot gates have no reset term,
       before the change and after it, like every gate over data flops
       without a reset value.
     - minor
     - The Resets section now says that the reset is ORed into the gates
       over flops with a reset value, and that the reset clears the valid
       bits or handshakes that guard the data behind the other gates.
     - ``make xcheck`` (the RTL)
   * - The specification said that a slot dropped by a free becomes free on
       the next edge, while it stays counted as a hole until it reaches the
       head. With the spare slot, a free slot means one outside the count.
     - minor
     - The text now says that the slot becomes a hole on the next edge.
     - unit test of ``write_overflow`` (holes compared slot by slot)

Dead-write count stage
======================

The dead-write filter registers its inputs once and sums the registered
values, so the adder tree and the saturation at 7 get a cycle of their own.
Before, one cycle ran from the FR1 tag flops (``u_source_stage.fr1_tag``)
through the free compares of every bank's slots and every overflow slot, back
to the filter as ``bank_drop_count`` (24 bits) and ``overflow_drop_count`` (3
bits), and through the tree into the three flops of
``u_dead_write_filter.dead_write_increment``. In run 12 (flow of commit
a2b76a3 on the RTL of commit cae3e57) the extracted report at SS after
detailed routing had these flops down to -125.5 ps (arrival 1,590.1 ps,
required 1,464.6 ps, period 1,142.9 ps), and after global routing they
missed by 54.0 ps. The count feeds only DEAD_WRITE_COUNT, so one more edge
of latency costs nothing else.

The stage holds the cached-free count (3 bits, from ``fr1_valid &
free_cached``), ``bank_drop_count`` and ``overflow_drop_count``, 30 flops
with a synchronous reset to zero like the output register. The port list
and the output register are unchanged. For a free on the bus in cycle c,
the counts of cycle c+1 are staged at c+2, ``dead_write_increment`` takes
their saturated sum at c+3, ``event_counters`` registers it at c+4 and
DEAD_WRITE_COUNT adds it at c+5. Before the change the counter added it at
c+4, one edge later than the specification and the register description
said, and the reference model added it at c+3. The bench accepted that lag
for every counter but HIT and MISS. The model now has both registers of the
filter, so it adds the dead write at c+5 like the RTL, and the mid-traffic
snapshot case of the bench requires DEAD_WRITE to match on the edge.

The cases below were worked through the RTL (commit ff12f69) and the model
(commit 0bb4135) edge by edge. In every case the count is the same as before
and arrives one edge later, and throughput is unchanged, since the stage
has no enable and takes new counts on every edge.

For example, take a COUNT_ENABLE write that the core loads on edge m, with a
free on the bus in cycle m-4. Its counts are staged at m-2, the increment is
registered at m-1 and ``event_counters`` holds it in cycle m. The counter
adds it at m+1 under the new COUNT_ENABLE, so with counting switched off the
dead write is not counted. The model applies the mode bits on edge m too and
adds at m+1, so it agrees.

On commit 0bb4135 the sign-off command's bench passes 12 of 12 runs with
the figures of the frozen RTL (2,635 cycles, 4,203 dead writes, hit/miss
latency 1, hit operand latency 4, miss latency 7, 6 hit operands, 4
writebacks and 8 peak backing reads per cycle). Its coverage check reaches
100% of 686 lines and 176 branches, where the spare-slot RTL had 677 and
174. The nine lines and two branches more are those of the new stage, and
the saturation branch stays excluded. Its mutants check catches 28 of 30 and 20
of 20, with the same two survivors (``ahb_regs`` line 268 and
``replacement`` line 185). On commit cdaa668 the unit tests and the model
self-test pass (``make unit``), and so does the four-state reset check of
the RTL (``make xcheck``, with no netlist). A simulation of the top level
(Icarus, not kept in the repository) counted a free of a cached tag on the
bus in cycle c at edge c+4 on commit 482a720 and at c+5 on commit ff12f69.
The stricter DEAD_WRITE compare of ``counter_snapshot`` was seen to fail on
two faulty copies of the model, built with the bench of commit 0bb4135 under
Verilator and run as ``+test=ahb +seed=4``: a model that adds the dead write
one edge early failed four of the reads, and the model of commit 482a720,
two edges early, failed five. The same build with the model of commit
0bb4135 passed.
The change has not been synthesized or taken through the flow, so its
timing, its size, its scan chains and its power are not yet measured.

An independent review worked these cases, and the reset, scan, snapshot and
clear cases of the rows after them, through the RTL of commit ff12f69
(merged as f29879e) and found the RTL, the model and the bench in agreement
with the specification, the interface and the register description. Its one
fault is minor and lies in the documents, which no longer said when
CONFLICT_COUNT, LATE_COUNT and the late sticky bit show an event. The
latency table of the register description now states it (last row).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A core reset in the middle of traffic leaves a staged count that
       reaches the counter after the reset, or clears a dead write of the
       first cycles after it.
     - none
     - None needed. The stage and the output register clear on every reset
       edge, and the counters clear on every reset edge too, so with the
       minimum reset of 16 ``clk`` cycles nothing from before the reset is
       counted (the register in ``event_counters`` has no reset, but it
       holds zero from the second reset edge on). On the first edge after
       the reset the stage takes the counts of the last reset cycle, which
       are zero because FR1, the slots and the overflow queues are clear.
       The first free after the reset is counted on c+5. The model clears
       both of its filter registers with the core reset and agrees.
     - unit test of ``dead_write_filter`` (reset with every input at its
       maximum, and single reset edges in random traffic, 111 of them with a
       count in the stage); bench ``resets`` and the random runs;
       ``make xcheck``
   * - More than seven dead writes meet in one cycle and the increment
       wraps.
     - none
     - None needed. The sum of the staged values is the sum of the inputs
       one cycle later, and it saturates at 7 as before. In legal traffic
       the sum is at most 4, one for each free lane, which is why the
       sign-off configuration leaves the saturation branch out of coverage.
     - unit test of ``dead_write_filter`` (1,277 saturated cycles, and every
       total from 0 to 20 on back-to-back edges)
   * - Dead writes on back-to-back cycles are merged, lost or counted twice.
     - none
     - None needed. Each edge replaces the stage, so the counts of cycle n
       reach the increment at n+2 and no other, and one count per cycle
       leaves the filter as before.
     - unit test of ``dead_write_filter`` (new counts on every edge for
       5,000 cycles); bench ``workload`` (4,203 dead writes, the same as
       before); model self-test (four dead writes absent on the fourth edge
       after the free and present on the fifth)
   * - A free on the last cycle before a counter snapshot is lost, or is
       in one read and again in the next.
     - none
     - None needed. The snapshot copies the counter as it stands before its
       edge s, so a dead write is in the word if its free was on the bus in
       cycle s-6 or earlier (s-5 before the change). A later one is still in
       the stage, the increment or the register of ``event_counters``, and
       shows in the next read. Each dead write is added to the counter once.
     - bench ``counter_snapshot`` (40 reads in mid-traffic against the
       model's counter before the load edge, DEAD_WRITE exact on the edge)
   * - The extra edge changes the AHB timing of a counter read.
     - none
     - None needed. The snapshot handshake is not touched. A read still
       waits 4 to 6 states and the core still copies the word on the third
       ``clk`` edge after the request toggle. Only the set of dead writes
       in the word moves by one edge, and a read at a quiet point sees the
       same value.
     - bench ``counter_snapshot``, ``ahb`` run and the counter checks after
       every round of the random runs
   * - COUNT_ENABLE or another mode bit changes on the edge between the
       stage and the output register, and the counter or the model counts
       the dead write by the old bit.
     - none
     - None needed. The filter reads no mode bit. Whether a dead write is
       counted depends only on the core's copy of COUNT_ENABLE in the cycle
       before c+5, as in the example above. HOLD_ENABLE only decides whether
       later inserts are dirty, and a staged count is not changed by it.
       STALL_LEVEL does not reach the count. A clear on edge c+5 loses the
       dead write, like any event of that edge. The model applies the mode
       bits and the clear on the same edges and adds at c+5, so it agrees.
     - model self-test (COUNT_ENABLE loaded low on the counting edge of a
       dead write, and on the edge before it); unit tests of
       ``dead_write_filter`` (no mode input) and ``event_counters`` (the
       counters against a model of their own on every edge). No bench case
       switches COUNT_ENABLE while dead writes are in flight.
   * - Independent review of the change against the specification, the
       interface and the register description.
     - minor
     - None needed in the RTL. The six cases above were worked edge by edge
       through ``dead_write_filter``, ``event_counters``, ``register_cache``
       and the units that drive the filter's inputs (``source_stage``,
       ``scoreboard``, ``backing_bank``, ``write_overflow``), and each holds
       as stated, in the RTL, the model and the bench. At the top level,
       cached frees in two consecutive cycles were counted on c+5 and c+6,
       and with COUNT_ENABLE loaded low on edge m, from c+2 to c+9, a free
       in cycle c was counted exactly when m was c+5 or later. The
       interface gives no counter timing and is not affected. The review
       added the six rows below, and the last of them is a fault in the
       documents.
     - ``make unit`` on commit f29879e (every unit test and both model
       self-tests pass, ``dead_write_filter_test`` with 1,277 saturated
       cycles and 111 resets with a staged count); ``make xcheck
       XCHECK_NETLIST=`` on the same commit (RTL, no unknown control output
       in 78 ``clk`` and 21 ``hclk`` cycles, netlist not run); simulation
       of the top level (Icarus, not kept in the repository), 16
       COUNT_ENABLE writes around a free
   * - A core reset alone lands while a dead write is in the stage, the
       increment or the register of ``event_counters``, and the count shows
       after the reset, or the first free after the release is counted on
       another edge.
     - none
     - None needed. With four cached frees in cycle c and the first reset
       edge at each of c+1 to c+7, the counter is zero after the reset. The
       register of ``event_counters`` still held the four on the first
       reset edge at c+4, and the counter cleared again on the next edge.
       After the release, four cached frees in cycle c were counted on c+5
       and on no other edge. The model and the register description (core
       reset row) agree.
     - simulation of the top level (Icarus, not kept in the repository),
       seven resets of 16 cycles with ``hresetn`` high
   * - More than seven dead writes meet in one cycle, in two consecutive
       cycles, or in a sum too large for the 6-bit total.
     - none
     - None needed. Each cycle saturates on its own, so 12 dead writes in
       each of two consecutive cycles give 7 and 7 and nothing is carried.
       The total wraps at 64 (a sum of 64 gives 0, one of 67 gives 3), as it
       did before the change, but the top never presents such a sum. Each
       FR1 lane is decoded to one bank, so the eight banks drop at most 4 in
       all, and with at most 4 cached frees and 4 overflow drops the sum is
       at most 12. The model saturates before its stage and the RTL after
       it, which gives the same value.
     - unit test of ``dead_write_filter`` (totals 8 to 20 on back-to-back
       edges); a probe of the unit (Icarus, not kept) with 12 on two
       consecutive edges and sums of 63, 64 and 67
   * - The 30 new flops behave differently from the others in scan shift,
       in capture or with ``test_mode`` set.
     - none
     - None needed. The filter has no ``scan_en``, ``test_mode`` or clock
       gate, and the stage runs on the ungated ``clk`` like the output
       register. Its synchronous reset is logic ahead of the flop, so the
       scan flop shifts like any other and captures the functional next
       state. ``test_mode`` only takes the reset straight from ``rst_n``,
       which clears the stage on the same edge as every other flop. With
       ``test_mode`` set the top level gave the same edges (staged at c+2,
       increment at c+3, counted at c+5) and the same reset and snapshot
       results. The chain checks count the scan flops in the database, so
       the 30 flops need no setting of their own.
     - simulation of the top level with ``test_mode`` set (not kept); the
       scan shift check has not been run, since the change has no netlist
   * - The extra edge moves a counter read or a COMMAND clear against the
       dead writes around it in a way that the register description does
       not give.
     - none
     - None needed. The snapshot on edge s holds a dead write freed in
       cycle c when s is c+6 or later. A clear on edge k loses the dead
       write of a free in cycle k-5, as an event of its edge, leaves those
       freed in k-4 or later in the counter and clears the earlier ones.
       Each boundary is one cycle earlier than before the change, and both
       follow from the counting edge c+5 of the register description. The
       handshakes are not touched.
     - simulation of the top level (not kept), 24 counter reads with s
       from c-15 to c+9 (in the word from c+6 on) and 16 clears with k from
       c+2 to c+10 (counted after the clear up to c+4); bench
       ``counter_snapshot``
   * - Another unit, a port or a constraint reads ``dead_write_increment``
       or the filter's inputs and relies on their old timing.
     - none
     - None needed. ``dead_write_increment`` goes only to
       ``event_counters``, and ``bank_drop_count``, ``overflow_drop_count``
       and ``free_cached`` go only to the filter. The free decode
       (``free_valid``, ``free_row``) stays combinational, and the other
       readers of FR1 are not changed. No constraint names the filter. The
       model and the bench are the only other places that hold the count's
       timing, and both have it at c+5.
     - reading of the RTL and the constraints on commit f29879e
   * - The register description (Core side) and the specification's text
       after the ``dead_write_filter`` port table no longer say when
       CONFLICT_COUNT, LATE_COUNT and the late sticky bit show an event.
       Before the change both gave two edges for every event but a lost
       write, which was one edge early for these two, since
       ``miss_replay`` and ``bypass_network`` register their increments
       once before ``event_counters``.
     - minor
     - Made with the merge of the counter-latency fixes. The register
       description (Core side) now has one latency table for every counter
       and sticky bit, which gives n+3 for a bank conflict and t+6 (T3 + 3)
       for a late operand and its sticky bit, and the specification refers
       to it. The reference model counts both on that edge, so the bench no
       longer accepts a lag for any counter.
     - bench ``counter_snapshot`` (every counter and STATUS exact on the
       edge); model self-test (each of the dead-write, conflict and late
       counts absent on the edge before its counting edge and present on
       it). On commit 8e053f3 ``make unit`` passes, and the sign-off
       command's bench passes 16 of 16 items with the figures above (2,635
       cycles, 4,203 dead writes), coverage reaches 100% of 686 lines and
       176 branches, and mutants 28 of 30 and 20 of 20 with the same two
       survivors. ``make xcheck XCHECK_NETLIST=`` passes on the RTL (78
       ``clk`` and 21 ``hclk`` cycles, netlist not run). A probe of the top level (Verilator, not kept in the
       repository), run beside the workload, directed, overflow, ahb and
       one random run of the bench, matched each counter's change on every
       edge on which it counts to its events of exactly one earlier cycle:
       two edges after T1 for HIT and MISS, four after FR1 for DEAD_WRITE,
       and three for CONFLICT, OVERFLOW and LATE and for both sticky bits.
       In the workload and ahb runs FR1 held the frees of the bus cycle
       before in every cycle. In the resets run the only unmatched edge of
       HIT, MISS, DEAD_WRITE and CONFLICT was the one on which a core
       reset, asserted after the probe's mid-cycle sample, cleared the
       counters, and FR1 differed from the bus only at reset. A copy of
       the model that counts the dead write at c+4 failed four DEAD_WRITE
       reads of ``counter_snapshot`` in ``+test=ahb +seed=4``.

Control handshake across resets
===============================

A fabric reset no longer touches the control handshake. ``ahb_regs`` sends
nothing while its synchronized reset is high, and the control request toggle
is held low instead while the fabric sees the core in reset
(``core_reset_seen``). The edge that clears the toggle (``control_clear``)
also loads the crossing copy ``control_mode`` with the value that CONTROL
takes on that edge, which is the reset value while the fabric is in reset,
and ``control_command`` clears on the same condition. Before, the toggle and
the COMMAND bits cleared in the second cycle of the fabric's synchronized
reset, and ``control_mode``, which has no reset, kept whatever it held. The
snapshot handshake and the core reset flag are unchanged. The change is in
commit 316d412, and *Register cache and bypass scoreboard: specification*
(Resets) derives the minimum reset lengths and the power-up rule that the
two clocks start within 8 ns of each other.

The cases below were worked through the RTL of commit 316d412 edge by edge,
counting each clock's edges from the first that samples its reset pin low.
The core applies its reset on ``clk`` edges 3 to 18 and the fabric on
``hclk`` edges 3 to 6 at the minimum lengths. For example, take ``clk``
rising first at 0.57 ns, ``hclk`` rising first at 6 ns, both pins released
at 18.5 ns, the control toggles idle at 1 and ``control_mode`` at 0000. Before
the change the fabric cleared the toggle on ``hclk`` edge 4 (18 ns), the
core's synchronizer took it on ``clk`` edges 17 and 18, its reset ended on
edge 18 (20.0 ns), and edge 19 loaded 0000 into the core's copy. After the
change the core sets its reset flag on ``clk`` edge 3 (2.9 ns), and the
fabric sees it after ``hclk`` edge 2 (10 ns), or edge 3 if its first stage
resolves late. It clears the toggle on the next edge (14 or 18 ns), which is
inside its own reset, so ``control_mode`` takes the reset value of CONTROL
on that edge. The core takes the change on ``clk`` edge 15 or 16 in the
first case, in its reset, and on edge 19 or 20 in the second, where it loads
the reset value that its copy already holds. The fabric sends CONTROL again
once it sees the core reset end, and the copy never holds anything else. If
the fabric's view of the core reset is already set at power-up, the clearing
comes on ``hclk`` edge 1 or 2 with an unknown word, which the next paragraph
covers.

Each flop may hold anything up to the second edge of its own clock, so a
change of a request toggle on ``hclk`` edge 1 or 2 can carry an unknown
word. It must reach the core inside the core's reset, which is what the
power-up rule gives. If ``hclk`` rises first 8 ns after ``clk``, its second
edge comes at 12 ns and the core takes the change by ``clk`` edge 15, even
when its first synchronizer stage resolves late. In the other order,
``clk`` edge 3 comes before ``hclk`` edge 4, so the fabric sees the core
reset flag and settled acknowledge toggles by its edge 6.

The unit bench ``ahb_regs_power_up_tb`` starts every flop of ``ahb_regs``,
``event_counters``, both toggle pairs and both reset synchronizers from a
random value, starts the clocks up to 8 ns apart in either order, releases
both resets after their minimum counts (a quarter of the trials hold
``hresetn`` longer), writes CONTROL in half the trials, reads a counter or
STATUS, and ends with a core reset alone. A first synchronizer stage whose
input changed in the last quarter period before an edge keeps its old value
in half the cases. Its fixed first case is the power-up above, with the
fabric's view of the core reset set from the start. On commit 18f7f7a its
3000 trials and that first case pass, and ``tests/unit/run.sh`` passes all eight unit benches. The same
bench failed that first case and 81 of the 3000 trials on the RTL before
the change, every failure with ``hclk`` starting 4.9 ns or more after
``clk``. ``make xcheck XCHECK_NETLIST=`` passes on the RTL (78 ``clk`` and 21
``hclk`` cycles, netlist not run), and the sign-off command's bench passes 16
of 16 items with the figures of the frozen RTL (2,635 cycles, 4,203 dead
writes). Merged with the write-path change below (commit 981d942), the
top-level bench's two ``power_up`` runs pass, and the change was synthesized
and placed in run 20. The crossing check on a netlist and the timing after
routing are not yet measured.

An independent review worked the cases of this section through the RTL,
with either clock first, either reset released first, a write in flight
across each reset and a core reset and a fabric reset alone, and found the
RTL in agreement with the specification and the register description. Its
one fault lies in the integration notes, which let ``hclk`` stop as soon
as ``rst_n`` rises. In an Icarus bench of ``ahb_regs``, ``event_counters``
and ``reset_sync`` that stops ``hclk`` as the core leaves its reset, the
fabric keeps seeing the core in reset, the core works with the reset value
of CONTROL while CONTROL reads the written value, and the first counter
read after ``hclk`` restarts completes with zero. The integration notes now
ask for 8 ``hclk`` cycles after ``rst_n`` rises (row below). The review
also found that an ``hclk`` slower than 250 MHz narrows the margins: below
about 165 MHz a send made just before the fabric sees a core reset lands
after that reset (still with a value of CONTROL), the power-up rule holds
only while the ``hclk`` period is about 8 ns or less, and below about
60 MHz the fabric can miss a core reset of the minimum length. The
interface gives 250 MHz, so these are outside it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Power-up at the minimum lengths with ``hclk`` starting a few ns after
       ``clk``: the fabric clears the control toggle in the second cycle of
       its reset, the core takes the change after its own reset, and loads
       the power-up value of ``control_mode`` (STALL_LEVEL 0, counting and
       hold off).
     - serious
     - A fabric reset leaves the toggle alone. The toggle is cleared while
       the fabric sees the core in reset, and the clearing edge loads
       CONTROL's value into ``control_mode``.
     - ``ahb_regs_power_up_tb``, its first case (the one above) and its
       random trials
   * - A reload of CONTROL due at power-up goes out on the first edge of the
       fabric reset and carries the CONTROL register's value from before
       that edge, unknown at power-up.
     - serious
     - ``control_send`` needs the synchronized reset low, and
       ``control_mode`` takes the reset value on any edge of the fabric
       reset.
     - ``ahb_regs_power_up_tb`` (the failures before the change are not
       split between this row and the one above). With the clocks up to
       12 ns apart, a copy whose clearing loads the CONTROL register instead
       of the reset value failed 24 of 3000 trials, and commit 18f7f7a
       none
   * - A core reset alone with the fabric running: the clearing of the
       toggle reaches the core after its reset has ended.
     - none
     - None needed. The change carries CONTROL's value and no COMMAND bit,
       so the core takes CONTROL early, which the register description
       allows (STATUS[2] rises). A send on the edge before the clearing
       reaches the core by ``clk`` edge 17, inside its reset.
     - ``ahb_regs_tb`` (core reset sweeps; its held-word monitor requires
       the core in reset whenever the clearing changes a word in flight);
       the trailing core reset of ``ahb_regs_power_up_tb``, whose checks no
       faulty copy made fail
   * - COMMAND bits kept across the clearing deliver a second clear of the
       counters or the sticky bits after a core reset.
     - serious
     - ``control_command`` clears while the fabric sees the core in reset.
     - ``ahb_regs_power_up_tb``: with the clocks up to 12 ns apart a copy
       without that clear gave 24 stray clear pulses in 3000 trials, commit
       18f7f7a none
   * - A fabric reset alone in the middle of a CONTROL or COMMAND write.
     - none
     - None needed. The write already sent reaches the core, and nothing is
       sent during the reset. The core keeps its mode bits and CONTROL reads
       its reset value.
     - ``ahb_regs_tb`` (fabric reset during a control handshake, and the
       sweep over the core's release with a reload due, which sees both
       outcomes)
   * - The snapshot request at power-up or after a fabric reset: a stale
       acknowledge ends a read early, or the fabric takes a word that the
       core did not copy after its reset.
     - none
     - None needed. The fabric takes a word only for a read that it sent
       itself, once the acknowledge matches its own request, and within the
       power-up rule the acknowledges have settled by the end of the fabric
       reset.
     - ``ahb_regs_power_up_tb``, 4,483 counter and STATUS reads with no
       wrong word; a copy whose counters have no reset gave 564 wrong reads
   * - The core reset flag at power-up: the fabric sees the core out of
       reset while it is in reset, and sends a read or a write to it.
     - none
     - None needed. Within the power-up rule the flag is set by ``clk``
       edge 3, before ``hclk`` edge 4, and the fabric sees it before its own
       reset ends. A write sent earlier carries a value of CONTROL and is
       taken in the core reset.
     - ``ahb_regs_power_up_tb`` (STATUS reads give 0 or the core-in-reset
       bit only)
   * - The clocks start more than 8 ns apart.
     - none
     - Outside the interface. Any toggle change from the first two fabric
       edges can then reach the core after its reset, whatever the RTL.
     - ``ahb_regs_power_up_tb +spread=16``: 17 of 3000 trials failed, each
       with ``hclk`` starting 12.9 ns or more after ``clk``; none with
       ``clk`` starting last
   * - ``hclk`` stops as ``rst_n`` rises, while the bus is idle.
     - minor
     - The integration notes ask for ``hclk`` to run for 8 cycles after
       ``rst_n`` rises. Until it has, the fabric sees the core in reset,
       does not send CONTROL again and answers a counter read with zero.
     - the review's Icarus bench, which is not kept in the repository

Favoured drain and held-read stall
==================================

Two faults at the ports, both within the contracts of the interface, led to
this change. A bank drained its eight slots in plain round-robin, so a bus
whose pair competed with three busy pairs got two drains in eight, and
32 writebacks after a stall could grow one overflow queue past 20 writes.
The depth of 12 had been derived for writebacks spread evenly over the
buses. And at STALL_LEVEL 2, one write per cycle to a bank, kept just below
the level, left an overflow queue holding a write for that bank on every
edge, so the bank's read was never issued and a missed source was replayed
for ever.

Each bank now drains first the slots of the favoured buses, whose queue was
the longest, and not empty, in the cycle before. ``write_overflow``
registers the favour from the four counts, and every bank picks among the
favoured slots and among all slots side by side and selects at the end.
``OVERFLOW_DEPTH`` is 14 (rings of 15 slots), the largest queue that an
exhaustive search of one bank's write path finds at STALL_LEVEL 2
(``make overflow-bound``). ``iq_stall`` also rises after a cycle in which
a bank's miss list is not empty while an overflow queue holds a write for
that bank, using the lists' first valid bits, which ``miss_replay`` now
reports as ``read_waiting``. *Register cache and bypass scoreboard:
specification* gives the drain order and the stall (Backing writes), the
bound on replays (Miss and replay) and the derivation (Sizes and margins,
Stall contract and overflow depth, and Stall length).

The cases below were worked through the RTL of commit f2674ad edge by edge.

For example, take the burst of the first fault at STALL_LEVEL 1: four
writes a cycle to bank 6 for six bus cycles, then one a cycle on bus 0
alone. All four pairs fill and all four queues start to grow. While the
queues tie, every bus is favoured and the bank drains in round-robin as
before. Once bus 0 alone keeps writing, its queue grows by one on each
edge on which its pair does not drain, and on the edge after it becomes
the longest it is the only favoured bus. From then on bank 6 drains one of
bus 0's slots in every cycle, bus 0's head is fed into it on the same
edge, and its queue stops growing while the other three wait. When bus 0's
queue falls to the level of the others they tie again and share the
drains. The write-path unit test runs this burst and 107 others to one
bank at STALL_LEVEL 1 and 2, and loses no write. The write path of commit
cd72df2 loses writes in 41 of these 108, and five in this one, as the
fault showed at the ports.

Take next the input of the second fault at STALL_LEVEL 2: bus 1 writes to
bank 0 in every cycle, so its queue holds one write for bank 0 on every
edge, and a replayed source of a tag of bank 0 waits in the bank's list.
In the first cycle in which the list is not empty, ``read_waiting[0]`` and
``bank_blocked[0]`` are both high, the stall is requested and ``iq_stall``
is high on the next edge. Replays go on every three cycles, and the
execution side may send 32 more writebacks. Once it stops, bus 1's queue
feeds its last bank-0 write in some cycle f. The entry is still valid in
that cycle, so the bank stays blocked until edge f+1. In cycle f+1 the
oldest list entry is issued, and it is registered as the read at edge f+2.
The stall request falls in cycle f+1 and ``iq_stall`` at edge f+2, and one
of the next three replays takes the fill. With the input of the fault, one write
a cycle, the operand therefore arrives within a few tens of cycles of the
miss instead of never. This example was worked through the RTL by hand and
has not been simulated at the top level, since the bench's model does not
have the stall yet.

With the RTL of commit f2674ad, which the later commits of the change
leave as it is, the unit tests pass (``make unit``): ``backing_bank_test``
(3,007 drain picks checked against a slot-level reference, 1,350 of them
changed by the favour), ``write_overflow_test`` (14,695 writes, the favour
and the stall checked on every edge, 212 cycles stalled for a held read
alone), ``write_path_test`` (648 bursts, no write lost, largest queue 12
with one bank and 9 with two)
and ``miss_replay_test`` (``read_waiting`` against the lists). ``make
overflow-bound`` passes in 3 min 26 s (largest queue 13 at STALL_LEVEL 1
and 14 at 2), and fails on the round-robin drain with a depth of 12 (24
and 25) and on the favoured drain with a depth of 13. ``make xcheck
XCHECK_NETLIST=`` passes on the RTL (no unknown control output in 78
``clk`` and 21 ``hclk`` cycles; netlist not run). The sign-off command's
bench passes 8 of 16 items. The workload, resets and random runs 6 and 7
pass with the figures of the frozen RTL (2,635 cycles, 4,203 dead writes)
and have no stall episode. The directed, overflow, ahb and random runs 5
and 8 to 11 fail on their first model mismatch, on ``iq_stall`` in seven
of them and on a hit that the model answers as a miss in random run 10.
The reference model still drains in round-robin, holds 12 writes a queue
and has no held-read stall, so its queues, blocked banks and stall part
from the RTL's as soon as a queue fills. That the hit of random run 10
comes from the same cause, a read issued while the model's bank is still
blocked, is inferred and was not traced.

Synthesized alone with Yosys (``read_slang``, ``synth``, mapped to the
RVT cells at TT with ``DFFHQx4`` flops, not the flow's settings),
``write_overflow`` grows from 12,745 to 14,080 cells (2,286 to 2,608 um2,
4,268 to 4,880 flops, 52 to 60 clock gates), each ``backing_bank`` from
2,219 to 2,250 cells, and ``miss_replay`` from 7,471 to 7,484, about
1,600 cells and 345 um2 in all. In the flow (run 20) the whole block
synthesizes to 119,165 cells against 117,712, and placement, the tree and
global routing meet the frozen outline's targets (runs/20_write_path.rst).
Its detailed route, its extracted timing and its power are not yet
measured.

The reference model and the bench now follow the specification (commit
981d942): the sign-off command's bench passes 16 of 16 items, among them
``stall_split``, which sends 32 writebacks after a burst split ten ways
over the buses at both stall levels and loses none (longest queue 13 at
STALL_LEVEL 2). Coverage is 100% of lines and branches, and 28 of 30
mutants are caught, with the same two survivors.

An independent review worked the cases of this section through the RTL,
and recomputed the stall length (264 cycles) and the replay bound (355),
and found the RTL in agreement with the specification. It checked that
``make overflow-bound`` follows the RTL edge by edge (the two edges from
the bus to the eviction register, a slot drained on the feed edge counted
as free, the lower free slot, the drain pick and its wrap, the favour of
the previous cycle's counts and the registered stall), and ran it again
(13 and 14). A copy restricted by the number of buses found that three
buses reach 14 and two only 12. It found one mistake in the second example
above, now corrected: the read is registered two edges after the last
queued write of its bank is fed, not one. It also found that the
top-level run ``blocked_read`` never reached the held-read state, since
its miss was queued after bus 1's queue had emptied (row below). Two
questions stay open. The search leaves out frees, on the ground that they
only take writes away, but a free moves a bank's pointer and a hole counts
toward the favour, so that ground is not shown; a copy of the search with
frees did not finish in 40 minutes. And the case of several banks (row
below) is unshown either way: an exhaustive search of two banks and two
buses was stopped at 270 million states and 46 GB. With the depth equal to
the largest queue of one bank at STALL_LEVEL 2, either case, if it adds a
write, would lose it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - 32 writebacks after a stall, carried by one bus while the other
       pairs hold writes for the same bank, overflow a queue of 12.
     - serious
     - Favoured drain and a depth of 14, derived for every split of the
       writebacks at both stall levels.
     - ``make overflow-bound`` (largest queue 13 at STALL_LEVEL 1 and 14
       at 2, 71.5 and 90.3 million states); unit test ``write_path_test``
       (108 bursts to one bank, largest queue 12, no write lost)
   * - Two or more buses carry the burst and their queues tie, so the
       favour names several buses.
     - none
     - None needed. Every tied bus is favoured, the bank takes the first
       favoured valid slot at or after its pointer, and the pointer moves
       past it, so the tied buses take the drains in turn.
     - unit tests ``backing_bank_test`` (1,350 of 3,007 picks changed by a
       random favour, ties included, and a directed order with bus 2
       favoured) and ``write_overflow_test`` (the favour on several buses
       in 3,365 cycles)
   * - The favour lags the counts by one edge, so a bus that has just
       become the longest is not favoured yet.
     - minor
     - None in the RTL. The lag keeps the compare of the counts off the
       drain pick and the feed decision. It costs one write of depth at
       each level (12 and 13 with a favour of the same cycle), which the
       depth of 14 includes.
     - ``make overflow-bound``, which models the registered favour
   * - With every queue empty, or after reset, the favour changes the
       drain order of normal traffic.
     - none
     - None needed. No bus is favoured unless its queue was not empty in
       the cycle before, and reset clears the favour, so the banks drain in
       plain round-robin.
     - ``backing_bank_test`` (the directed round-robin order with no
       favour); ``make xcheck XCHECK_NETLIST=``
   * - Writes to several banks: a favoured bus's slots are drained in a
       bank where its head does not wait, while another favoured bus's head
       waits there, so neither queue moves on that edge.
     - minor
     - None in the RTL. The specification gives an argument why several
       banks add drains and no writes, and states that the search covers
       one bank and that this case is not shown never to add to the
       largest queue.
     - not covered by the search, which models one bank. Sampled by
       ``write_path_test``: 540 bursts to two banks, alternating in
       opposite phases or at random, lose no write, and their largest
       queue is 9 at either level, against 12 for the same bursts to one
       bank
   * - A bank's read is held for ever at STALL_LEVEL 2 by one write per
       cycle to the bank, kept below the level.
     - serious
     - ``iq_stall`` also rises while a bank's miss list is not empty and
       an overflow queue holds a write for that bank. Replays keep their
       schedule during the stall, at most 32 writebacks arrive, the queues
       lose the bank's writes and the oldest entry is issued in the cycle
       in which the bank is no longer blocked.
     - ``write_overflow_test`` (the stall compared on every edge with
       random ``read_waiting``, 212 cycles stalled for a held read alone);
       ``miss_replay_test`` (``read_waiting`` against the model's lists)
   * - The held-read stall falls and the writebacks still in flight block
       the bank again before the whole list is read.
     - minor
     - None needed. In the cycle before the stall falls the bank is not
       blocked, so its oldest entry is issued, and every later blocked
       cycle requests the stall again. Two reads of a bank are never more
       than one stall apart, and a queued miss is read within four of them.
       The specification bounds a stall at 264 cycles and a queued source
       at 355 replays, which is coarse.
     - not covered by a test; the argument is in the specification (Miss
       and replay)
   * - The list entry that holds the stall is freed in the cycle of the
       request, so the stall is raised for a list that is empty after the
       free.
     - none
     - None needed. The stall takes the list as it stands after the edge,
       a flop, so it may stay high one cycle longer than needed, which the
       contract allows. The specification states it this way.
     - ``write_overflow_test`` (the request from ``read_waiting`` as
       given)
   * - The held-read stall starts with every queue below STALL_LEVEL, so
       the depth derived for a stall at the level does not cover it.
     - none
     - None needed. The search lets the held-read term raise the stall in
       any cycle in which a queue holds a write, so these stalls are among
       the states it visits.
     - ``make overflow-bound``
   * - A ring of 15 slots wraps wrongly, or the count of 4 bits passes 14.
     - none
     - None needed. The count still stops at ``OVERFLOW_DEPTH``, now 14,
       and head and tail rotate one-hot over 15 slots.
     - ``write_overflow_test`` (ring slots, head, tail and count after
       every edge, full swaps twice round the ring)
   * - The two added slots and the favour cost area and lengthen paths:
       the head select, the blocked-bank search, the drop lanes and the free
       compares grow by two slots, and the drain pick gains a select.
     - minor
     - None in the RTL. Each FR1 tag bit now drives 60 tag compares in
       ``write_overflow`` instead of 52. The favour is a flop, so the drain
       pick does not wait for the count compare.
     - not measured in the flow; see the synthesis figures below
   * - The reference model of the testbench holds 12 writes a queue, drains
       in round-robin and has no held-read stall, so the bench disagrees
       with the RTL.
     - serious
     - The model follows the specification of commit cd72df2, and the bench
       has a case for each fault.
     - bench runs ``stall_split`` and ``blocked_read``; the sign-off
       command's bench, 16 of 16 items on commit 981d942
   * - Frees during a burst: a free moves a bank's pointer and leaves a
       hole that counts toward the favour, which the search leaves out.
     - minor
     - None in the RTL. Not shown either way.
     - not covered; a search with frees did not finish in 40 minutes
   * - The bench run ``blocked_read`` delivered its source after one replay
       without a stall, because its miss was queued after bus 1's queue had
       emptied, so the held-read stall was not tested at the ports.
     - minor
     - The run now waits until bus 1's queue holds one bank-0 write on
       every edge, below STALL_LEVEL, queues the miss while it does, and
       requires ``iq_stall`` to rise before delivery and delivery after
       more than one replay (3 replays and 5 stall cycles on the current
       RTL).
     - ``blocked_read``; on a copy of the RTL without the held-read term it
       fails (the model's ``iq_stall`` differs from edge 220, and with a
       model without the term too, the source is not delivered within 355
       replays)
