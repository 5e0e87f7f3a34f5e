=================================
Register cache: interface
=================================

This document gives what is seen at the ports of ``register_cache``, cycle by
cycle, and the contracts that the issue queue, rename and the execution side
keep. It is complete enough to verify the block from. The pipeline behind it
is in *Register cache and bypass scoreboard: specification*.

Edges of ``clk`` are numbered. An input driven during cycle n-1 is registered
at edge n. An output "at edge n" changes just after edge n and is held for
cycle n. Latencies count edges from the edge that registers the input.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 875 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``iq_src_valid``
     - in
     - 6
     - west
     - source slot k carries a tag
   * - ``iq_src_tag``
     - in
     - 54
     - west
     - physical tag of slot k at [9k+8:9k]
   * - ``iq_hit``, ``iq_miss``
     - out
     - 6, 6
     - west
     - answer for slot k
   * - ``iq_stall``
     - out
     - 1
     - west
     - issue hold, registered: high after a cycle in which an overflow
       queue holds STALL_LEVEL or more entries, or a queued missed read
       waits on an overflow-queue write for its bank, and high in reset
   * - ``rn_free_valid``
     - in
     - 4
     - west
     - freed tag lane j valid
   * - ``rn_free_tag``
     - in
     - 36
     - west
     - freed tag of lane j at [9j+8:9j]
   * - ``wb_valid``
     - in
     - 4
     - east
     - writeback bus j valid
   * - ``wb_tag``
     - in
     - 36
     - east
     - destination tag of bus j at [9j+8:9j]
   * - ``wb_data``
     - in
     - 256
     - east
     - result of bus j at [64j+63:64j]
   * - ``ex_opnd_valid``
     - out
     - 6
     - east
     - operand for slot k valid
   * - ``ex_opnd_data``
     - out
     - 384
     - east
     - operand for slot k at [64k+63:64k]
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - south
     - AHB-Lite clock (250 MHz, asynchronous to ``clk``) and reset
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - south
     - AHB-Lite subordinate inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - south
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable (also the clock gates' test enable), test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains; ``scan_out`` is low in the RTL, since the flow stitches
       the chains

Sources
=======

A source is slot k with ``iq_src_valid[k]`` high, registered at edge t. Its
answer is ``iq_hit[k]`` or ``iq_miss[k]`` at edge t+1, exactly one of them.
Both are low for a slot that carried no source.

A source of tag X hits when, in the state of the block at edge t:

* X is cached (a live writeback of X was inserted and X has not been evicted
  or freed since), or
* X is not ready (no writeback of X has been inserted since X was last freed,
  or since reset for a tag of 64 or more), or
* a read of X from its bank had its address registered at t, t-1 or t-2.

It misses otherwise, that is when X is ready, not cached and not being read.
Writebacks are inserted two edges after the bus cycle (W+2), and frees take
effect two edges after their bus cycle. Which tags are cached follows the
replacement rule of the specification.

The operand of a hit is at ``ex_opnd_data`` with ``ex_opnd_valid[k]`` high at
edge t+4. It is the value of the newest live writeback of X (for a source
of a freed tag, possibly the cancelled writeback of the squashed producer), or, for a tag
that has none since its last free or since reset, the value that its bank
holds. ``ex_opnd_valid[k]`` is low at t+4 for a miss and for an empty slot.
If a hit finds no value at t+4 (its producer broke the wake-up contract, or X
was freed in flight), ``ex_opnd_valid[k]`` is low and the late-operand counter
and sticky bit record it.

A miss queues a read of X, unless one is already queued. The issue queue
replays the missed source. The replay registered at t+3 of a miss at t, with
no other read waiting in X's bank and no overflow-queue write for that bank,
hits and gets its operand at t+7.

Latencies, from the edge that registers the tag:

.. list-table::
   :header-rows: 1

   * - answer
     - cycles
   * - hit or miss
     - 1
   * - operand of a hit
     - 4
   * - operand after a conflict-free miss (through the replay at t+3)
     - 7

Writebacks
==========

A writeback is bus j with ``wb_valid[j]`` high during cycle W, registered at
W+1. It is live unless its tag was freed (see frees) or a higher bus in the
same cycle carries the same tag, in which case the lower bus is ignored. A
live writeback of X makes X ready and cached at edge W+2, and a source registered at t = W-2 to W+1 gets its value from the bypass. The block accepts
four writebacks in every cycle; the east edge has no back-pressure.

Frees
=====

A free is lane j with ``rn_free_valid[j]`` high during cycle c. At edge c+2 tag
X stops being ready and cached, its queued read and any read in flight are
dropped, and a backing write still owed for X is dropped (a dead write). A writeback of X on the bus in cycle c or c+1 is not live. One in cycle c-1
or earlier has been inserted and is dropped at c+2, so in write-back mode its
backing write is never made and counts as a dead write. A source of X registered
at c+2 or later sees X not ready.

Contracts
=========

Issue queue (west)
   * No new source while ``iq_stall`` is high. A source sent in a cycle in
     which ``iq_stall`` is low is answered, also in the first cycle after it
     falls.
   * A missed source is replayed in its own slot, with its tag registered
     exactly three edges after its previous registration, until it hits, and
     this schedule is kept while ``iq_stall`` is high: replays belong to
     instructions issued before the stall, and outside reset the block
     answers them as usual.
     With longer or irregular intervals a replay can keep missing the fill of
     its own read, and the source may never be delivered. Only the missed
     source of an instruction is replayed; the execution side keeps an
     operand once delivered.
   * Wake-up: a source that is issued before its producer's writeback (X not
     ready) is issued no earlier than two cycles before the writeback bus
     cycle, so that W <= t+2.
   * At most one outstanding miss of a tag is expected per slot; sources of
     one tag in several slots are allowed.

Rename (west)
   * At reset, tags 0 to 63 hold the architectural registers of both threads
     and are ready, with their values in the banks. All other tags start not
     ready.
   * A tag is freed only once between two allocations. A source of a tag
     that is freed while the source is in flight (registered less than five
     edges before the free takes effect, or waiting for a replay) belongs to a
     squashed instruction: it may get no operand, which the late-operand
     counter records, and it is not replayed.
   * A freed tag is reallocated to a producer whose writeback comes no
     earlier than two cycles after the free.

Execution side (east)
   * One writeback per tag between two frees of it. A squashed producer's
     writeback may come up to one cycle after the free of its tag and is then
     ignored.
   * Stall bound: from the first cycle in which ``iq_stall`` is high until it
     falls, at most 32 writebacks arrive.
   * No writeback while the core is in reset, nor until ``iq_stall`` has
     fallen after it.

AHB-Lite (south)
   * ``htrans`` is IDLE while ``hresetn`` is low. Only word transfers are
     supported.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two slots carry one tag in one cycle
     - both get the same answer and, if hit, the same operand
   * - a source of X registered at t and a writeback of X in bus cycle
       W = t-1 to t+2
     - hit (X not ready), operand is the writeback's value
   * - a source of X at t matching X in the cache while a writeback of Z
       evicts X's entry at t+1
     - hit, operand is X's value (the array takes Z's data one edge later)
   * - two buses write X in one cycle
     - the higher bus wins; the lower is ignored
   * - writeback of X and free of X, bus cycles W and c
     - W = c or c+1: the writeback is not live. W <= c-1: X is inserted and
       dropped at c+2
   * - free of X while X's read is queued or in flight
     - the read is dropped; a source that was told hit on that read gets no
       operand (a rename contract breach)
   * - six misses in one bank in one cycle
     - at most four are queued, in slot order from the rotating append
       pointer; the others are queued on later replays, each within six
       replays
   * - misses of one tag in several slots or cycles
     - one read; every replay registered at a, a+1 or a+2 of that read's
       address edge a takes its value
   * - reads of eight banks in one cycle
     - all are issued on one edge (one per bank)
   * - backing write and read of one tag in flight together
     - the read returns the newest value (the bank merges its write buffer)
   * - overflow queue full (the stall bound broken)
     - the eviction is lost, the overflow counter and sticky bit record it
   * - AHB counter read while the core is in reset
     - completes at once with zero and OKAY
   * - AHB CONTROL write followed by traffic
     - the core uses the new mode bits within a few cycles of the write's
       data phase; the exact edge depends on the clock phase, and the order
       against traffic is free

Reset
=====

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Counting the first edge that samples ``rst_n`` low as the first, the
       synchronized reset is active from the second edge, and the third edge
       clears the core: ``iq_stall`` high, sources ignored (no answer), all
       queues, reads, fills, window and write buffers empty, no tag cached,
       tags 0 to 63 ready, counters and sticky bits zero. The SRAM contents
       are kept, and a write already in the write registers still lands.
       Release follows the same count: the synchronized reset ends on the
       second edge that samples ``rst_n`` high, and ``iq_stall`` falls on the
       edge after it. The core then works with the reset value of CONTROL
       until it takes CONTROL's value from the fabric side.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the AHB registers take their reset values. The core keeps working with
       the mode bits it has, and a CONTROL or COMMAND write already sent still
       reaches it. A transfer started in the first cycle after ``hresetn``
       rises is held with wait states until the synchronized reset ends, then
       completed.

Both resets must be low at power-up, and the two clocks must start within
8 ns of each other. The minimum lengths then hold whichever clock starts first
and whichever reset is released first, from any start state of the flops, and
the core's copy of CONTROL never holds a value that CONTROL did not hold.

``test_mode`` high bypasses both reset synchronizers, so that scan controls the
resets.

Registers
=========

The AHB-Lite register map, the crossing handshakes and their wait states are
given in *AHB-Lite registers and event counters*. After a fabric reset, the next CONTROL
or COMMAND write carries the fabric's CONTROL value to the core, which is the
reset value unless CONTROL was written since.
