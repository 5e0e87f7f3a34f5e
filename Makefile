# register_cache physical flow

DESIGN      := register_cache
DESIGN_JSON ?= design.json
SDC         ?= constraints/flow.sdc
SDC_FILES   := $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
BUILD       ?= build/$(DESIGN)
NUM_CORES   ?= 8
# Global routing, detailed routing and the timing ECO run on 14 threads,
# whatever NUM_CORES says: the repair and the routers repeat exactly only at
# one thread count, and the detailed router's first pass, which visits the
# whole core even in an ECO, covered a fifth of it in 33 minutes on 4
# threads (runs/12_routed.rst). The router's peak memory comes from its
# batches of workers, not its threads: 44.5 GB on 8 threads (run 23) as on
# 12 (runs 16 and 22), so one core of the 15 is left for the rest.
ROUTE_CORES := 14
# The stages that run the detailed router load jemalloc (Debian package
# libjemalloc2). Under the C library's allocator the router's resident size
# did not fall between its batches of workers: 32.0 GB at 30% of run 14's
# first pass and 47.7 GB at its peak, with 5 GB in swap. Under jemalloc the
# same pass stood at 10.7 GB at 30%, with the same violations. The batches'
# own peaks remain (42.9 GB in an ECO's first pass), so nothing large runs
# beside these stages (runs/15_density_cap.rst).
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER_ALLOCATOR = LD_PRELOAD=$(or $(wildcard $(JEMALLOC)),$(error $(JEMALLOC) is missing: install libjemalloc2))
TIMING_DRIVEN ?= 1
# Last detailed-routing iteration: 64 routes to the end; a smaller number
# stops early and passes on a routed database with the violations left.
DROUTE_END_ITER ?= 64
# The same for the first detailed route alone. The timing ECO routes the
# whole block again from the guides, so the first route serves only as the
# wiring that the ECO's repair is judged on, and a route stopped after its
# first passes, with every net wired, can serve.
ROUTE_END_ITER := $(or $(ROUTE_END_ITER),$(DROUTE_END_ITER))
# 1 runs the timing ECO's repair on the routed database, whose detailed
# route then takes the whole block again from the guides (flow/eco_route.tcl)
# and costs a second whole route: the ECO of run 19 ended at -324.3 ps of
# setup, since that route laid new metal on nets that the repair had not
# judged. By default (0) the routed database passes through the ECO stage
# unrepaired: the repairs before routing keep margins for what routing
# takes, and the finishing stage's threshold swaps keep every wire.
ECO_REPAIR ?= 0

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco finish gds signoff signoff-checks signoff-checks-fault \
	picture picture-final route-continue eco-continue check-floorplan check-floorplan-fault ci-function ci-early clean FORCE

all: place check-floorplan picture

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("$(1)") or []))' $(DESIGN_JSON) 2>/dev/null)
RTL := $(call design_list,files)
RTL_INCLUDE := $(call design_list,inc)

# Tools
OPENROAD = env FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) NUM_CORES=$(NUM_CORES) TIMING_DRIVEN=$(TIMING_DRIVEN) \
	DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_REPAIR=$(ECO_REPAIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# Synthesis
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin: keeping it out leaves DFFHQN flops for the swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_WORK = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	@mkdir -p $(BUILD)
	@test -n "$(RTL)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@flow/stamp.sh $@ $(RTL) $(wildcard $(addsuffix /*,$(RTL_INCLUDE))) flow/config.mk \
	  -- "$(RTL)" "$(RTL_INCLUDE)" "$(DONT_USE)" "$(TOOL_VERSIONS)"

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	rm -rf $(ORFS_WORK)
	env -u MAKEFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory \
	  -f $(FLOW_HOME)/Makefile synth \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  VERILOG_FILES="$(abspath $(RTL))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDE))" \
	  SDC_FILE=$(abspath $(SDC)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@grep -m1 -E '^ +[0-9]+ +[0-9.]+ +cells$$|cells$$' $(BUILD)/synth_stat.txt | sed 's/^ */synth: /'

# Floorplan: outline, macros, pins, taps, power grid and scan flops
FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_order.tcl \
	flow/pdn.tcl flow/scan_swap.tcl

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@flow/stamp.sh $@ $(BUILD)/synth.v $(FLOORPLAN_SCRIPTS) -- "$(TOOL_VERSIONS)"

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl
	@cat $(BUILD)/reports/floorplan.rpt

# Placement, scan stitching and the placed timing report
PLACE_SCRIPTS = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl \
	flow/check_place.sh

place: $(BUILD)/placed.odb

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS) \
	  -- "TIMING_DRIVEN=$(TIMING_DRIVEN)" "$(TOOL_VERSIONS)"

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl
	$(OPENROAD) -log $(BUILD)/logs/place_report.log flow/place_report.tcl
	flow/check_place.sh $(BUILD)

# Clock trees, with setup and hold repair at SS and FF
CTS_SCRIPTS = flow/setup.tcl flow/cts.tcl flow/clock_gates.tcl flow/scan_reorder.tcl

cts: $(BUILD)/cts.odb

$(BUILD)/cts.stamp: $(BUILD)/placed.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/placed.odb $(SDC_FILES) $(CTS_SCRIPTS) -- "$(TOOL_VERSIONS)"

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl
	STAGE=cts $(OPENROAD) -log $(BUILD)/logs/cts_report.log flow/stage_report.tcl

# Global routing, with repair on routed parasitics
GRT_SCRIPTS = flow/setup.tcl flow/grt.tcl flow/grt_layers.tcl

grt: $(BUILD)/grt.odb

$(BUILD)/grt.stamp: $(BUILD)/cts.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/cts.odb $(SDC_FILES) $(GRT_SCRIPTS) -- "$(TOOL_VERSIONS)"

$(BUILD)/grt.odb $(BUILD)/routed.odb $(BUILD)/eco_grt.odb $(BUILD)/eco.odb route-continue eco-continue: private override NUM_CORES := $(ROUTE_CORES)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/grt.log flow/grt.tcl
	STAGE=grt $(OPENROAD) -log $(BUILD)/logs/grt_report.log flow/stage_report.tcl

# Detailed routing
ROUTE_SCRIPTS = flow/setup.tcl flow/droute.tcl

route: $(BUILD)/routed.odb

$(BUILD)/route.stamp $(BUILD)/routed.odb: override DROUTE_END_ITER = $(ROUTE_END_ITER)

$(BUILD)/route.stamp: $(BUILD)/grt.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/grt.odb $(ROUTE_SCRIPTS) -- "DROUTE_END_ITER=$(DROUTE_END_ITER)" "$(JEMALLOC)" "$(TOOL_VERSIONS)"

# The router writes its database after each pass in ROUTE_PASSES/0, and
# `make route-continue` routes on from the newest of them (or from
# ROUTE_CONTINUE_FROM), pass by pass, into routed.odb and a new
# drt_iterN.odb in a folder of its own, stopping before a pass that would
# likely end after ROUTE_HOURS (flow/eco_route.tcl, ECO_ROUTE_CONTINUE).
# A continued route that ends with markers left writes routed.odb all the
# same; the stage report then says how many.
ROUTE_PASSES = $(abspath $(BUILD)/route_passes)
ROUTE_HOURS ?= 5

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(ROUTE_PASSES)
	env $(ROUTER_ALLOCATOR) ROUTE_SNAPSHOT_DIR=$(ROUTE_PASSES)/0 $(OPENROAD) -log $(BUILD)/logs/droute.log flow/droute.tcl
	STAGE=routed $(OPENROAD) -log $(BUILD)/logs/routed_report.log flow/stage_report.tcl

ROUTE_CONTINUE_FROM ?= $(lastword $(shell ls -tr $(ROUTE_PASSES)/*/drt_iter*.odb 2>/dev/null))
ROUTE_CONTINUE_PASS = $(shell echo $(notdir $(ROUTE_CONTINUE_FROM)) | sed -n 's/^drt_iter\([0-9]*\)\.odb$$/\1/p')
# The pass of the router's schedule that the continuation goes on with, by
# default the one after its database's. Pass 2 (rip-up of every net at
# offset -5) took 16,408 violations only to 15,083 in 65 minutes of run 16,
# and pass 3 (rip-up of the nets at violations) took those to 1,010 in 37
# (run 12: 15,331, 13,983, 564), so a continuation from pass 1 may go on
# with ROUTE_FIRST_PASS=3.
ROUTE_FIRST_PASS ?= $(shell expr $(ROUTE_CONTINUE_PASS) + 1)
route-continue:
	@test -n "$(ROUTE_CONTINUE_FROM)" || { echo "route-continue: no pass of the route to go on from"; exit 1; }
	@test -n "$(ROUTE_CONTINUE_PASS)" || { echo "route-continue: $(ROUTE_CONTINUE_FROM) is not named drt_iterN.odb"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(ROUTE_CONTINUE_FROM) $(BUILD)/route_resume.odb
	env $(ROUTER_ALLOCATOR) ECO_ROUTE_IN=$(BUILD)/route_resume.odb ECO_ROUTE_OUT=$(BUILD)/routed.odb ECO_ROUTE_REPORT=droute \
	  ECO_ROUTE_CONTINUE=1 ECO_ROUTE_FIRST_PASS=$(ROUTE_FIRST_PASS) ECO_ROUTE_HOURS=$(ROUTE_HOURS) \
	  ROUTE_SNAPSHOT_DIR=$(ROUTE_PASSES)/$(words $(wildcard $(ROUTE_PASSES)/*)) \
	  $(OPENROAD) -log $(BUILD)/logs/route_continue.log flow/eco_route.tcl
	STAGE=routed $(OPENROAD) -log $(BUILD)/logs/routed_report.log flow/stage_report.tcl

# Timing ECO on the routed database: the repair and its incremental global
# routing, then the detailed routing of the nets that it left without wires,
# each redone only when its own inputs change
ECO_SCRIPTS = flow/setup.tcl flow/eco.tcl flow/vt_swap.tcl flow/eco_changes.tcl flow/grt_layers.tcl
ECO_ROUTE_SCRIPTS = flow/setup.tcl flow/eco_route.tcl flow/eco_changes.tcl flow/route_changed.tcl

eco: $(BUILD)/eco.odb

$(BUILD)/eco.stamp: $(BUILD)/routed.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/routed.odb $(SDC_FILES) $(ECO_SCRIPTS) -- "ECO_REPAIR=$(ECO_REPAIR)" "$(TOOL_VERSIONS)"

$(BUILD)/eco_grt.odb: $(BUILD)/eco.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/eco.log flow/eco.tcl

# The detailed route takes the whole block again from the guides
# (flow/eco_route.tcl); ECO_ROUTE_WHOLE=0 routes incremental instead, which
# stopped on DRT-1231 in its first pass in run 22 as in runs 17 and 18. The router writes its
# database after each pass in ECO_PASSES, and `make eco-continue` routes on
# from the last of them (or from ECO_CONTINUE_FROM) into eco.odb, for a
# route that its session stopped or that ended with markers left
# (runs/23_eco_continue.rst).
ECO_ROUTE_WHOLE ?= 1
ECO_PASSES = $(abspath $(BUILD)/eco_passes)

$(BUILD)/eco_route.stamp: $(BUILD)/eco_grt.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/eco_grt.odb $(ECO_ROUTE_SCRIPTS) -- "DROUTE_END_ITER=$(DROUTE_END_ITER)" \
	  "ECO_ROUTE_WHOLE=$(ECO_ROUTE_WHOLE)" "$(JEMALLOC)" "$(TOOL_VERSIONS)"

$(BUILD)/eco.odb: $(BUILD)/eco_route.stamp
	rm -rf $(ECO_PASSES)
	env $(ROUTER_ALLOCATOR) ECO_ROUTE_IN=$(BUILD)/eco_grt.odb ECO_ROUTE_OUT=$(BUILD)/eco.odb ECO_ROUTE_REPORT=eco \
	  ECO_ROUTE_BEFORE=$(BUILD)/routed.odb \
	  ECO_ROUTE_WHOLE=$(ECO_ROUTE_WHOLE) ROUTE_SNAPSHOT_DIR=$(ECO_PASSES)/0 \
	  $(OPENROAD) -log $(BUILD)/logs/eco_route.log flow/eco_route.tcl
	STAGE=eco $(OPENROAD) -log $(BUILD)/logs/eco_report.log flow/stage_report.tcl

# Each continuation writes its last pass to a folder of its own, numbered
# on (drt_iterN.odb, N the pass of the route's schedule), and stops before a
# pass that would likely end after ECO_ROUTE_HOURS (flow/eco_route.tcl).
ECO_CONTINUE_FROM ?= $(lastword $(shell ls -tr $(ECO_PASSES)/*/drt_iter*.odb 2>/dev/null))
ECO_CONTINUE_PASS = $(shell echo $(notdir $(ECO_CONTINUE_FROM)) | sed -n 's/^drt_iter\([0-9]*\)\.odb$$/\1/p')
ECO_ROUTE_HOURS ?= 5
eco-continue:
	@test -n "$(ECO_CONTINUE_FROM)" || { echo "eco-continue: no pass of the ECO's route to go on from"; exit 1; }
	@test -n "$(ECO_CONTINUE_PASS)" || { echo "eco-continue: $(ECO_CONTINUE_FROM) is not named drt_iterN.odb"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(ECO_CONTINUE_FROM) $(BUILD)/eco_resume.odb
	env $(ROUTER_ALLOCATOR) ECO_ROUTE_IN=$(BUILD)/eco_resume.odb ECO_ROUTE_OUT=$(BUILD)/eco.odb ECO_ROUTE_REPORT=eco \
	  ECO_ROUTE_CONTINUE=1 ECO_ROUTE_FIRST_PASS=$(shell expr $(ECO_CONTINUE_PASS) + 1) ECO_ROUTE_HOURS=$(ECO_ROUTE_HOURS) \
	  ROUTE_SNAPSHOT_DIR=$(ECO_PASSES)/$(words $(wildcard $(ECO_PASSES)/*)) \
	  $(OPENROAD) -log $(BUILD)/logs/eco_continue.log flow/eco_route.tcl
	STAGE=eco $(OPENROAD) -log $(BUILD)/logs/eco_report.log flow/stage_report.tcl

# Clock balance, filler, final views and GDS
# The clock balance swaps the late branches of the register tree to SLVT,
# judged on the ECO stage's extracted SPEF at SS (flow/clock_vt.tcl): a
# branch is late when every register below it is clocked more than
# CLOCK_VT_LATE_PS after the mean.
# The timing trim then swaps thresholds on the paths that the ECO's route
# left under its margins, keeping every wire (flow/trim.tcl): faster where
# setup is under TRIM_SETUP_MARGIN_PS, slower where hold is under
# TRIM_HOLD_MARGIN_PS and setup keeps TRIM_HOLD_GUARD_PS over its margin.
# The margins cover sign-off's TT corner, which the stage does not load:
# its hold lies between those of SS and FF (runs/18_clock_balance.rst).
FINISH_SCRIPTS = flow/setup.tcl flow/finish.tcl flow/clock_vt.tcl flow/trim.tcl flow/vt_swap.tcl flow/eco_changes.tcl
CLOCK_VT_LATE_PS := 30
TRIM_SETUP_MARGIN_PS := 10
TRIM_HOLD_MARGIN_PS := 5
TRIM_HOLD_GUARD_PS := 20
TRIM_SETTINGS = TRIM_SETUP_MARGIN_PS=$(TRIM_SETUP_MARGIN_PS) TRIM_HOLD_MARGIN_PS=$(TRIM_HOLD_MARGIN_PS) \
	TRIM_HOLD_GUARD_PS=$(TRIM_HOLD_GUARD_PS)

finish: $(BUILD)/final.odb

$(BUILD)/finish.stamp: $(BUILD)/eco.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/eco.odb $(BUILD)/eco.spef $(FINISH_SCRIPTS) -- "CLOCK_VT_LATE_PS=$(CLOCK_VT_LATE_PS)" "$(TRIM_SETTINGS)" "$(TOOL_VERSIONS)"

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CLOCK_VT_SPEF=$(BUILD)/eco.spef CLOCK_VT_LATE_PS=$(CLOCK_VT_LATE_PS) $(TRIM_SETTINGS) \
	  $(OPENROAD) -log $(BUILD)/logs/finish.log flow/finish.tcl
	cat $(BUILD)/reports/clock_vt.rpt $(BUILD)/reports/trim.rpt

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.sh
	flow/gds.sh $(BUILD)

# Own sign-off items: cell mix, utilization by stage, clock trees and banned cells
CHECK_OPENROAD = env FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit -threads 3

signoff-checks: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	status=0; \
	$(CHECK_OPENROAD) -log $(BUILD)/logs/signoff_checks.log scripts/signoff_checks.tcl || status=1; \
	python3 scripts/banned_cells.py $(BUILD)/final.def | tee $(BUILD)/logs/banned_cells.log || status=1; \
	env CHECK_DB=$(BUILD)/final.odb $(OPENROAD) -log $(BUILD)/logs/check_final.log scripts/check_floorplan.tcl \
	  || status=1; \
	tests/scan/run.sh $(BUILD)/final.odb || status=1; \
	tests/xcheck/run.sh $(BUILD)/final.v || status=1; \
	exit $$status

# Each own check must reject a faulty copy of the block
signoff-checks-fault: $(BUILD)/final.odb
	scripts/check_fault.sh $(BUILD) $(BUILD)/final.def

# Whole sign-off: the flow to GDS, the sign-off command and the own checks
signoff: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -D flow_build=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	$(OPENROAD) -log $(BUILD)/logs/picture.log flow/picture.tcl
	test -s $@

picture-final: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	PICTURE_STAGE=final $(OPENROAD) -log $(BUILD)/logs/picture_final.log flow/picture.tcl
	test -s $@

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/placed.odb
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The check must reject a copy with bank 2 turned, bank 6 off its tracks and iq_hit[0] moved east
check-floorplan-fault: $(BUILD)/placed.odb
	$(OPENROAD) -log $(BUILD)/logs/floorplan_fault.log scripts/floorplan_fault.tcl
	! env CHECK_DB=$(BUILD)/faulty.odb $(OPENROAD) -log $(BUILD)/logs/check_faulty.log scripts/check_floorplan.tcl
	grep '^FAIL bank_2 ' $(BUILD)/logs/check_faulty.log
	grep '^FAIL bank_6 .*pins on M4 tracks 0' $(BUILD)/logs/check_faulty.log
	grep '^FAIL pins_west ' $(BUILD)/logs/check_faulty.log
	grep '^FAIL pins_east ' $(BUILD)/logs/check_faulty.log
	@echo "check-floorplan-fault: the faulty copy was rejected"

# Landing checks
# CI_JOBS is the number of jobs that the sign-off command runs at once.
CI_JOBS ?= 4

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants

# Unit tests of every module and of the reference model
unit:
	tests/unit/run.sh
	tests/unit/run_core.sh
	tests/unit/run_east.sh
	tests/unit/run_backing.sh
	tests/unit/run_model.sh

ci-early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml -j $(CI_JOBS) --early $(BUILD)/placed.odb

clean:
	rm -rf $(BUILD)

# Four-state reset check: the RTL always, the synthesized netlist when it
# exists. An empty XCHECK_NETLIST leaves the netlist out.
.PHONY: xcheck scan-check unit
XCHECK_NETLIST ?= $(BUILD)/synth.v

xcheck:
	tests/xcheck/run.sh "$(XCHECK_NETLIST)"

# The reset check must reject RTL in which one control output lost its reset
.PHONY: xcheck-fault scan-check-fault
xcheck-fault:
	tests/xcheck/fault.sh

# Scan shift through every chain of the placed netlist
scan-check: $(BUILD)/placed.odb
	tests/scan/run.sh $(BUILD)/placed.odb

# The scan check must reject a broken chain and a short chain
scan-check-fault: $(BUILD)/placed.odb
	tests/scan/fault.sh $(BUILD)/placed.odb

# Murphi models of the write, free, miss and replay ordering (outside CI)
.PHONY: model
model:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	model/run.sh

# Largest overflow queue of one bank under the stall contract, at both stall
# levels, against the RTL's OVERFLOW_DEPTH (outside CI, about four minutes)
.PHONY: overflow-bound
overflow-bound:
	@mkdir -p build/model
	g++ -O2 -std=c++17 -o build/model/overflow_bound model/overflow_bound.cpp
	depth=$$(sed -n 's/^ *localparam int OVERFLOW_DEPTH = \([0-9]*\);.*/\1/p' rtl/write_overflow.sv); \
	test -n "$$depth" || { echo "overflow-bound: no OVERFLOW_DEPTH in rtl/write_overflow.sv"; exit 1; }; \
	timeout 600 build/model/overflow_bound --depth $$depth 1 & level1=$$!; \
	timeout 600 build/model/overflow_bound --depth $$depth 2 & level2=$$!; \
	status=0; wait $$level1 || status=1; wait $$level2 || status=1; exit $$status

include views.mk
include eco/eco.mk
