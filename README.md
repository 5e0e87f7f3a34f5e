# Duqm-RC register cache and bypass scoreboard

`register_cache` is the integer register cache and bypass scoreboard of one
core of a 96-core server CPU, in SystemVerilog, on ASAP7 at 875 MHz. Six
source tags arrive on its west edge every cycle and are answered hit or miss
one cycle later; a hit's operand leaves on the east edge four cycles after the
tag. Four writebacks per cycle fill a write-back cache of `CACHE_ENTRIES`
entries in flops, which evicts into a backing register file of eight 64x64
1R1W SRAM banks holding all 512 physical registers of two SMT threads. Values
freed while still cached are never written to their bank. An AHB-Lite port on
the fabric clock holds the mode bits and the event counters.

![finished block](runs/final.png)

The picture is run 17's finished database: run 16's detailed route of the
RTL of commit aa9db87, the RTL before the three mends below, taken to the
GDS without the timing ECO, drawn without the power grid by
`flow/picture.tcl` (`PICTURE_STAGE=final`) and reduced to 400 pixels and 16
colours. SRAM banks stand in two rows along the north and south edges with
their pin channels on the west side, issue-queue pins on the west edge,
writeback and operand pins on the east edge, fabric and test pins on the
south edge.

## Targets and results

Nothing is signed off. Each figure names the run that made it; runs are
listed in [runs/runs.rst](runs/runs.rst). The function figures (bench,
coverage, mutants) are of the current RTL, from `signoff run --only
lock,design,bench,coverage,mutants` on commit 981d942, and the bench's 16 of
16 from commit 2c668e5. The layout figures of the current RTL (commit
d954115) are run 25's: it laid the block out from synthesis with the flow
of commit 885700e, which routes it once, and routed it clean in one route and took it through the finishing stage to
the GDS; sign-off and the views have not run on it. Runs 20 to 24
were of the same RTL, and their build folders are gone. Every
figure of an earlier run is of older RTL (runs 14 to 19: commit aa9db87;
the section below says which RTL each earlier run used) and does not stand
for the current RTL. The sign-off figures of run 18 come from `signoff run
signoff/register_cache.toml --record -j 8` on run 16's clean route of that
RTL, taken to the GDS through the finishing stage's clock balance and
without the timing ECO (`make gds ECO_REPAIR=0`; runs/18_clock_balance.rst).
That run passes routing, DRC, LVS, IR drop, clock-pin slew and the
port-register skew, and misses setup, hold and slew, which
`signoff/pending` lists with run 19's figures.

| target | limit | measured | source |
|---|---|---|---|
| hit operands per cycle | at least 6 | 6 | bench `+test=workload`, signoff |
| writebacks per cycle | at least 4 | 4 | same |
| peak backing reads per cycle | at least 8 | 8 | same |
| hit/miss latency | at most 1 cycle | 1 | same |
| hit operand latency | at most 4 cycles | 4 | same |
| conflict-free miss latency | at most 7 cycles | 7 | same |
| coverage (lines, branches) | 90% each | 100%, 100% (one saturation branch excluded) | signoff `coverage`, commit 981d942 |
| mutants (all, control) | 85%, 70% | 28 of 30 (93.3%), 20 of 20 | signoff `mutants`, commit 981d942 |
| largest overflow queue under the stall contract, one bank, every split of the writebacks | at most `OVERFLOW_DEPTH` (14) | 13 at STALL_LEVEL 1, 14 at 2 (round-robin drain: 24 and 25) | `make overflow-bound` |
| netlist equal to the RTL and to synthesis; gate-level bench | proved or passed | pass | signoff `equiv`, `rtl`, `gatesim` |
| size | about 50,000 instances planned; corrected to about 115,000 synthesized cells at 24 entries, at most 230,000 | 119,165 synthesized (118,820 placed, 128,928 after the tree, 129,512 after global routing) | run 25, stage reports |
| start utilization | 48% | 49.2%, missed (48.4% at the outline's freeze; listed in `signoff/pending`) | run 25, floorplan report |
| outline | 1.4:1, long edges west and east | core 166.320 x 233.010 um, die 170.640 x 237.330 um | run 7 |
| utilization, routed | at most 70% | 57.91% (129,512 cells, 20,442 um2) | run 25, stage report |
| SLVT cells | at most 28% | 13.4% | same |
| setup at SS, func, placed | WNS no worse than -57 ps | -4.4 ps (TNS -26.8 ps) | run 25 |
| setup at SS after the tree, after global routing | met at sign-off | +40.3 ps after the tree's repair (margin 40 ps), hold +1.4 ps at SS and +1.6 ps at FF (margin 8 ps); +13.7 ps after global routing and its setup repair (margin 30 ps; one endpoint under the margin), with no hold repair there (hold -22.2 ps at SS, -24.2 ps at FF, left to the finishing stage's swaps) | run 25, stage reports |
| setup, every mode and corner, extracted | no negative slack | -102.3 ps at SS (func and shift), 434 of 38,596 endpoints, -9.26 ns, on the route without the timing ECO | signoff `slack`, run 18 |
| hold, every mode and corner, extracted | no negative slack | -33.6 ps at FF (30 endpoints), -25.6 ps at TT, -24.7 ps at SS, on scan inputs | same |
| clk insertion, skew at SS, extracted | at most 500 ps, 80 ps | 466.8 ps, skew 75.4 ps over 18,664 flops (earliest 391.3 ps), with the clock balance's 37 SLVT tree buffers (run 17 without it: 487.0 ps, 95.7 ps) | run 18, the recipe of `make signoff-checks` run by hand |
| clock-pin slew at TT | at most 60 ps | 42.0 ps, none of 18,738 register clock pins over | signoff `clocks`, run 18 |
| registers on port paths near the mean arrival | 5% of the period (57.1 ps) | 39.9 ps at SS, 48.9 at TT, 56.6 at FF (0.5 ps inside), at the head of scan chain 0, a counter flop (run 17 without the clock balance: 58.6, 60.4, 62.3 ps) | same |
| global routing overflow | none | 0 after the first global route, with M2 and M3 held back by half (M2 64.5%, M3 76.6%, M4 52.9%, M5 63.4%, M6 37.9%, M7 40.8% of the adjusted capacity; 2,074,652 um); after the repairs' incremental routes, 8 vertical edges one track over the adjusted capacity, in the scoreboard's column among its group clock nets | run 25 |
| detailed routing | clean | 0 violations after the eighth pass of the one route (73,130 after the first; 3 h 42 min on 14 threads, 45.3 GB peak) | run 25, router log |
| setup and hold at SS and FF, routed, before the finishing stage | met at sign-off | setup -88.7 ps (TNS -3.34 ns) at SS, +305.3 ps at FF; hold -24.8 ps at SS, -20.8 ps at FF | run 25, stage report |
| setup margin at SS kept for the kit update | 40 ps (specification, Timing budget, Kit-update margin) | not met: +40.3 ps after the tree's repair, +13.7 ps after global routing's, -88.7 ps routed | run 25, stage reports |
| routing rules, shorts, opens | none | pass: no rule violation, short or open; no signal above M7 | signoff `routing`, run 18 |
| DRC, LVS | clean | pass: no rule fails on the sampled windows; no short or open | signoff `drc`, `lvs`, run 18 |
| slew, capacitance | Liberty's limits | slew over 320 ps at 1,903 pins at SS, worst 0.97 ns on loads of one placement buffer, a BUFx2; capacitance met | signoff `electrical`, run 18 |
| static IR drop | 3% per rail | 1.24% VDD, 1.17% VSS | signoff `ir`, run 18 |
| antennas | none | 0 nets, 0 pins (`check_antennas`; signoff: the kit has no antenna rules) | run 7 |
| banned cells of the kit update | none after the ECO | 0 of 127,886 instances (run 18's final DEF); 0 after the trial ECO | run 18, `scripts/banned_cells.py` |
| cells changed by the kit update's ECO | at most 5% | 3,837 of 127,878 (3.00%), up to global routing; what-if setup at SS -131.2 ps against -102.3 ps | trial on run 18, `scripts/eco_changes.py` |
| hand-off views | built by make | GDS, netlists, abstract LEF, Liberty at SS, TT and FF, SPEF by corner, SDC by mode and pin order, each checked against the database | `make views` on run 18's database |

## What is closed and what is open

The RTL was frozen at commit cae3e57 with 16,708 um2 of synthesized cells and
1,873 um2 of SRAM. At 48% and 1.4 to 1 these give a core of 166.320 by
233.010 um and a die of 170.640 by 237.330 um, which `flow/floorplan.tcl`
now holds fixed. Later RTL changes need a reason from a report, a review or a
failing test. Five have been made since, each with its reason, cases, tests
and an independent review in the design review:

* each overflow queue is a ring of 13 slots holding at most 12 writes
  (commit a6963ba, section Spare overflow slot), so that the slot clock-gate
  enables come from two flops and not from the push decision;
* the dead-write filter registers its inputs once before the sum (commit
  f29879e, section Dead-write count stage), so that the count's adder tree
  and saturation get a cycle of their own, and a dead write shows in its
  counter one edge later;
* each bank drains first the slots of the buses whose overflow queue was
  the longest in the cycle before, and each queue holds 14 writes in a
  ring of 15 (section Favoured drain and held-read stall), so that no write
  is lost under the stall contract, whatever buses carry the writebacks;
* `iq_stall` also rises while a bank's queued read waits on an
  overflow-queue write for its bank (same section), so that a missed
  source is delivered at STALL_LEVEL 2 under a steady write stream;
* the fabric clears the control request toggle only while it sees the core
  in reset, on the edge that loads the crossing copy with CONTROL, and
  sends nothing in its own reset (section Control handshake across resets),
  so that the core never loads a CONTROL value that was not written after
  a power-up at the minimum reset lengths. The two clocks must now start
  within 8 ns of each other, and `hclk` must run for 8 cycles after
  `rst_n` rises (integration notes, Clocks and resets).

The last three are in commits f2674ad and 316d412 (merged in d954115). With
the first two, synthesis gave 117,712 cells and 16,884 um2 (start
utilization 48.4%); with all five it gives 119,165 cells and a start
utilization of 49.2% (run 20). Runs up to 12 are on the RTL of commit
cae3e57, run 13 on the spare slot alone, runs 14 to 19 on the first two
changes, and run 20 on all five. The reference model and the bench's
counter-snapshot case now count every event on the edge at which the RTL
shows it (the latency table of the register description, Core side); before
commit aa9db87 the model counted dead writes, conflicts and late operands
one edge early, and the compare allowed one edge of lag, which hid it.

Closed: the specification and interface (doc/), the RTL of every unit at full
size, the reference model, the self-checking bench with its twelve runs, the
coverage and mutant bars, the constraints for both modes, and every flow
stage from synthesis to GDS. The RTL of commit aa9db87 is routed clean (run 16) and,
without the timing ECO, passes sign-off's routing, DRC, LVS, IR-drop,
clock-pin slew and, with the finishing stage's clock balance, port-register
skew checks, and every own check, the clk skew included (run 18). A whole
`signoff run` is recorded in `runs/signoff.csv` (run 18).

Open:

* The layout of the current RTL. Run 25 routed it clean in one route (8
  passes, 3 h 42 min). On the extracted route setup is -88.7 ps at SS (TNS
  -3.34 ns), and hold -24.8 ps at SS and -20.8 ps at FF: routing took
  about 100 ps from the worst path's estimate, more than the margins of 40
  ps after the tree and 30 ps at global routing. The worst paths end at
  scoreboard group-ready bits and group clock-gate enables, through chains
  of OR4 cells that are already SLVT and long wires, which the finishing
  stage's threshold swaps cannot mend; a larger cell there needs its nets
  routed again. The finishing stage's 21 SLVT tree buffers and 1,044
  faster and 406 slower cells took setup to -20.5 ps at SS (TNS -23.1 ps)
  and hold to -16.7 ps, on the stage's own extracted timing
  (runs/25_rebuild.rst). The last finished layout is
  of the RTL of commit aa9db87 (runs 16 to 19), before the last three
  changes above, and has the three faults that they mend, so those faults
  stay open until a signed-off layout carries the mends. What remains on
  the current RTL: `make signoff` on run 25's GDS, the views and the kit
  update, and a repair round with routing for the setup and hold paths
  that the swaps leave.
* The finishing stage's timing trim (`flow/trim.tcl`, threshold swaps that
  keep every wire) on run 25's route leaves setup at -20.5 ps and hold at
  -16.7 ps (65 paths under its 5-ps margin), at cells that no swap can
  change. A route whose timing misses by more than swaps can mend needs a
  repair round with routing.
* The clock tree on run 21's one-pass route (extracted, SS, before the
  clock balance): clk registers clocked from 399.7 to 507.7 ps, against the
  limits of 500 ps of insertion and 80 ps of skew. The route still had its
  violations, so the figure says little of a finished route; it is to be
  read again on run 25's route.
* The start utilization is 49.2% of the frozen core against the
  specification's 48%, which the floorplan check holds within one point.
  The three mends add about 1,450 cells and the outline stays as frozen at
  RTL freeze, so the item is listed in `signoff/pending` and the check
  prints it as a miss.
* The overflow depth rests on an exhaustive search of one bank's write
  path without frees. Writes to several banks and frees during a burst are
  argued in the specification but not shown either way, and a search of
  two banks did not finish (design review, Favoured drain and held-read
  stall). The depth of 14 equals the largest queue of one bank at
  STALL_LEVEL 2, so an extra write in either case would be lost. The
  bound of 355 replays for a held read is coarse.
* The power-up rule of the control handshake holds only with the two
  clocks starting within 8 ns of each other and `hclk` at 250 MHz. The
  review found that below about 165 MHz a send made just before the fabric
  sees a core reset lands after it (still with a value of CONTROL), and
  that below about 60 MHz the fabric can miss a core reset of the minimum
  length. The top-level `power_up` runs catch the old RTL only on a few
  random starts (seed 5 of 24 tried), since the others fail a few percent
  of the time.
* The timing ECO of the older RTL (run 19): its whole-block route ended
  clean in 16 passes (5 h 24 min on 12 threads, 44.2 GB;
  runs/19_eco_reroute.rst). On that database signoff's `slack` and
  `electrical` items (run with `--only`) read setup -324.3 ps at SS at 32
  endpoints, hold -11.4 ps at SS at one scan input, and 836 pins over the
  320 ps slew limit at SS. The worst path, `wb2_tag[9]` into a scoreboard
  group's cached bit, spends 0.62 ns in one OR4x1 driving a long wire: the
  repair judged the nets on the route before, and the whole-block route
  laid new metal on nets that it had not touched.
* The figures in the table above for setup, hold and slew are run 18's,
  without the ECO; `signoff/pending` holds run 19's.
* The clock tree: the event counters fill the south-west corner, about 60
  um from the tree buffers that feed their leaves, and were clocked 44.6
  ps after the clk registers' mean at SS on average, up to 64.8 ps, so the
  clk skew (95.7 ps, against 80) and one port register (58.6 ps, against
  57.1) missed in run 17. The finishing stage swaps to SLVT every tree
  buffer whose registers are all clocked more than 30 ps after the mean
  (`flow/clock_vt.tcl`, 37 buffers on this route), which keeps every wire.
  In run 18 the skew is 75.4 ps and the port register passes at every
  corner, but at FF by only 0.5 ps (56.6 ps against 57.1), since the
  faster cells do not shorten the long wires. Moving the counters' tree
  buffers, which would, needs their clock nets routed again and has not
  been tried.
* The SRAM clock buffers still stand 27 um from their pins, since the bank
  channels hold no rows.
* The late kit update (banned cells, raised wire capacitance) is built as
  an ECO on a copy of the closed database (`make kit-eco`), with its own
  sign-off configuration, as the note "Register cache: the late kit update"
  describes. With no closed database yet, it has run as a trial up to
  global routing, on run 17's and then run 18's final database: on run
  18's the raised capacitance takes 28.9 ps from the worst setup path at
  SS (-131.2 against -102.3 ps; run 17: 33.3 ps), inside the 26 to 39 ps
  from which the specification derives the timing ECO's 40 ps margin
  (Timing budget, Kit-update margin); its repair meets its own margin and
  hold on the stage's estimates, and it changes 3,837 of 127,878 standard
  cells (3.00%, at most 5%). Its detailed route is the whole block's from
  the guides, as for the timing ECO (`ECO_ROUTE_WHOLE`). No banned cell is
  in the database, before or after.
* The hand-off views are built by `make views` and checked, on run 18's
  final database; the ECO database's views wait for it. The timing
  model's output hold is optimistic (up to 366 ps at `hrdata[29]` at SS),
  and the integration notes say which paths must be timed flat.
* Release 1.0 waits for a closed database.
* Two mutants survive, an AHB read-data select and the reset of the victim
  registers in `replacement`. Neither can show at the ports of a legal
  transfer sequence (doc/verification.rst). Two bench runs were added that
  try them through the ports (`first_inserts`, `register_sequences`); they
  pass and catch other mutants, not these two.
* The Murphi protocol models run by `make model` outside CI; all 16 of
  its runs passed on commit 206f8a4 (two threads each, about 26 minutes
  in all). The pipeline model follows the favoured drain and the held-read
  stall at reduced sizes (one bank, two buses, queues of 4 and 5), with
  two runs in which stream tags keep a queue busy, and a seeded fault for
  each change. It has no several banks, no full sizes and no held read
  with frees, and it still does not reach a read that merges a buffered
  write. The message model still takes a stall to last at most three
  cycles, which a held-read stall can exceed (model/README.rst,
  model/FINDINGS.rst).

The block is one flat level with no hardened partition, so there is no
flat timing across a hierarchy to run: the sign-off timing is the whole
design's.

## Building and testing

The tools the project needs are installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`, which it
installs. The stages that run the detailed router load jemalloc (Debian's
`libjemalloc2`, `JEMALLOC` in the make file) and stop if it is missing.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the unit tests (`make unit`),
`signoff run signoff/register_cache.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make xcheck`) and its fault run, the overflow
depth search (`make overflow-bound`), the flow through global placement
(`make place`), the floorplan and scan target check (`make check-floorplan`)
and the early sign-off on the placed database (`make ci-early`). The
sign-off function checks and the placement run side by side on four threads
each, and each step's log is printed whole when it ends. From a clean
checkout with an empty HOME it passed 8 of 8 steps in 16.9 minutes (1,015 s)
on commit 8f7c734, at lowered priority beside the finishing stage; the
commits after it change only documents and run records.

Other targets:

| target | what it does |
|---|---|
| `make unit` | unit tests of every module and of the reference model |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, banks, pins, taps, power grid and scan flops |
| `make place` | global placement, scan stitching, setup repair, placed timing report |
| `make cts` | clock trees, chains in leaf order, setup and hold repair at SS and FF |
| `make grt` | global routing on M2 to M7 with electrical and setup repair (no hold repair: hold is repaired after the tree, and the finishing stage's threshold swaps meet what routing takes), antennas, congestion map |
| `make route` | detailed routing and the routed timing report, with the router's database after each pass in `route_passes` |
| `make route-continue` | the detailed route on from its last written pass (or `ROUTE_CONTINUE_FROM`, named `drt_iterN.odb`), pass by pass until it is clean or the next pass would end after `ROUTE_HOURS` (5 by default), from the schedule's pass `ROUTE_FIRST_PASS` (by default the one after), into `routed.odb` and a new `drt_iterN.odb` in `route_passes`, and the routed timing report; the nets whose wires touch a pin in a worker box without its access point are routed again (`flow/pin_crossings.py`) |
| `make eco` | the routed database and its extracted parasitics as the finishing stage's input (`eco.odb`, `eco.spef`); with `ECO_REPAIR=1`, timing ECO on it with extracted parasitics and incremental global routing (`eco_grt.odb`), then, in a stage of its own, detailed routing of the whole block again from the guides, with the router's database after each pass in `eco_passes` |
| `make eco-continue` | with `ECO_REPAIR=1`, the ECO's detailed route on from its last written pass (or `ECO_CONTINUE_FROM`), as `make route-continue` does, for at most `ECO_ROUTE_HOURS`, into `eco.odb` |
| `make finish` | clock balance (the late branches of the register tree in SLVT), timing trim by threshold swaps that keep every wire, filler, supply and row checks, final database, DEF and netlist |
| `make gds` | GDS of the final database, checked against the DEF |
| `make signoff` | all of the above, `signoff run` in full, and the own checks, for the closed database and for its ECO |
| `make signoff-checks` | own checks: SLVT share, utilization by stage, clock insertion and skew, SRAM clock pins, banned cells, floorplan targets, scan shift and the four-state check on the final netlist |
| `make signoff-checks-fault` | each own sign-off check run on a faulty copy, which it must reject |
| `make check-floorplan` | utilization, channels, pin sides, bank orientation, chains, layers |
| `make xcheck`, `make xcheck-fault` | four-state reset simulation, RTL and netlist; and on RTL with a reset taken out |
| `make scan-check`, `make scan-check-fault` | shift through every chain of the placed netlist; and on copies with a broken and a short chain |
| `make model` | Murphi models of the write, free, miss and replay ordering |
| `make overflow-bound` | exhaustive search of one bank's write path under the stall contract, which fails if an overflow queue passes `OVERFLOW_DEPTH` |
| `make kit-eco` | the late kit update as an ECO on the closed database, in `build/register_cache_eco`, with the own check (`KIT_ECO_ROUTE=0` stops before detailed routing) |
| `make kit-eco-check`, `make kit-eco-fault` | no banned cell left and at most 5% of the cells changed; and each check of the update on a faulty input |
| `make signoff-eco` | `signoff run` of the ECO's configuration and its own check (part of `make signoff`) |
| `make views`, `make views-eco` | hand-off views of the closed database in `build/register_cache/views` and of the ECO database in `build/register_cache_eco/views`: GDS, netlists with and without physical cells, abstract LEF, Liberty at SS, TT and FF (one corner a session), SPEF by corner, SDC by mode, pin order, with their own check and a timing correlation (`VIEWS_DB` names another database) |
| `make views-fault` | the views check on a faulty copy of each view, which it must reject |

Each stage saves its database in `build/register_cache` and is run again
only when the content of its inputs or of its settings changes. Global
routing, detailed routing, the timing ECO and the kit update's ECO run on
14 threads whatever `NUM_CORES` says (`ROUTE_CORES` in the make file), the
other stages on `NUM_CORES` (8 by default), since the repairs and the
routers repeat exactly only at one thread count. The detailed router runs
under jemalloc and its batches of workers still peak at about 44 GB, on 8
threads as on 12, so the routing stages need the machine alone
(runs/15_density_cap.rst, runs/23_eco_continue.rst).

The block is routed once. The repairs before routing keep margins for what
routing takes from their estimates (setup 40 ps and hold 8 ps after the
tree, setup 30 ps at global routing), and after the route only the
finishing stage's timing trim (`flow/trim.tcl`) changes cells, by threshold
swaps that keep every wire. The detailed route took 3 h 42 min on 14
threads (run 25), which with the stages before it fills most of a working
session, so the router writes its database after each
pass (`build/register_cache/route_passes`) and `make route-continue` routes
on from the last one, pass by pass, for at most `ROUTE_HOURS` (5 by
default). Each continuation first runs one pass over the whole block that
routes only the nets without wires and finds the violations, and costs about
as much as the route's first pass; `make route-continue` has not yet run.

The timing ECO on the routed database (`ECO_REPAIR=1`; 0 by default, which
passes the routed database through the ECO stage unrepaired) ends its first
session with the global routes of the changed nets and routes in detail in
a second one (`flow/eco_route.tcl`), since under jemalloc the global router
stopped with signal 11 as it started incremental on a routed database. That
second session takes the wires off every signal net and routes the whole
block again from the guides, since an incremental route on the routed
block stopped on DRT-1231 at pins of nets that the ECO had not touched
(`flow/route_changed.tcl`). It therefore costs a second whole route, and
lays new metal on nets that the repair did not judge: the ECO of the older
RTL ended at -324.3 ps of setup that way (run 19). `make eco-continue` goes
on with that route as `make route-continue` does with the first. The
layout of the current RTL does not use the ECO's repair or its
whole-block route (`flow/eco.tcl` with `ECO_REPAIR=1`,
`flow/route_changed.tcl`), which last ran with the scripts of commit
0c06aaa (run 22); they stay in the tree, and CI does not run them. The
continuation (`flow/eco_route.tcl` with `ECO_ROUTE_CONTINUE`,
`flow/pin_crossings.py`), which `make route-continue` shares, last ran
with the scripts of commit 6b9af62 (run 23).

Two settings serve a run whose routing is left unfinished:
`DROUTE_END_ITER` (the last detailed-routing iteration, 64 by default) and
`ROUTE_END_ITER` (the same for the first detailed route alone, by default
`DROUTE_END_ITER`). Every later make of that build must give the same
settings, or the stages from routing on run again.

Stage times of run 25, from the stage logs and file times (15 cores of an
AMD EPYC, 47 GB):

| stage | time | threads |
|---|---|---|
| synthesis | 5 min 37 s | 8 |
| floorplan | 19 s | 8 |
| placement | 32 min (with CI beside it) | 8 |
| clock trees with their repairs, and report | 13 min and 1.5 min | 8 |
| global routing with its repairs, and report | 38.5 min and 2 min | 14 |
| detailed routing, first pass | 44 min 43 s, 44.6 GB | 14 |
| detailed routing, passes 2 to 4 | 67 min 56 s, 56 min 06 s, 35 min 35 s, 45.3 GB | 14 |
| detailed routing, passes 5 to 8 | 7 min 58 s, then 2 to 5 min each | 14 |
| routed stage report with extraction | about 8 min | 14 |
| finishing stage (clock balance, trim, filler), GDS | about 9 min, 1 min | 8 |
A whole `signoff run` took 66 minutes on 8 cores (run 18, on another
machine).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | one module per file; `register_cache.sv` is the top |
| tb/ | reference model, testbench, SRAM model |
| tests/ | unit tests, four-state check, scan check |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | own checks (floorplan, sign-off items, views, kit update, change count), fault drivers, wiring by unit |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, registers, integration notes, design review, verification, the kit-update ECO note |
| eco/ | make rules of the kit-update ECO |
| model/ | Murphi models and the overflow depth search |
| runs/ | run table, run records, the layout picture, and probes of tool behaviour (`runs/probes/`) |
