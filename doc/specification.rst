=====================================================
Register cache and bypass scoreboard: specification
=====================================================

The register cache sits between one core's issue queue and its execution
units. Every cycle up to six source tags arrive on the west edge, and each is
answered one cycle later with hit or miss. A hit's 64-bit operand leaves on the
east edge four cycles after the tag was registered. Up to four writebacks per
cycle arrive on the east edge. They are written into a register cache of
``CACHE_ENTRIES`` entries held in flops and, through per-bank write buffers,
into a backing register file of eight 64x64 1R1W SRAM banks that holds all 512
physical registers of both SMT threads. A missed source is read from its bank
and delivered to the issue queue's replay of that source. A fabric-clock
AHB-Lite port holds the mode bits and the event counters.

The block is one level, implemented flat, as module ``register_cache``. The
behaviour seen at its ports is given in *Register cache: interface*, which is
the reference for verification. This document gives the pipeline, the units
and the sizes behind it.

Parameters and names
====================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - physical tags
     - 512, 9 bits; bank ``tag[2:0]``, row ``tag[8:3]``
   * - cache entries
     - ``CACHE_ENTRIES`` = 24 (legal 24 to 48), set from the measured size
   * - source slots, writeback buses, free lanes
     - 6, 4, 4
   * - core clock ``clk``
     - 875 MHz (1142.857 ps)
   * - fabric clock ``hclk``
     - 250 MHz, asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz)
   * - SRAM
     - kit macro ``fakeregfile_64x64`` behind ``sram_64x64_1r1w``
   * - clock gate
     - kit cell ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``

Timing convention
=================

Edges of ``clk`` are numbered. A value "registered at n" is taken by its flops
on edge n and is held during cycle n, which runs from edge n to edge n+1. A
port input driven during cycle n-1 is registered at n. A source whose tag is
registered at edge t is said to be at T0 = t, and its later stages are T1 = t+1
to T4 = t+4. A writeback on the bus during cycle W is registered at W+1.

Pipeline
========

Source (slot k, tag X, registered at t)
---------------------------------------

T0 to T1, on the west side
   The tag is searched in the tag CAM (all valid entries), the scoreboard's
   ready bit of X is read, and X is compared with the tags of the bank reads
   whose address was registered at t, t-1 or t-2 (the issued reads). The
   source hits when one of these holds:

   * a CAM entry holds X (cache hit);
   * ready(X) is clear, so the value is not produced yet and will come from a
     writeback (window hit);
   * an issued read of X has its address registered at t-j, j in 0 to 2 (fill
     hit, with its bank and j kept for the select).

   Otherwise the source misses. ``iq_hit[k]`` and ``iq_miss[k]`` are
   registered at T1, together with the one-hot CAM match, the tag and the hit
   kind, which travel east with the source. The qualify needs no tag from the
   east strip, so the T0 to T1 loop stays on the west side.

T1 to T2, across the array
   One-hot 32:1 AND-OR read of the matched entry. The data is registered at T2
   on the east side of the array. A CAM match can only name an entry whose
   data was written no later than T1 (see writeback), so the read always
   returns the value of the tag that was matched.

T2 to T3, transport east and window compare
   X is compared with the writebacks in the window stages WB1, WB2 and WB3 (below). The newest match wins (WB1 over WB2 over WB3, and the higher
   bus within a stage). The chosen value, window over cache, is registered at
   T3 with a found flag, which is set when a window stage matched or the
   source was a cache hit at T1.

T3 to T4, final select
   X is compared with the four writebacks in WB1 and with the fill stage of
   bank ``X[2:0]`` that holds the read of j (F1 for j = 0, F2 for j = 1, F3 for
   j = 2). The priority is WB1, then the T3 value, then the fill. The operand
   register and ``ex_opnd_valid[k]`` are registered at T4. A source that hit
   but found no value (its producer broke the wake-up contract, or its tag was
   freed in flight) gives ``ex_opnd_valid[k]`` low and one late-operand event.

Writeback (bus j, tag X, on the bus in cycle W)
-----------------------------------------------

* W+1: the bus is registered in WB1 at the east edge.
* During cycle W+1 the writeback is checked against the frees (below) and
  against the higher buses of the same cycle. A writeback that carries the
  same tag as a higher bus in the same cycle is dropped entirely. The
  surviving writeback is inserted at W+2.
* W+2: the CAM entry named by bus j's victim (chosen one cycle ahead) takes
  tag X and becomes valid. Any other entry that held X is invalidated, so the
  CAM never holds one tag twice. The victim's old tag Y loses its cached bit,
  X gets its ready bit, and its cached bit and dirty bit as the write mode
  gives (see backing writes). The victim's eviction or, in write-through
  mode, X's own backing write enters bus j's eviction register. WB2 takes the
  writeback.
* W+3: the cache array entry takes the data from WB2. WB3 takes the
  writeback. A search that matched the victim's old tag Y at T1 = W+2 reads the
  array during cycle W+2, before the new data lands, so it still reads Y's
  value.
* W+4: the writeback leaves the window.

A writeback in WB1 is live unless it is cancelled by a free or dropped as a
duplicate. Only live writebacks are inserted and move on to WB2. The window
compares (at T2 to T3 and at T3 to T4) take every WB1 writeback that is not a
duplicate, cancelled or not: a cancelled writeback can only meet a source of
its own freed tag, which belongs to a squashed instruction, or a source of
the reallocated tag, whose new producer then writes back in the cycle the
T3 to T4 compare covers and wins there. The free compare comes from the west
strip, too late to gate the selects. A writeback in WB1 or WB2 whose tag matches a valid FR1 or FR2 tag
does not move on to the next stage. Each live writeback is in the window during
cycles W+1 (WB1), W+2 (WB2) and W+3 (WB3). A source at t compares the window at T2 to T3 (cycle t+2, covering
writebacks with W = t-1, t, t+1) and WB1 at T3 to T4 (cycle t+3, W = t+2).
Writebacks with W <= t-2 are in the CAM at edge t (if not evicted), with their
data written by t+1, before the array read in cycle t+1. The issue queue
guarantees that the producer of a source that hits on a clear ready bit is on
the bus no later than cycle t+2 (the wake-up contract).

Free (lane j, tag X, on the bus in cycle c)
-------------------------------------------

The freed tag is registered at c+1 in stage FR1, and moves to FR2 at c+2. At
edge c+2 the free takes effect everywhere:

* the CAM entry holding X is invalidated, and ready(X) and cached(X) clear;
* a pending backing write of X is dropped wherever it waits (eviction
  register, write-buffer slot or overflow queue); a slot that is being
  drained on the same edge is written to the SRAM and not counted;
* the writeback of X in WB1 is cancelled (no insert, no scoreboard set, no
  backing write), and X leaves the window stages WB2 and WB3;
* the miss-queue entry of X is removed, and every issued read and fill of X
  (read address, SRAM access, fill register, F1 to F3) is invalidated.

During cycle c+2, FR2 cancels a writeback of X in WB1 (bus cycle c+1), so a
squashed producer's writeback may arrive up to one cycle after the free. A
missed source whose tag matches FR1 or FR2 is not queued, since its tag is
dead.

Miss and replay
---------------

A source that misses at T1 = t+1 is queued at t+2 in the miss queue of bank
``X[2:0]`` unless X is already queued there, a lower slot of the same cycle
queues X, X matches FR1 or FR2, or the queue is full. The bank's scheduler
issues the oldest queued read in cycle t+2, registering the read address at
a = t+3. The SRAM samples it at a+1, and the read data, merged with any newer
value still in the bank's write buffer, is registered in the bank's fill
register at a+2. The fill then passes the fill stages F1 (a+3), F2 (a+4) and
F3 (a+5) at the east edge.

The issue queue replays a missed source with its tag registered three cycles
after the first (t+3), and every three cycles while it misses. The replay at
t+3 finds the read registered at a = t+3 (j = 0), hits, and takes the fill from
F1 at its T3 to T4 select, so the operand arrives at t+7 (the
conflict-free miss latency). With a conflict the read is issued later. Any
three consecutive cycles contain one replay, and a read is caught by a source
registered at a, a+1 or a+2, so some replay always takes the fill. Only the
missed source of an instruction is replayed; the execution side holds an
operand once delivered until its instruction's other operands arrive. A replay
of every source would let two sources of one instruction whose reads are three
or more cycles apart expire each other's fills for ever.

Each bank's miss queue is a list of at most four tags, oldest first. In each
cycle n, with the list L as it stands after edge n, edge n+1 applies three
steps in order:

#. entries whose tag matches a valid FR1 tag are removed;
#. if the list is not empty and no overflow queue holds a write for the bank,
   the oldest entry is removed and becomes the read registered at n+1;
#. the cycle's new misses for the bank (T1 misses) are appended while the
   list has room, in slot order starting from the append pointer. A new miss
   is skipped if its tag is in L, if a slot earlier in that order carries the
   same tag in the same cycle, or if it matches a valid FR1 or FR2 tag.

The append pointer is shared by all banks. It is slot 0 after reset and moves
on by one slot (5 wraps to 0) on the third edge after the edge on which the
synchronized reset ends, and on every third edge after that.

A read held in step 2 raises ``iq_stall`` (see Backing writes), since
otherwise one write per cycle to the bank, kept below STALL_LEVEL, could keep
an overflow queue holding a write for that bank for ever. While the stall is
high only replays are sourced and at most 32 writebacks arrive, so the queues
lose the bank's writes and the read goes out. In every cycle in which a
bank's list is not empty, its oldest entry is issued or the stall is
requested, so two reads of the bank are never more than one stall apart. A
stall lasts at most 264 cycles (Sizes and margins, Stall length) and a
queued miss has at most three older entries, so its read is registered
within 4 x (264 + 1) = 1,060 cycles of the edge that queues it, and one
of the next three replays takes the fill. A queued missed source is
therefore delivered within 355 replays. The bound is coarse, because
it lets every write in the block wait for the held bank.

A miss that finds its bank's queue full is not queued; its replay misses again
and is queued later. Replays come every three edges and the append pointer
moves on once in that time, so a replay that other slots keep crowding out
comes first in the order within six replays; with a fixed slot order the
lower slots could refuse a higher slot's replay for ever. A missed tag that was issued on the edge of its T1 register
is queued again and read twice, which is harmless. A source that then matches
two issued reads takes the newer one (the smaller j). The conflict counter adds,
in every cycle, the number of banks whose list holds two or more entries.

Each issued read counts toward the peak of eight reads per cycle, one per
bank.

Backing writes
--------------

The cache is write-back. A writeback's value goes into the cache only, and
each valid entry carries a dirty bit, set by an insert while HOLD_ENABLE is
set. The backing write of a dirty value is made when its entry is evicted. A
value that is freed while still cached is never written to its bank, which is
the dead-write filter. While HOLD_ENABLE is clear the block writes through: the
insert also queues the backing write at once, and the entry stays clean,
unless its bus has to evict a dirty victim on the same edge (see below).

An eviction happens when bus j inserts into a victim that holds a valid, dirty
entry Y. The victim's data is read in cycle W+1 by one of four victim read
ports and registered with Y in bus j's eviction register at W+2. The eviction
is suppressed if Y matches FR1 during cycle W+1 (Y is freed on the same edge)
or if another bus inserts Y on the same edge (a second writeback of Y replaces
it). In write-through mode bus j's write goes into its eviction register at
W+2 directly from WB1 when its victim is clean. When the victim is dirty (left
from write-back mode), bus j evicts it and its own value is inserted dirty, so
each bus makes at most one backing write per cycle. The new entry's dirty bit
follows the victim's stored state alone, so an insert over a dirty victim
whose eviction is suppressed is dirty too and is written when it is evicted. The
victim's data can't be changing during cycle W+1, because the previous edge's
victims are never chosen again on the next one.

Each bank has a write buffer of eight slots, two for each bus (slots 2j and
2j+1 take only bus j), and each bus has an overflow queue that holds up to
``OVERFLOW_DEPTH`` = 14 writes for all banks. In each cycle a bus feeds
one write: the head of its overflow queue if that queue is not empty, else its
eviction register. The feed goes into the lower free slot of the bus's pair in
its bank on the next edge. A slot that the bank drains on that same edge
counts as free, and one that a free drops on that edge does not. If the pair has no free slot, a feed from the head stays, and
a feed from the eviction register joins the tail of the overflow queue. An
eviction register always joins the tail when the overflow queue is not empty,
so each bus keeps its writes in order. A write that finds its overflow queue
full is lost: it is counted as an overflow event and sets the sticky OVERFLOW
status bit. This happens only when the execution side breaks the stall
contract.

An overflow queue is a ring of 15 slots that holds at most 14 writes. A free
clears a matching entry in place and leaves a hole, which still counts toward
the queue's occupancy (for the stall and for full) until it reaches the head,
where it is popped in one cycle without a feed. A head whose tag matches FR1
in its feed cycle is not fed: it is dropped, counted and popped. A full queue
still takes a write on an edge on which its head leaves. A free on the bus in
cycle c turns a matching entry into a hole at edge c+2.

The writes and holes of a queue take one slot each, in order from the head, so
they fill as many slots as the count, and the tail is the slot after them.
Since the count never passes 14, the tail slot never holds a write or a hole.
Reset starts every ring with a count of 0 and head and tail on slot 0. A push
fills the tail slot and moves the tail on, a pop frees the head slot, and a
free only turns a counted slot into a hole. When a full queue pops and pushes
on one edge, the write fills the tail slot and the tail moves on to the slot
that the head has just left, with the count still at 14. For example, a full
queue with its head at slot 3 holds slots 3 to 14, 0 and 1, and its tail is
slot 2. If the head is fed and a new write joins on the same edge, the write
goes into slot 2, the head moves to slot 4 and the tail to slot 3.

Because the tail slot is always free, it takes the write in the eviction
register at the end of every cycle in which that register is valid, whether
or not the write joins the queue. Only a push marks the slot valid and moves
the tail, so a write that is fed directly, freed or lost leaves a copy in a
free slot, which the next write overwrites. A push needs a valid eviction
register, so a slot never becomes valid without taking its write on the same
edge. The slot's clock gate is enabled by two flops, the tail bit and the
eviction register's valid bit, and not by the push decision.

A bank writes one slot per cycle into its SRAM. It takes the first candidate
slot at or after its round-robin pointer, wrapping from slot 7 to slot 0, and
the pointer then moves past that slot. The pointer is at slot 0 after reset.
The candidates are the valid slots of the favoured buses' pairs, or every
valid slot when none of those is valid. The slot is loaded into the bank's write registers at edge d, and the SRAM
writes the row at d+1.

The favoured buses are the same in every bank. Bus j is favoured in cycle n
when, in cycle n-1, its overflow queue was not empty and no other queue held
more entries (writes and holes both count). The favour is registered at edge
n from the counts of cycle n-1, so the count compare stays off the feed
decision. Buses whose queues tie are all favoured. No bus is favoured in the
cycle after reset, nor in a cycle after one in which every queue was empty,
so a bank without queued writes drains in plain round-robin. The favour
shares the drains among the longest queues (see Sizes and margins). For
example, with bus 0's queue at five writes in the cycle before and the
others at three, a bank whose slots 0, 4 and 6 are valid and whose pointer
is at slot 3 drains slot 0, and its pointer moves to slot 1.

A bank read is not issued while any overflow queue holds a write for that
bank. A tag can only miss once it has left the cache, and its eviction is fed
one edge later, before any read of it can be scheduled. A read therefore never
needs data from an overflow queue or an eviction register. At the merge (cycle
a+1) the read takes, in this order, a valid slot of its row, the write
registers (drained at a+1), the write registers' previous content (drained at
a, written on the same edge as the read), or the SRAM data. A tag has at most
one pending write, so this order only matters after a free and reallocation.

``iq_stall`` is registered at edge n+1 high when, in cycle n, any overflow
queue holds STALL_LEVEL or more entries, or some bank's miss list (as it
stands after edge n) is not empty while an overflow queue holds a write for
that bank, so that its read is held (see Miss and replay). A hole does not
hold a read. ``iq_stall`` is also high while the core is in reset. At
STALL_LEVEL 1 the second term adds nothing, since a queue that holds a write
already raises the stall.

Sizes and margins
=================

Stall contract and overflow depth
   The execution side bounds its writebacks after a stall: from the first
   cycle in which ``iq_stall`` is high until it falls, at most 32 writebacks
   arrive (eight cycles of four, which covers every instruction issued before
   the stall; the execution side holds longer producers, such as a missed
   load, until the stall has fallen). A bus carries at most one writeback per
   cycle, so each bus makes at most one backing write per cycle.

   The depth is set by writes that all go to one bank b. Say the level is
   crossed at edge e, so ``iq_stall`` is high from e+1 and cycle e is the
   last whose writebacks are free. At edge e each queue holds at most
   STALL_LEVEL entries and every slot of bank b may be valid. The
   writebacks of cycles e-2, e-1 and e are still on their way to the
   eviction registers (three per bus), and at most 32 follow. Bank b drains
   one slot per cycle. If k buses carry the 32, each brings about 3 + 32/k
   writes in as many cycles, and with the favour sharing the drains among
   them each grows by about (k-1)/k of that. In this estimate two buses are
   the worst split: 19 writes each in 19 cycles with half of the 19 drains,
   so about 9.5 writes over the level. The estimate leaves out the cycles at the start
   and end of the burst and the one-cycle lag of the favour, which the
   search below counts. A single bus gains little, since it is soon the
   only favoured bus and takes every drain, and three or four buses each
   bring fewer writes. No drain order does much better with two buses, since 38 writes
   against 19 drains leave 19 queued between them. Under plain round-robin
   the bus that carries the 32 alone gets two drains in eight while the
   other pairs hold writes, and its queue passes 20.

   The exact figure comes from an exhaustive search over one bank's write
   path (``make overflow-bound``). It follows the RTL edge by edge: the
   writebacks two edges before the eviction registers, the feed of each bus
   into the lower free slot of its pair with a slot drained on the same
   edge counted as free, a head that stays and an eviction that joins the
   tail when the pair is full, the drain pick with the registered favour,
   the queue counts and the registered stall. While ``iq_stall`` is low
   every bus may carry a writeback in every cycle. From the first cycle in
   which it is high until it falls at most 32 arrive, on any buses and in
   any cycles. The stall request is the level term, and the held-read term
   may be raised or not in any cycle in which a queue holds a write, so a
   stall that starts below STALL_LEVEL is covered. The search visits every
   state reachable from reset, with unbounded queues, and keeps for each
   state only the largest allowance left, which allows every choice of a
   smaller one. It leaves out frees, which only take writes away (a hole
   pops without waiting for a slot), and write-back mode, in which a
   writeback makes at most the one backing write that it makes in
   write-through.

   .. list-table:: Largest queue, one bank, every split of the writebacks
      :header-rows: 1

      * - STALL_LEVEL
        - round-robin drain
        - favoured drain (as built)
      * - 1
        - 24
        - 13
      * - 2
        - 25
        - 14

   ``OVERFLOW_DEPTH`` is therefore 14, the largest queue at STALL_LEVEL
   2, and the search fails if a queue passes it. The two slots a ring
   beyond a depth of 12 cost each bus 146 flops of tag and data, two clock
   gates and two more bits in each of its valid, head and tail vectors, so
   608 flops and eight clock gates for the four buses. The favour costs
   four flops and the compare of the four counts, and each bank a second
   pick over its slots. A favour taken from the
   counts of the same cycle would give one write less at each level
   (12 and 13), but it would put the compare of the counts in front of
   the drain pick, the pair-free signals and the push decision, which are
   among the longest paths of the block.

   Writes to several banks are covered by an argument, not by the search.
   Each bank drains on its own, so spreading the writes over banks adds
   drains and no writes. A queue grows only on an edge on which its head
   waits, that is, when its pair in the head's bank is still full after
   that bank's drain. If the bus is favoured, the bank has then drained a
   slot of another favoured bus, so a favoured bus waits only behind
   favoured buses with valid slots in the same bank, as it does when every
   write goes to one bank. Several banks add one case: the drain may go to
   a favoured bus whose own head waits in another bank, so that neither
   queue moves on that edge. Such a drain takes a write that the other bus
   fed into the bank earlier, at most two of them before that bus feeds
   the bank again, and each feed uses a write of the same allowance. We
   have not shown that this case never adds to the largest queue. The
   write-path unit test also runs bursts that alternate between two banks,
   with the buses in opposite phases, and bursts to two banks at random,
   and their largest queue stays below that of the same bursts to one
   bank. That is a sample, not a bound.

   Without the overflow queues, a bank would need over 30 slots. The case of
   16 dependents of one slow load, all with bank-0 destinations and issued four
   per cycle, already needs 12. Eight such banks cost about 17,000 flops.
   Bank-interleaved tag allocation does not bound the writes to one bank,
   because execution completes out of order.

   Each ring has one slot more than ``OVERFLOW_DEPTH``, which adds no
   capacity. It keeps the slot
   clock-gate enables off the push decision. In run 11 (flow of commit
   23152c6), the stage report after global routing gave a setup WNS of
   -79.8 ps (TNS -1,798.6 ps) at SS on 40 endpoints, where the setup repair
   stopped. Of these, 25 were the enables of these gates, twelve on bus 1
   and twelve on bus 2 (-79.8 to -23.2 ps) and one on bus 0 (-13.4 ps). The
   worst path ran from an FR1 tag flop through the free compare, the feed
   and the push decision, about 925 ps of logic, into the enable of a gate
   that the tree clocks about 210 ps ahead of the launching flop, because
   each gate stands above the subtree of its 73 flops. With the spare slot
   the enable is the AND of two flops. The spare slot costs each bus 73
   flops (tag and data) and one clock gate, and one more bit in each of its
   valid, head and tail vectors, so 76 flops and one clock gate per bus and
   304 flops and four clock gates for the four buses. It also costs clock
   power, because the tail slot is clocked for every valid eviction,
   including one that is fed at once. In write-through at four writebacks
   per cycle each bus therefore clocks one slot in every cycle, where a
   ring without the spare slot clocked a slot only for a write that joined
   the queue. This power has not been measured.

Stall length
   The stall is requested only while a queue is not empty. In every such
   cycle some queue's head is fed or popped, or its pair is full and its
   bank drains a slot. From the first cycle of the request, the queues take
   at most the 56 entries they hold and 44 writes more (three cycles in
   flight and the 32), so they pop at most 100 times, and the banks drain
   at most their 64 slots and those 100 writes. A stall therefore lasts at
   most 100 + 164 = 264 cycles, whatever the banks of the writes.

Dead-write count stage
   The dead-write count gathers the cached frees and the drop counts of the
   eight banks and of the overflow queues, which come from the FR1 tag
   compares over the whole core, and adds them in a tree of 3-bit counts. In
   run 12 (flow of commit a2b76a3 on the RTL of commit cae3e57) the extracted
   report at SS after detailed routing gave this path up to -125.5 ps at the
   three flops of ``dead_write_increment`` (arrival 1,590.1 ps against a
   required 1,464.6 ps), and -54.0 ps after global routing. The filter
   therefore registers its inputs (the cached-free count, the 24 bits of
   ``bank_drop_count`` and the 3 bits of ``overflow_drop_count``, 30 flops)
   and sums them in the next cycle. The stage costs one edge of counter
   latency and nothing else, because the count only feeds DEAD_WRITE_COUNT.

Write buffer depth
   Eight slots per bank, two per bus, let each bus refill its pair while the
   other slot drains. Writes arrive at most at four per cycle over eight banks
   that each drain one per cycle, so in sustained traffic the slots are mostly
   empty, and the overflow queues take only bursts to one bank.

Miss queue
   Four entries per bank (32 in all). The queue only has to keep a bank busy;
   a miss that does not fit is retried by its replay.

Fill stages
   Three per bank, one for each of j = 0, 1 and 2, so the three-cycle replay
   interval always meets a fill.

Window
   Three stages (WB1 to WB3) at T2 to T3 and WB1 again at T3 to T4 cover
   t-1 <= W <= t+2; the CAM covers W <= t-2.

Size
   The plan expected about 50,000 placed instances at 32 entries. The first
   synthesis at 32 entries gave 124,406 cells and the first placement 127,564
   placed instances (runs 1 and 2 in the run records), and each entry is
   worth about 1,200 cells, so even the smallest legal size lands far above
   the plan. ``CACHE_ENTRIES`` is therefore 24, the size nearest the plan, and
   the planned size is corrected to the measured one: about 115,000 cells
   after synthesis at 24 entries. The function is kept whole. The size limit
   is twice that, 230,000 cells. It applies to the synthesized netlist with
   buffers and ties left out, since the tree, the repair buffers, the taps
   and the filler that are added later follow from the layout, and it gives
   no ceiling on placed or routed instances. The table gives
   the units at 32 entries, each synthesized alone with the flow's settings,
   against the plan's estimate.

   .. list-table::
      :header-rows: 1

      * - unit
        - plan
        - measured
        - what dominates
      * - ``cache_array``
        - 15,000
        - 25,200
        - six match read ports and four victim read ports over 2,048 bits
      * - ``scoreboard``
        - 12,000
        - 16,100
        - six 512:1 ready reads, four cached reads, set and clear decode
      * - ``fill_buffer``
        - 3,000
        - 14,400
        - six 64-bit selects over 24 fill stages
      * - ``bypass_network``
        - 7,000
        - 12,300
        - six 64-bit selects over 13 window candidates
      * - ``write_overflow``
        - (not planned)
        - 12,000
        - four rings of 12 writes with free compares (before the 13th slot)
      * - ``backing_bank`` (8)
        - 7,500
        - 21,000
        - 64 slots, drain and merge selects
      * - ``miss_replay``
        - 3,000
        - 9,700
        - miss lists with six inserts, issued-read compares
      * - ``tag_cam``
        - 3,500
        - 9,400
        - six search, four free and four insert compares
      * - ``replacement``
        - 1,200
        - 4,200
        - four ordered victim picks over five classes
      * - others
        - 3,100
        - 2,100
        - source stage, AHB, counters, crossings


Replacement
===========

Each entry has a valid bit and a two-bit use count. An insert sets the count
to 1, whatever a gain or a halving on that edge would do. An entry matched by
at least one registered T1 match in a cycle gains one (saturating at 3) on the
next edge. Every count is halved, after the gain, on the sixteenth edge after
the edge on which the synchronized reset ends, and on every sixteenth edge
after that (when a free running four-bit counter that starts at zero reads
15).

In every cycle the replacement unit chooses four distinct victims for the
inserts of the next edge but one, and registers them. The candidates are taken
in order of class, then of entry index: invalid entries, then use counts 0, 1,
2 and 3, and victim j is the j-th candidate. After reset victim j is entry j.
The four entries registered on the previous edge, which the inserts of the
coming edge will use, are excluded. Bus j uses victim j, whether or not the
other buses insert. The victims are registered both as indices and one-hot, so
that the victim read ports of the data array need no decode.

Scoreboard
==========

The scoreboard keeps ready and cached bits for all 512 tags. Ready is set by
an insert and cleared by a free. Cached means that the value is held in the
cache and its backing write is still owed, which is the tag-indexed view of
the CAM's valid dirty entries. It is set by an insert whose entry is dirty
(``insert_dirty``), and cleared by the eviction of the victim's old tag, by a
clean insert of the tag, or by a free. When an insert and a clear meet on one tag,
the insert wins. After reset, ready is set
for tags 0 to 63, the registers that rename maps at reset (32 architectural
integer registers for each of the two threads), and clear for every other tag.
A read of such a tag misses and returns whatever its bank holds, so a
callee-saved register that was never written still gets an operand. Cached is
clear after reset.

The dead-write filter reads the cached bit of each freed tag in FR1, so the
count needs no CAM search. A free whose tag has its cached bit set counts one
dead write, and so does a free that drops a pending backing write from an
eviction register, a slot or an overflow queue. At most one of the two holds
for a tag. The filter registers these counts at the end of the FR1 cycle and
sums them in the next cycle into ``dead_write_increment``, which saturates at
7. For a free on the bus in cycle c, the counts are staged at c+2 and the
increment is registered at c+3.

Resets
======

``rst_n`` and ``hresetn`` are asynchronous at the port. Each is synchronized in
its own domain by two flops and then applied synchronously, two edges after the
pin changes; ``test_mode`` bypasses the synchronizers. Where gated registers
have a reset value (the scoreboard groups, CONTROL and the core's copy of the
mode bits), the synchronized reset is ORed into their clock-gate enable, so
they clear too. The other gated registers hold data only (cache entries, CAM
tags, write-buffer slots, overflow slots, the banks' write and fill
registers, the counter snapshots) and have no reset, since the valid bits that
qualify them clear.

While the core is in reset every valid bit clears (window, pipeline, CAM, miss
queues, reads, fills, write buffers, overflow queues), ready and cached take
their reset values, ``iq_stall`` is high, and sources get neither hit nor miss.
The SRAM contents are kept. ``wb_valid`` and ``rn_free_valid`` must be low
until ``iq_stall`` has fallen, because the east edge cannot refuse a transfer.
The core's copy of the mode bits takes its reset value and is reloaded from
CONTROL after the reset. It only ever holds its reset value or a value that
CONTROL has held. After a core reset it takes CONTROL's current value with the
reload at the latest.

A fabric reset alone leaves the core running with its current mode bits. It
sends nothing to the core, and a CONTROL or COMMAND write already in flight
still reaches it. A core reset alone completes a waiting counter read with
zero (or with the snapshot, if the core took it just before the reset), and
makes later counter reads complete at once with zero until the fabric side
sees the reset end.

The control request toggle only changes in two ways. A send flips it and
loads the crossing copy of CONTROL and COMMAND on the same ``hclk`` edge, and
no send is made while the fabric is in reset or sees the core in reset. While
the fabric sees the core in reset it holds the toggle low, and the edge that
clears it loads the crossing copy with the value CONTROL takes on that edge
and no COMMAND bit. The core may take that change as one more request, also
after its own reset has ended, and then loads a value of CONTROL early. The
snapshot request toggle is cleared by a fabric reset, and the fabric ignores
the answer to that change.

Minimum reset lengths: ``rst_n`` low for 16 ``clk`` cycles, and ``hresetn`` low
for 4 ``hclk`` cycles. We count the edges of each clock from the first one that
samples its reset pin low. The synchronized core reset is applied on ``clk``
edges 3 to 18 and the fabric reset on ``hclk`` edges 3 to 6. The core takes a
toggle change on the fourth ``clk`` edge after it at the latest (the first
synchronizer flop may resolve late), and the fabric sees a change from the
core on the third ``hclk`` edge after it at the latest.

* The core sets its reset flag on ``clk`` edge 3. The fabric sees it within
  three ``hclk`` edges (12 ns), and a send on the last edge before that reaches
  the core's copy within four ``clk`` edges more. That is ``clk`` edge 17 at
  the latest, inside the core reset, so the core drops that word even if the
  clearing edge changes it. The core reset also covers its own synchronizer
  and the clock-gate latch. 16 cycles (18.3 ns) cover all of these, and the
  fabric reloads CONTROL once it sees the reset end.
* The fabric reset covers its own synchronizer and the clearing of the
  snapshot toggle. The core answers every request toggle within a few cycles,
  even in reset, so it never waits for the fabric side and needs no view of
  its reset.

At power-up every flop starts in an unknown state, and each domain may do
anything on the first two edges of its clock, before its synchronized reset
acts. That includes a change of a request toggle with an unknown word, so
both clocks must start within 8 ns of each other (two ``hclk`` cycles).

* If ``hclk`` starts last, its second edge comes at most 12 ns after the first
  ``clk`` edge, before ``clk`` edge 12. Whatever the fabric sends on its first
  two edges reaches the core's copy by ``clk`` edge 15, inside the core reset,
  and from its third edge the fabric sends only CONTROL's own values.
* If ``clk`` starts last, its third edge comes at most 10.3 ns after the first
  ``hclk`` edge, before ``hclk`` edge 4. From that edge the core's reset flag
  is set and its acknowledge toggles follow their requests, and the fabric
  sees both by ``hclk`` edge 6, the last with its reset applied.

Either reset may be released first, and a longer reset changes none of this.

Floorplan
=========

The outline is a rectangle with its long edges west and east, in the ratio
1.4 to 1, sized for 48% utilization from the measured cell and macro area. The
planning figures were about 8,200 um2 of cells and 1,870 um2 of SRAM, for a
core near 123 um east-west by 172 um north-south. The RTL is frozen at
commit cae3e57, whose synthesis at 24 entries gives 16,708.155 um2 of cells
and 1,872.640 um2 of SRAM (run 6 of the run records). At 48% and 1.4 to 1
these give a core of 166.320 by 233.010 um, on the site and row grid, and a
die of 170.640 by 237.330 um with a margin of 2.16 um. This outline is fixed
and does not grow, and the positions below scale with it. Later RTL changes
need a reason from a report, a review or a failing test. Coordinates run from the south-west corner of
the core.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip (x < 15 um)
     - T0 and T1 registers, FR1 and FR2, ``iq_stall``; source-tag and
       hit/miss pins grouped by slot in the middle third of the edge, freed
       tags just north of them
   * - west of centre, mid-height
     - tag CAM, right behind the west strip; miss queues, schedulers and the
       issued-read tags between the CAM and the array
   * - north-west corner (x < 35 um)
     - scoreboard, west of the north SRAM row
   * - centre
     - cache array, bit-sliced, with the one-hot read and write selects
       running north-south across the 64 slices and the read data leaving
       east; its local density is kept below the rest, since it is
       congestion-bound
   * - north and south edges, from x = 35 um eastward
     - SRAM banks 0 to 3 flush with the north edge and 4 to 7 flush with the
       south edge (mirrored), each with an 8 um channel on its west side,
       where its pins are; bank logic just inside each row
   * - east strip (the east 20 um)
     - WB1 to WB3, the T3 and T4 registers and selects, F1 to F3; east pins
       interleaved by bit (for bit i, the four ``wb_data`` bits beside the six
       ``ex_opnd_data`` bits) over the whole edge on M4 and M6
   * - south-west corner
     - AHB subordinate, counters, crossings and reset synchronizers; AHB,
       clock, reset and scan pins on the west half of the south edge, on M5
       and M7

The SRAM macro is 8.36 by 28 um, with all its signal pins on its west edge on
M4 and an obstruction over M1 to M4. A row of four with its channels takes
4 x (8.36 + 8) = 65.4 um, so a row from x = 35 um ends near 100 um and leaves
more than 15 um of the east edge clear.

The pins are 24 nm squares on a 96 nm pitch, as tall as an M4 wire, and the
bank positions follow the tracks. Each row sits off the placement-row grid by
the few nanometres that put an M4 track through the middle of every pin, and
each bank moves east by whole sites until its pins lie between two M5 tracks,
at least 4 nm clear of both. A track through the middle lets the router leave
each pin on M4 along the track. With the tracks 6 nm off the middle, as in
run 10, the access wire overhung the pin and broke the M4 rectangles-only and
end-of-line rules, and the router fell back to vias up to M5. The detailed
router cleaned every other part of the block and stalled on 8,404 violations,
all at the banks' pins. The detailed router also found no path to pins that
had an M5 track along their edge. The rows under the banks are cut with a
1 um halo, so the offset costs no site.

Global placement pads every cell by one site on each side, and the cache
array by two, so that no 5.4 um tile is packed much past 80% cell area.
Without padding a sixth of the tiles ended over 80% and the detailed router
left twice as many markers per tile there as elsewhere (run 8 of the run
records). The placer's routability mode may raise its target density only
to 0.70 as it inflates crowded cells: uncapped, it packed the bank logic
and the overflow queues to 80 to 90% in 128 tiles while the cache array
spread at a quarter (run 14), and the first detailed-routing pass left 15%
more violations than with the cap (run 15). Global routing keeps back half
of M2, 45% of M3, a quarter of M4 and M5 and a tenth of M6 and M7, because
the cells' pin access needs the lower layers and the long wires belong on
M4 to M7. A clock net that the global router sends round crowded edges
(guides over twice its pins' half-perimeter and 20 um) is routed again on
the whole track supply, since a branch of the tree sent round the
scoreboard's columns clocked its gates 110 ps late (run 15).

Clocks, test and power
======================

``clk`` drives about 18,000 flops and the sixteen SRAM clock pins through one
tree; the SRAM clock pins hang on the register tree, so the banks see the
same arrival as their registers. ``hclk`` has a small tree of its own. Clock
gates sit on each cache entry, each write-buffer slot, each overflow slot,
each scoreboard row group and the wide pipeline stages, with ``scan_en`` on
the test enable.

Both trees are built for the slow corner in BUFx12f buffers, with the clock
wires estimated on M5 and leaf clusters of at most 10 sinks within 30 um. The
tree builder puts its root at the sinks' centre, so the flow adds repeaters
every 25 um from the ``clk`` pin to the root, and one buffer at the ``hclk``
pin. The tree builder would put the SRAM clock pins on a macro tree of their
own, clocked well ahead of the flops, so the flow takes them off before the
tree and drives each bank's ``wclk`` and ``rclk`` from a BUFx16f each, placed
as near the pins as the rows allow and fed from the nearest leaf of the
register tree. The scan chains are then stitched again in leaf order, which
keeps most shift hops under one leaf and saves their hold buffers.

.. list-table::
   :header-rows: 1

   * - clock tree target
     - limit
     - reason
   * - insertion delay of ``clk`` at SS
     - at most 500 ps
     - the 5% derate acts on the clock paths that two flops do not share;
       500 ps keeps that pessimism near 25 ps on the longest such pair
   * - skew of ``clk`` at SS, flops only
     - at most 80 ps
     - 7% of the period, which the setup repair can absorb without the hold
       repair growing past the SRAM and scan figures
   * - slew at every clock tree pin at TT
     - at most 60 ps
     - a sharp edge keeps the flops' clock-to-Q and setup near their
       smallest table values at every corner; the sign-off command's
       ``clocks`` check judges it on the extracted layout
   * - SRAM clock pins
     - all 16 on the register tree
     - the bank's address and data registers meet its pins with hold only
       where the arrivals match

Setup and hold are repaired at SS and FF together once the tree is built,
with the constraints read again so that port budgets count from the built
tree.

The tree builder judges its wires on its M5 estimate, which does not see
the long lower-layer wires that feed a corner of the core. Extracted, the
event counters, which fill the south-west corner about 60 um from the
tree buffers that feed their leaves, are clocked 44.6 ps after the mean
of the ``clk`` registers at SS on average, and up to 64.8 ps (run 17). So the finishing stage
balances the routed tree once: every tree buffer whose registers are all
clocked more than 30 ps after the mean, at SS on the timing ECO's
extracted parasitics, takes its SLVT twin. The twin has the same outline
and pins, so no wire changes. 30 ps lies outside the bulk of the
registers (in run 17, 96% of the flops between 420 and 470 ps, about the
mean of 446.5 ps), so only whole late branches are swapped.

Every flop is a scan flop (SDFH has no reset pin, so every reset is
synchronous). The flow stitches 16 chains by location, each within one clock
domain; the fabric domain has its own chain, and no chain ends on a
synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 followpins, M5 and M6 straps at 5.4 um, M7 straps at 21.6 um and an M8
and M9 mesh at 10.8 um. Every M9 strap is a supply pin and runs the full
height of the block. Each SRAM has a macro grid of its own, which takes the
place of the core's M5 and M7 straps over the bank: three M5 pairs at 2.7 um
that cross all of the bank's M4 rails, and one M7 pair that meets the M8 mesh
above. The static drop must stay within 3% (21 mV) on each rail.

The load comes from the sign-off power of run 7 (flow of commit 3e50582),
93.3 mW at TT with the activity of the workload test, or 133 mA per rail at
0.7 V. Sign-off counts each SRAM at its Liberty power in that workload
(4.84 mW) plus 1.5 mW for its array at 875 MHz. The eight banks therefore
draw more than half of the current from 5% of the core, and the standard
cells draw the rest at about 1.65 uA per um2.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current per rail
     - area
   * - block
     - 93.3 mW
     - 133 mA
     - 38,754 um2 (core)
   * - one bank
     - 6.34 mW
     - 9.1 mA
     - 234 um2
   * - eight banks
     - 50.7 mW
     - 72 mA
     - 1,873 um2
   * - standard cells
     - 42.6 mW
     - 61 mA
     - 36,882 um2

Run 7's grid had its M8 and M9 at 21.6 um, eight pins a net, and no M7 strap
over banks 2, 3, 6 and 7. It dropped 30.6 mV (4.37%) on VDD and 27.9 mV
(3.98%) on VSS, both worst at bank 2, while standard cells away from the banks
saw 2 to 6 mV. The 9 mA of bank 2 came down the M7 straps 4.5 and 8 um beyond
its edges, ran 8 to 14 um along five M6 straps, and entered through the one M5
strap over the bank, by five two-cut V5 vias, and along up to 5 um of each M4
rail. Making one level ideal at a time (its metal and the via above it, at
1/1000 of the kit's resistance) shows where the 30.6 mV were taken:

.. list-table::
   :header-rows: 1

   * - level made ideal
     - VDD drop at bank 2
   * - none
     - 30.6 mV
   * - M8 and V8
     - 28.3 mV
   * - M7 and V7
     - 23.1 mV
   * - M6 and V6
     - 14.6 mV
   * - M5 and V5
     - 12.6 mV
   * - M4 and V4
     - 22.3 mV
   * - M1 to M3 and their vias
     - 28.6 mV

The supply entry is therefore designed from the banks. A top meets the pins
from its own straps on the Pad layer, which cross every M9 strap anywhere
along the block. At 10.8 um there are 15 VDD and 16 VSS pins, feeding about
8.6 mA each on average, and no point lies more than 5.4 um of M8 from a pin of
its net. Every bank has a pin of each net within 2 um of its edges and three
M8 straps of each net across it. Over the bank, the M7 pair takes the current
straight down from M8 to the M6 straps, and the three M5 pairs give each net
15 V5 vias and cut the M4 runs to at most 1.4 um.

.. list-table::
   :header-rows: 1

   * - supply pins (M9, 1.6 um wide, y from 2.151 to 235.179 um)
     - centre x from the die's south-west corner
   * - VSS, 16 pins
     - 4.16 + 10.8 k um, k = 0 to 15
   * - VDD, 15 pins
     - 7.36 + 10.8 k um, k = 0 to 14

The figures below were measured with OpenROAD's static analysis
(``analyze_power_grid``) on run 7's final database with the grid rebuilt, the
instance power of run 7's sign-off, the kit's sheet and via resistances and
the sources at the M9 pins. On run 7's own grid this gives exactly the
sign-off figures. Each row adds to the one above, and the last is the grid of
commit 64a7c70.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 7
     - 4.37%
     - 3.98%
   * - M8 and M9 at 10.8 um
     - 3.60%
     - 2.94%
   * - one M7 pair over each bank
     - 2.07%
     - 2.40%
   * - three M5 pairs over each bank
     - 1.54% (10.8 mV)
     - 1.57% (11.0 mV)

The sign-off command's ``ir`` check, run on the same database, reads the same
1.54% and 1.57%. Its worst points are no longer in a bank but at the bank
clock buffers in the channel west of banks 0 and 4.

The drop scales with the current, so the block's power may grow evenly by
about 90% before the limit binds. The extra straps lie over the banks alone,
and M6 is unchanged. Along the 28 um of each bank, the straps block 30 of the
174 M5 tracks (9 to 19 in run 7) and 22 or 23 of the 130 M7 tracks, where run
7 had the same over banks 0, 1, 4 and 5 and none over the others. Those are
vertical tracks that end at the core edge. Only the south pins under banks 4
to 6, about 13 a bank on M5 and M7, cross them.

Timing budget
=============

At SS (0.63 V, 100 C) with 5% OCV and 34 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - available
   * - west input to T0 register
     - 1143 - 457 - 34 = 652 ps, less setup and derate
   * - T0 to T1 (CAM, OR, qualify, back to the west strip)
     - about 960 ps after clock-to-Q, setup and derate
   * - T1 register to ``iq_*`` output
     - 652 ps
   * - ``wb_*`` input to WB1
     - 1143 - 571 - 34 = 538 ps, so WB1 sits within 15 um of its pins
   * - T4 register to ``ex_*`` output
     - 1143 - 514 - 34 = 595 ps
   * - SRAM ``rclk`` to fill register
     - 1143 - 34 - 240 ps (218 ps clock-to-output with the 10% derate of a
       typical-only view), less setup
   * - ``hclk`` ports
     - 2,000 ps each way

Port budgets count from the mean clock arrival at the registers. Hold at the
fast corner is repaired after the clock tree; the SRAM pins need about 50 ps
of hold each.

Kit-update margin
-----------------

The late kit update raises the wire capacitance by 10% on M1 to M3 and by 6%
on M4 to M7, and the block must take it by an ECO that changes at most 5% of
its cells. We measured what it costs on run 12's route (flow of commit
a2b76a3, RTL cae3e57), timed at SS in the functional mode twice with the
same extractor: once with the kit's extraction rules and once with the rules
scaled as the update says. The unscaled timing matched sign-off's (-141.6 ps
worst, -13.5 ns in all).

.. list-table::
   :header-rows: 1

   * - path
     - data delay
     - data delay added
     - capture clock later by
     - slack lost
   * - bus 2's overflow-slot gate enables
     - about 990 ps
     - 31 ps (3.2%)
     - 5 ps
     - 26 to 27 ps
   * - dead-write increment (the longest wires)
     - about 1,120 ps
     - 45 ps (4.0%)
     - 5 ps
     - 39 ps

A path that fills the cycle (1,109 ps after the setup uncertainty) with
wires like the dead-write count's therefore loses about 44 ps, less the 5 ps
by which its capture clock moves with it. So the closed block keeps 40 ps of
setup margin at SS, given by the timing ECO's repair, and the update then
needs only the swap of the banned cells and a small repair. The same
what-if raised the total negative slack from -13.5 to -26.9 ns and the slew
misses from 1,767 to 2,449 pins, so the repair of the update must also mend
slew. Hold gains about 4 ps from the slower wires and sets no margin.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``source_stage``
     - T0 tag registers, the qualify, T1 hit/miss registers, FR1 and FR2 free
       registers, ``iq_stall`` register (west strip)
   * - ``tag_cam``
     - entry tags and valid bits; six search ports, four free ports, four
       insert ports with duplicate invalidation
   * - ``cache_array``
     - entry data, four write ports, six one-hot read ports, T2 registers
   * - ``replacement``
     - use counts and the four victims
   * - ``scoreboard``
     - ready and cached bits, six ready read ports, four cached read ports
       for the dead-write filter
   * - ``bypass_network``
     - WB1 to WB3, the window compare, T3 and T4 registers (east strip)
   * - ``fill_buffer``
     - F1 to F3 for every bank (east strip)
   * - ``miss_replay``
     - miss queues, schedulers, issued-read tags for the qualify
   * - ``backing_bank`` (8)
     - write-buffer slots, drain, merge, fill register, one SRAM
   * - ``write_overflow``
     - the four overflow queues, the per-bus feed, the drain favour and the
       stall request
   * - ``dead_write_filter``
     - freed-tag decode per bank and the dead-write count
   * - ``ahb_regs``, ``event_counters``
     - fabric port, mode bits, counters, crossings
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``, ``sram_64x64_1r1w``
     - wrappers

Unit interfaces
===============

Widths use E = ``CACHE_ENTRIES`` and V = clog2(E). Multi-lane signals are
packed with lane k at the k-th field, as at the ports. "Comb" signals are
combinational in the cycle named; all others leave a register. Every unit has
``clk`` and ``reset`` (the core's synchronized reset, active high).

.. list-table:: ``source_stage``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``iq_*``, ``rn_*`` ports
     -
     -
     - top
     - iq outputs registered at T1
   * - ``search_valid``, ``search_tag``
     - out
     - 6, 54
     - tag_cam, scoreboard, miss_replay
     - T0 registers; valid is low in reset
   * - ``cam_hit``
     - in
     - 6
     - tag_cam
     - comb, cycle T0
   * - ``ready_bit``
     - in
     - 6
     - scoreboard
     - comb, cycle T0
   * - ``read_hit``, ``read_stage``
     - in
     - 6, 12
     - miss_replay
     - comb, cycle T0; j of the newest matching read
   * - ``t1_hit``, ``t1_miss``, ``t1_tag``
     - out
     - 6, 6, 54
     - bypass_network, miss_replay, event_counters
     - T1 registers (the same flops as ``iq_hit`` and ``iq_miss``)
   * - ``t1_cache_hit``, ``t1_fill_hit``, ``t1_fill_stage``
     - out
     - 6, 6, 12
     - bypass_network
     - T1 registers: the source matched a CAM entry; it matched an issued
       read, and its j
   * - ``fr1_valid``, ``fr1_tag``, ``fr2_valid``, ``fr2_tag``
     - out
     - 4, 36, 4, 36
     - every core unit
     - FR1 registered at c+1, FR2 at c+2
   * - ``stall_request``
     - in
     - 1
     - write_overflow
     - comb; ``iq_stall`` takes it on the next edge

.. list-table:: ``tag_cam``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``search_valid``, ``search_tag``
     - in
     - 6, 54
     - source_stage
     - T0
   * - ``cam_hit``
     - out
     - 6
     - source_stage
     - comb, cycle T0
   * - ``t1_match``
     - out
     - 6E
     - cache_array, replacement
     - T1 register, one-hot or zero, zero for an invalid source
   * - ``insert_valid``, ``insert_tag``
     - in
     - 4, 36
     - bypass_network
     - comb, cycle W+1 (live WB1 writebacks)
   * - ``victim``
     - in
     - 4V
     - replacement
     - register
   * - ``insert_dirty``
     - out
     - 4
     - scoreboard, write_overflow
     - comb, cycle W+1: HOLD_ENABLE, or bus j's victim is valid and dirty
   * - ``evict_valid``, ``evict_tag``
     - out
     - 4, 36
     - scoreboard, write_overflow
     - comb, cycle W+1: bus j's insert evicts a valid dirty entry that is
       neither freed by FR1 nor inserted again by another bus
   * - ``entry_valid``
     - out
     - E
     - replacement
     - register
   * - ``fr1_valid``, ``fr1_tag``, ``hold_enable``
     - in
     - 4, 36, 1
     - source_stage, event_counters
     -

.. list-table:: ``cache_array``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``t1_match``
     - in
     - 6E
     - tag_cam
     - T1
   * - ``t2_data``
     - out
     - 384
     - bypass_network
     - T2 registers
   * - ``insert_valid``, ``victim``
     - in
     - 4, 4V
     - bypass_network, replacement
     - registered inside at W+2 as the write select for W+3
   * - ``victim_onehot``
     - in
     - 4E
     - replacement
     - register, selects the victim read ports
   * - ``wb2_data``
     - in
     - 256
     - bypass_network
     - WB2 register, written into the array at W+3
   * - ``victim_data``
     - out
     - 256
     - write_overflow
     - comb, cycle W+1: the data of each registered victim

.. list-table:: ``replacement``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``entry_valid``, ``t1_match``
     - in
     - E, 6E
     - tag_cam
     -
   * - ``insert_valid``
     - in
     - 4
     - bypass_network
     - comb, cycle W+1; bus j's victim becomes count 1 at W+2
   * - ``victim``
     - out
     - 4V
     - tag_cam, cache_array
     - register
   * - ``victim_onehot``
     - out
     - 4E
     - cache_array
     - register, the same victims one-hot

.. list-table:: ``scoreboard``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``search_valid``, ``search_tag``
     - in
     - 6, 54
     - source_stage
     - T0
   * - ``ready_bit``
     - out
     - 6
     - source_stage
     - comb, cycle T0
   * - ``insert_valid``, ``insert_tag``, ``insert_dirty``
     - in
     - 4, 36, 4
     - bypass_network, tag_cam
     - comb, cycle W+1
   * - ``evict_valid``, ``evict_tag``
     - in
     - 4, 36
     - tag_cam
     - comb, cycle W+1
   * - ``fr1_valid``, ``fr1_tag``
     - in
     - 4, 36
     - source_stage
     -
   * - ``free_cached``
     - out
     - 4
     - dead_write_filter
     - comb: cached bit of each FR1 tag

.. list-table:: ``bypass_network``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``wb_*``, ``ex_*`` ports
     -
     -
     - top
     - WB1 registered at W+1, ex outputs at T4
   * - ``insert_valid``, ``insert_tag``, ``insert_data``
     - out
     - 4, 36, 256
     - tag_cam, cache_array, replacement, scoreboard, write_overflow
     - comb, cycle W+1: the live WB1 writebacks
   * - ``wb2_data``
     - out
     - 256
     - cache_array
     - WB2 register
   * - ``t1_hit``, ``t1_tag``, ``t1_cache_hit``, ``t1_fill_hit``,
       ``t1_fill_stage``
     - in
     -
     - source_stage
     - T1
   * - ``t2_data``
     - in
     - 384
     - cache_array
     - T2
   * - ``t3_tag``, ``t3_fill_hit``, ``t3_fill_stage``
     - out
     - 54, 6, 12
     - fill_buffer
     - T3 registers
   * - ``fill_hit``, ``fill_data``
     - in
     - 6, 384
     - fill_buffer
     - comb, cycle T3
   * - ``late_increment``
     - out
     - 3
     - event_counters
     - register: hits without an operand at T4
   * - ``fr1_*``, ``fr2_*``
     - in
     -
     - source_stage
     -

.. list-table:: ``fill_buffer``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``bank_fill_valid``, ``bank_fill_row``, ``bank_fill_data``
     - in
     - 8, 48, 512
     - backing_bank
     - fill registers (a+2)
   * - ``t3_tag``, ``t3_fill_hit``, ``t3_fill_stage``
     - in
     -
     - bypass_network
     - T3
   * - ``fill_hit``, ``fill_data``
     - out
     - 6, 384
     - bypass_network
     - comb, cycle T3: stage F(j+1) of bank ``tag[2:0]`` is valid and holds
       row ``tag[8:3]``
   * - ``fr1_valid``, ``fr1_tag``
     - in
     - 4, 36
     - source_stage
     -

.. list-table:: ``miss_replay``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``search_valid``, ``search_tag``
     - in
     - 6, 54
     - source_stage
     - T0
   * - ``read_hit``, ``read_stage``
     - out
     - 6, 12
     - source_stage
     - comb, cycle T0, against the reads registered at t, t-1, t-2
   * - ``t1_miss``, ``t1_tag``
     - in
     - 6, 54
     - source_stage
     - T1
   * - ``bank_blocked``
     - in
     - 8
     - write_overflow
     - comb
   * - ``read_waiting``
     - out
     - 8
     - write_overflow
     - register: the bank's miss list is not empty
   * - ``read_valid``, ``read_row``
     - out
     - 8, 48
     - backing_bank
     - read address registers (a)
   * - ``conflict_increment``
     - out
     - 4
     - event_counters
     - register
   * - ``fr1_*``, ``fr2_*``
     - in
     -
     - source_stage
     -

.. list-table:: ``backing_bank`` (parameter ``BANK``)
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``feed_valid``, ``feed_row``, ``feed_data``
     - in
     - 4, 24, 256
     - write_overflow
     - comb: bus j feeds a write for this bank; taken if ``pair_free[j]``
   * - ``pair_free``
     - out
     - 4
     - write_overflow
     - comb: bus j's pair has a free slot, counting the slot drained this
       cycle
   * - ``favour``
     - in
     - 4
     - write_overflow
     - register: the favoured buses of the drain pick
   * - ``read_valid``, ``read_row``
     - in
     - 1, 6
     - miss_replay
     - read address register (a); the SRAM samples it at a+1
   * - ``fill_valid``, ``fill_row``, ``fill_data``
     - out
     - 1, 6, 64
     - fill_buffer
     - fill register (a+2)
   * - ``free_valid``, ``free_row``
     - in
     - 4, 24
     - dead_write_filter
     - FR1 tags of this bank
   * - ``drop_count``
     - out
     - 3
     - dead_write_filter
     - comb: slots dropped by frees this cycle

.. list-table:: ``write_overflow``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``evict_valid``, ``evict_tag``, ``insert_dirty``
     - in
     - 4, 36, 4
     - tag_cam
     - comb, cycle W+1
   * - ``victim_data``
     - in
     - 256
     - cache_array
     - comb, cycle W+1
   * - ``insert_valid``, ``insert_tag``, ``insert_data``
     - in
     - 4, 36, 256
     - bypass_network
     - comb, cycle W+1 (the write-through source)
   * - ``feed_valid``, ``feed_row``, ``feed_data``
     - out
     - 32, 24, 256
     - backing_bank
     - comb; ``feed_valid`` bit 4b+j is bus j's feed for bank b
   * - ``pair_free``
     - in
     - 32
     - backing_bank
     - comb; bit 4b+j
   * - ``favour``
     - out
     - 4
     - backing_bank
     - register: bus j's queue was not empty and no queue was longer in
       the cycle before
   * - ``bank_blocked``
     - out
     - 8
     - miss_replay
     - comb: an overflow queue holds a write for the bank
   * - ``read_waiting``
     - in
     - 8
     - miss_replay
     - register
   * - ``stall_request``
     - out
     - 1
     - source_stage
     - comb: an overflow queue holds STALL_LEVEL or more entries, or a
       bank with a waiting read is blocked
   * - ``overflow_increment``
     - out
     - 3
     - event_counters
     - register (the lost writes of each bus)
   * - ``drop_count``
     - out
     - 3
     - dead_write_filter
     - comb
   * - ``hold_enable``, ``stall_level``, ``fr1_*``
     - in
     -
     - event_counters, source_stage
     -

.. list-table:: ``dead_write_filter``
   :header-rows: 1

   * - signal
     - dir
     - width
     - partner
     - timing
   * - ``fr1_valid``, ``fr1_tag``
     - in
     - 4, 36
     - source_stage
     -
   * - ``free_valid``, ``free_row``
     - out
     - 32, 24
     - backing_bank
     - comb; bit 4b+j: FR1 lane j is a tag of bank b
   * - ``free_cached``
     - in
     - 4
     - scoreboard
     - comb, cycle c+1; counted and registered inside at c+2
   * - ``bank_drop_count``, ``overflow_drop_count``
     - in
     - 24, 3
     - backing_bank, write_overflow
     - comb, cycle c+1; registered inside at c+2
   * - ``dead_write_increment``
     - out
     - 3
     - event_counters
     - register at c+3, the sum of the counts staged at c+2, saturating at 7

The mode bits reach the core units from ``event_counters`` as
``count_enable``, ``hold_enable`` and ``stall_level``. ``hit_increment`` and
``miss_increment`` are the population counts of ``t1_hit`` and ``t1_miss``.
The conflict, overflow and late increments leave a register in their units,
and the dead-write increment leaves the second of the two registers in
``dead_write_filter``. ``event_counters`` registers all six once more before
the counters add them, so a free on the bus in cycle c that drops a write is
counted on edge c+5. The edge on which each counter shows its event is given
in AHB-Lite registers and event counters, section Core side.
