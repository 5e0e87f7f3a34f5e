============================
Register cache: verification
============================

The block is verified at its ports. The testbench ``register_cache_tb`` drives
the block and the reference model ``register_cache_model`` with the same
inputs and compares them on every ``clk`` edge: ``iq_hit``, ``iq_miss``,
``iq_stall``, ``ex_opnd_valid``, and the operand data wherever the model knows
the value. The model follows *Register cache and bypass scoreboard:
specification* cycle by cycle, including the replacement rule, so a different
victim shows as a different hit or miss.

The bench also keeps its own account of rename. Every writeback carries a
value that is never used again, and every operand is compared with the newest
writeback of its tag. Each source must be answered exactly one edge after it
is registered, and each hit must deliver at T4 unless its producer broke the
wake-up contract. Missed sources are replayed every three cycles, as the issue
queue does. The AHB-Lite manager shares the bus with a second subordinate that
adds wait states, so the block also sees address phases held by another
subordinate's data phase.

Runs
====

The sign-off command builds the bench once and runs it once for each entry of
the bench's plusargs in ``design.json``. ``+test=`` picks the sequence of
cases, and ``+seed=`` the random stream. Cases are named by their label in
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusargs
     - content
   * - ``+test=workload``
     - Eight reads on one edge, long-lived values, 1,500 cycles of six hits
       and four writebacks per cycle, misses of the long-lived values, and
       mixed traffic. Prints the bench figures.
   * - ``+test=directed +seed=1``
     - Pipeline, free and miss cases, from ``victim_old_tag`` to
       ``miss_queue_starvation``.
   * - ``+test=overflow +seed=2``
     - Write buffers, overflow queues and the stall, from ``one_bank_burst``
       to ``beyond_contract``.
   * - ``+test=resets +seed=3``
     - The design from its own start state (``reset_gates_closed``), the first
       inserts after a core reset (``first_inserts``), each reset alone and
       both together in mid-traffic, test mode, and a reset in every cycle of
       a counter read.
   * - ``+test=ahb +seed=4``
     - Register map, wait states and ERROR responses (``registers``), reads
       right behind CONTROL writes (``register_sequences``), counters, sticky
       bits and snapshots, mode changes.
   * - ``+test=random +seed=5`` to ``+seed=7``
     - Fourteen rounds of random traffic each, with mode changes and resets
       between rounds and the counters checked after every round.
   * - ``+test=stall_split +seed=12``
     - Four writebacks a cycle to one bank until ``iq_stall`` rises, then
       exactly the 32 writebacks that the stall bound allows, split over the
       buses in ten ways at STALL_LEVEL 1 and 2: all on one bus, one a cycle
       on two buses, and on all four buses for one to eight cycles with one
       bus taking the rest. OVERFLOW_COUNT and STATUS.OVERFLOW must read zero,
       and every value is read back from its bank once the cache has dropped
       it.
   * - ``+test=blocked_read +seed=13``
     - The held-read stall at STALL_LEVEL 2 in write-through. Bus 1 writes
       one value a cycle to bank 0, and bus 0 two more at the start, which
       take two of the bank's drains. Bus 1 is then left with both slots of
       its pair valid and one write in its overflow queue, and that queue
       stays at one write because bus 1 takes every drain of the bank. Once
       it has held a bank-0 write for eight cycles, a source of tag 320, a
       bank-0 value that is only in its bank, misses and is queued behind
       it. The stream pauses while ``iq_stall`` is high. ``iq_stall`` must
       stay low until the miss is queued and then rise, and the source must
       have its operand after two or more replays and within 355, the bound
       of *Register cache and bypass scoreboard: specification* (Miss and
       replay). The run prints the replays and the cycles with ``iq_stall``
       high.
   * - ``+test=power_up +seed=14 +hclk_start_ns=6 ...``
     - Power-up from a random value in every flop, with ``clk`` from time
       zero, the first ``hclk`` edge at 6 ns and both resets released at
       18.5 ns, each at its minimum length. ``iq_stall`` must fall on the
       edge after the synchronized reset ends and stay low while the queues
       are empty, and the counters must count from reset with CONTROL's
       reset value. Then 28 power cycles at the minimum lengths, with either
       reset released first by up to 12 ns, at both phases of ``clk``
       against ``hclk``. Before each, CONTROL is written once or twice with
       STALL_LEVEL 2, which the core may take ahead of its reload and which
       shows nothing while the queues are empty.
   * - ``+test=power_up +seed=15 +clk_start_ns=6 +hclk_start_ns=0.5 ...``
     - The same with ``clk`` starting last, so that ``hresetn`` is released
       11.5 ns before ``rst_n``.

The two ``power_up`` runs also pass ``+verilator+rand+reset+2`` and
``+verilator+seed+5`` to the simulator, which fill every flop, memory and
uninitialised bench variable with random values at time zero and fix which
start state that is. The reference model and the bench set their own state
before use.

Coverage and mutants
====================

The sign-off command's coverage and mutants checks on commit 981d942 reached
100% of lines and of branches, and caught 28 of 30 drawn mutants and 20 of 20
in control logic. The one branch left out of
coverage is the saturation of the dead-write increment, which the sign-off
configuration excludes with its reason.

Two mutants survive. Neither changes a port under a legal input sequence, so
no test of the bench can catch them. ``first_inserts`` and
``register_sequences`` were written to reach them, and they pass with either
mutant in place.

**Reset of the one-hot victims** (``replacement``, the ``victim_onehot`` half
of the victim registers loses its reset). The one-hot victims are read in two
places: the use-count load of the inserted entry, which is qualified by
``insert_valid``, and the victim read ports of the data array, whose word the
eviction register takes but feeds on only with a valid eviction. The mutant
differs from the design only in a cycle that follows an edge with the core
reset high. That edge also clears the WB1 valid bits, so ``insert_valid`` is
low in the whole cycle and no valid eviction starts. The next edge without
reset loads both copies of the victims from the same choice, which depends on
the entry valid bits, the use counts and the exclusion register, and on no
victim register. A writeback reaches WB1 one edge after its bus cycle, so even
one driven in the last cycle with ``iq_stall`` high, which the contract
forbids, is inserted with victims chosen after the reset. The mutant is
therefore equivalent under every input sequence. The sign-off command left
its proof undecided within its time limit, so it counts as a survivor. The
assertion in ``replacement`` that both copies agree fails on it, but the
mutant runs leave assertions out.

**Read-data select of the snapshot word** (``ahb_regs``, the select of STATUS
and the counters stuck at 1). ``hrdata`` in the data phase of any other
transfer than ID, CONTROL, STATUS or a counter would then carry the snapshot
word instead of zero, but only while ``snapshot_ready`` is set. That flag is
set only by an edge at which a STATUS or counter read was waiting with
``hreadyout`` low. AHB-Lite holds HREADY at the ``hreadyout`` of the
subordinate that owns the data phase, so that edge also leaves the
address-phase registers on the waiting read, where the mutant changes
nothing. The flag clears on the edge that ends the read, which is the edge
that takes the next transfer's address. Only a manager that raised HREADY
while the block holds its data phase could show the mutant, and AHB-Lite
does not allow that.
