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

The picture is the finished database of run 7 (flow of commit 3e50582),
without the power grid: SRAM banks in two rows along the north and south
edges with their pin channels on the west side, issue-queue pins on the west
edge, writeback and operand pins on the east edge, fabric and test pins on
the south edge, and the signal wiring of the first routing pass over the
whole core. It was made by `make picture-final` and reduced to 400 pixels
and 16 colours.

## Targets and results

Figures come from the run named in the last column; runs are listed in
[runs/runs.rst](runs/runs.rst). The layout figures are from run 7 (RTL of
commit cae3e57, flow of commit 3e50582), which reached a GDS with its
detailed routing stopped after the first pass. Sign-off figures are from the
whole `signoff run signoff/register_cache.toml --record` on commit 3e50582
with that build (the `signoff` column). Nothing is signed off: that run
fails routing, lvs, drc, electrical, slack, clocks and ir, each listed with its
figure and cause in `signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| hit operands per cycle | at least 6 | 6 | bench `+test=workload`, signoff |
| writebacks per cycle | at least 4 | 4 | same |
| peak backing reads per cycle | at least 8 | 8 | same |
| hit/miss latency | at most 1 cycle | 1 | same |
| hit operand latency | at most 4 cycles | 4 | same |
| conflict-free miss latency | at most 7 cycles | 7 | same |
| coverage (lines, branches) | 90% each | 100%, 100% (677 lines, 174 branches; one saturation branch excluded) | signoff `coverage` |
| mutants (all, control) | 85%, 70% | 28 of 30 (93.3%), 20 of 20 | signoff `mutants` |
| netlist equal to the RTL and to synthesis; gate-level bench | proved or passed | pass | signoff `equiv`, `rtl`, `gatesim` |
| size | about 50,000 instances planned; corrected to about 115,000 synthesized cells at 24 entries, at most 230,000 | 116,529 synthesized (117,801 placed, 127,458 routed) | run 7 |
| start utilization | 48% | 47.95% | run 7, `make signoff-checks` |
| outline | 1.4:1, long edges west and east | core 166.320 x 233.010 um, die 170.640 x 237.330 um | run 7 |
| utilization, routed | at most 70% | 55.91% | run 7, `make signoff-checks` |
| SLVT cells | at most 28% | 13.5% (17,259 of 127,458) | same |
| setup at SS, func, placed | WNS no worse than -57 ps | -6.0 ps (TNS -24.8 ps) | run 7 |
| setup at SS after the tree, after global routing | met at sign-off | -9.3 ps, +2.3 ps | run 7 |
| setup, every mode and corner, extracted | no negative slack | -101.9 ps at SS (func), 490 endpoints | signoff `slack` |
| hold, every mode and corner, extracted | no negative slack | -7.6 ps at FF, one endpoint (`scan_in[14]`) | same |
| clk insertion, skew at SS, extracted | at most 500 ps, 80 ps | 442.7 ps, 75.1 ps | run 7, `make signoff-checks` |
| clock-pin slew at TT | at most 60 ps | 93.6 ps at 10 of 18,404 register clock pins | signoff `clocks` |
| registers on port paths near the mean arrival | 5% of the period | pass | same |
| global routing overflow | none | 0 | run 7 |
| detailed routing | clean | 109,112 violations after the first pass (stopped there) | run 7 |
| routing rules, shorts, opens | none | 85,206 rule markers, 12,763 shorts, 0 opens; no signal above M7 | signoff `routing` |
| DRC, LVS | clean | fail: 18 rules on the sampled windows, 3,557 shorts | signoff `drc`, `lvs` |
| slew, capacitance | Liberty's limits | slew over 320 ps at 2,168 to 3,279 pins, nearly all scan enable | signoff `electrical` |
| static IR drop | 3% per rail | 4.37% VDD, 3.98% VSS, at bank 2 | signoff `ir` |
| antennas | none | 0 nets, 0 pins (`check_antennas`; signoff: the kit has no antenna rules) | run 7 |
| banned cells of the kit update | within 5% of instances (ECO budget) | 0 of 127,466 (final DEF) | run 7, `scripts/banned_cells.py` |

## What is closed and what is open

The RTL is frozen at commit cae3e57 with 16,708 um2 of synthesized cells and
1,873 um2 of SRAM. At 48% and 1.4 to 1 these give a core of 166.320 by
233.010 um and a die of 170.640 by 237.330 um, which `flow/floorplan.tcl`
now holds fixed. Later RTL changes need a reason from a report, a review or a
failing test.

Closed: the specification and interface (doc/), the RTL of every unit at full
size, the reference model, the self-checking bench with its twelve runs, the
coverage and mutant bars, the constraints for both modes, and every flow
stage from synthesis to GDS, each run on the full design in run 7. A whole
`signoff run` has been recorded (`runs/signoff.csv`), and the own checks of
`make signoff-checks` pass on run 7's final database, each seen to reject a
faulty copy (`make signoff-checks-fault`).

Open:

* Detailed routing does not finish. The bank rule mended the stop of run 6
  (no DRT-0255 in run 7), but the first pass leaves 109,112 violations, and
  the second pass ran at about 85 minutes, so run 7 stopped the router after
  the first pass (`DROUTE_END_ITER=0`) and took the unfinished routing to
  GDS and sign-off. The global router's usage is 80 to 100% of its adjusted
  capacity over most of the core (runs/07_congestion.png): the block needs
  fewer wires or more tracks. The shorts (3,557 in LVS), the DRC failures,
  the scan-enable slews and most of the setup misses (-101.9 ps against +2.3
  ps at global routing) come from that wiring
  (runs/07_routed_pass.rst).
* The timing ECO stage has not run on the design: run 7 passed the routed
  database through it (`ECO_REPAIR=0`), since its own detailed routing would
  repeat the 50-minute first pass and leave the same violations.
* The static IR drop is 4.37% on VDD and 3.98% on VSS at bank 2, against 3%;
  the supplies enter through eight M9 pin shapes. The grid is not yet
  changed.
* The block has more than twice the planned 50,000 instances even at the
  smallest legal size of 24 entries: 116,529 cells at synthesis, 117,801
  placed and 127,458 routed. The specification corrects the plan to the
  measured size, about 115,000 synthesized cells, and records each unit
  against the plan (section Sizes and margins). This size is what fills the
  routing tracks.
* Clock-pin slew at TT passes 60 ps at 10 register clock pins (93.6 ps), all
  on the gated clock of `g_bank[3]`'s `previous_data`, whose flops lie up to
  100 um apart. The tree stage has since changed (commit 00a56d5: smaller
  leaf clusters, repeaters from the clock pins, a buffer for each SRAM clock
  pin). On run 7's placed database it cut the pins over 60 ps on the flow's
  estimate from 247 to 115 and the hold buffers from 4,917 to 4,258, but it
  has not been routed, and the estimate still shows that gated net.
* After the tree, the worst setup endpoints are the enables of the overflow
  entries' clock gates, which are clocked 200 ps ahead of the flops that
  drive them. Repair at global routing met them; the lasting fix is an
  enable that is ready a cycle earlier, or gates clocked later.
* The mutant draw leaves two survivors: an AHB read-data select that no
  legal AHB-Lite transfer can show, and the reset of the victim registers in
  `replacement`, which by our reasoning no output shows within the interface
  contract. The bench sees that mutant only through an assertion, and the
  mutant run leaves assertions out.
* The hand-off views other than the GDS and the netlist (abstract LEF,
  Liberty timing models, SPEF by corner) are not yet built by make.
* The late kit update (ECO) has not been started. The cells that it bans
  (the smallest-drive SLVT four-input AOI and OAI) are not used: 0 of
  127,466 instances of run 7's final DEF, against a budget of 5%
  (`scripts/banned_cells.py`).
* The Murphi protocol models run by `make model` outside CI (about nine
  minutes); the pipeline model does not reach a read that merges a buffered
  write or a read blocked by an overflow queue at its size
  (model/FINDINGS.rst).

The block is one flat level with no hardened partition, so there is no
flat timing across a hierarchy to run: the sign-off timing is the whole
design's.

## Building and testing

The tools the project needs are installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`, which it
installs.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the unit tests (`make unit`),
`signoff run signoff/register_cache.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make xcheck`), the flow through global placement
(`make place`), the floorplan and scan target check (`make check-floorplan`)
and the early sign-off on the placed database (`make ci-early`). From a clean
checkout with an empty HOME it passed 7 of 7 steps in 25 minutes on this
machine (commit e75318f, beside the whole sign-off run); the commits after it
change only documents, run records and `signoff/pending`.

Other targets:

| target | what it does |
|---|---|
| `make unit` | unit tests of every module and of the reference model |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, banks, pins, taps, power grid and scan flops |
| `make place` | global placement, scan stitching, setup repair, placed timing report |
| `make cts` | clock trees, chains in leaf order, setup and hold repair at SS and FF |
| `make grt` | global routing on M2 to M7 with repair, antennas, congestion map |
| `make route` | detailed routing and the routed timing report |
| `make eco` | timing ECO on the routed database with extracted parasitics |
| `make finish` | filler, supply and row checks, final database, DEF and netlist |
| `make gds` | GDS of the final database, checked against the DEF |
| `make signoff` | all of the above, `signoff run` in full, and the own checks |
| `make signoff-checks` | own checks: SLVT share, utilization by stage, clock insertion and skew, SRAM clock pins, banned cells, floorplan targets, scan shift and the four-state check on the final netlist |
| `make signoff-checks-fault` | each own sign-off check run on a faulty copy, which it must reject |
| `make check-floorplan` | utilization, channels, pin sides, bank orientation, chains, layers |
| `make xcheck`, `make xcheck-fault` | four-state reset simulation, RTL and netlist; and on RTL with a reset taken out |
| `make scan-check`, `make scan-check-fault` | shift through every chain of the placed netlist; and on copies with a broken and a short chain |
| `make model` | Murphi models of the write, free, miss and replay ordering |

Each stage saves its database in `build/register_cache` and is run again
only when the content of its inputs or of its settings changes. Two
settings serve a run whose routing is left unfinished: `DROUTE_END_ITER`
(the last detailed-routing iteration, 64 by default) and `ECO_REPAIR=0`
(the ECO stage passes the routed database on unrepaired). Run 7 used
`make gds DROUTE_END_ITER=0 ECO_REPAIR=0`; every later make of that build
needs the same settings, or the stages from routing on run again. Run 7
took, on this machine: synthesis 6.5 minutes on 12 threads (run 6; its
netlist was reused), floorplan under a minute and placement 37 minutes on
12 threads, the trees 31 minutes and global routing 26 minutes on 8, the
first detailed-routing pass 58 minutes on 10 (about 46 GB of memory), the
extracted report 4.5 minutes, the ECO stage and its report 7 minutes,
filler and GDS one minute, and the whole `signoff run` 67 minutes with 8
cores.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | one module per file; `register_cache.sv` is the top |
| tb/ | reference model, testbench, SRAM model |
| tests/ | unit tests, four-state check, scan check |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | floorplan and scan target check |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, registers, integration notes, design review |
| model/ | Murphi models |
| runs/ | run table, run records and the layout picture |
