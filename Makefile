# emei-ifec build and check targets. Tool-specific rules live in tools/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build
SIGNOFF_CORES ?= 8
# extra options of the whole sign-off runs, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: help model cases lint designs signoff-lock lane-function top-function signoff-function \
	lane-early top-early early ci clean

help:
	@echo "make model            reference model self-test"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make lint             RTL lint"
	@echo "make signoff-function lock, design and bench sign-off of both levels"
	@echo "make early            early sign-off of both levels"
	@echo "make ci               what CI runs"
	@echo "make signoff          rebuild both levels to GDS, run sign-off and the own checks"
	@echo "make prerequisites    commands, flow and Python modules that make signoff needs"
	@echo "make views            hand-off views of both levels"
	@echo "make views-qa         pins, units, corners and the top's port arcs of the views"
	@echo "make views-commit     copy the built LEF and Liberty of both levels into views/"
	@echo "make views-checksums  sha256 of every built view, for the release record"

# reference model
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# RTL lint, in file order
RTL_COMMON := rtl/ifec_pkg.sv rtl/ifec_sync.sv rtl/ifec_reset_sync.sv rtl/ifec_clock_gate.sv
LANE_UNITS := $(filter-out $(RTL_COMMON) rtl/ifec_lane.sv rtl/ifec_top.sv rtl/ifec_regs.sv rtl/ifec_status_sync.sv rtl/ifec_branch_sram.sv,$(wildcard rtl/*.sv))
LANE_RTL := $(RTL_COMMON) $(LANE_UNITS) rtl/ifec_lane.sv
TOP_RTL := $(LANE_RTL) rtl/ifec_branch_sram.sv $(wildcard rtl/ifec_status_sync.sv) rtl/ifec_regs.sv rtl/ifec_top.sv
SIM_MODELS := $(wildcard sim/*.sv)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module ifec_top $(TOP_RTL) $(SIM_MODELS)

# design files, generated from the RTL and bench file lists
designs:
	$(PYTHON) scripts/design_json.py

# sign-off groups that need only the sources, each in its own folder
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-lock:
	$(SIGNOFF) lock

lane-function:
	$(SIGNOFF) run signoff/ifec_lane.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ifec_lane.function

top-function:
	$(SIGNOFF) run signoff/ifec_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ifec_top.function

signoff-function: signoff-lock lane-function top-function

# constraints and taps before routing: the lane on its first global placement,
# the top on its synthesized netlist
LANE_EARLY_DEF = $(BUILD)/lane/pnr/results/asap7/ifec_lane/base/3_3_place_gp.def

lane-early:
	$(SIGNOFF) run signoff/ifec_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_EARLY_DEF) --out $(BUILD)/signoff/ifec_lane.early

top-early:
	$(SIGNOFF) run signoff/ifec_top.toml -j $(SIGNOFF_CORES) --early $(BUILD)/top/synth/ifec_top.v --out $(BUILD)/signoff/ifec_top.early

early: lane-early top-early

# What CI runs; every step must pass. Steps run side by side within CI_THREADS, each with its
# count from CI_STEP_THREADS (synthesis and equivalence keep their own 4). The top's function
# checks start first with most threads, since their mutants take longest.
CI_STEPS = top-function model fourstate fourstate-top bench-figures fifo-unit fifo-unit-fault signoff-lock \
	lane-synth lane-gpl-ci lane-gpl-equivalence lane-early top-synth top-early lane-function
CI_THREADS ?= 15
CI_STEP_THREADS = top-function:11 lane-function:4 fourstate:2 fourstate-top:2 bench-figures:2 fifo-unit:2 \
	fifo-unit-fault:2 lane-synth:4 lane-gpl-ci:4 lane-gpl-equivalence:4 lane-early:4 top-synth:4 top-early:4

# steps that start once the named ones have passed
CI_NEEDS = lane-gpl-ci:lane-synth lane-gpl-equivalence:lane-gpl-ci lane-early:lane-gpl-ci top-early:top-synth

ci:
	scripts/run_steps.sh -j $(CI_THREADS) --threads '$(CI_STEP_THREADS)' --needs '$(CI_NEEDS)' $(CI_STEPS)

# Whole sign-off of both levels, outside CI. Builds and checks run side by side within
# SIGNOFF_THREADS, each step once the steps that it needs have passed: the lane's sign-off beside
# the top's layout, the top's sign-off after the lane's (whose power and verdict it reads), and
# flat timing and the checks that read it after both layouts and the lane's extraction. A failed
# step stops only those that need it, and the run ends with the list of the steps that failed.
# Every step needs the first, which checks the prerequisites within seconds.
LANE_SIGNOFF_OUT = $(BUILD)/signoff/ifec_lane
TOP_SIGNOFF_OUT = $(BUILD)/signoff/ifec_top
LANE_BUILD = lane-synth lane-final lane-views
TOP_BUILD = top-layout top-views top-routed-picture lane-arrival
SIGNOFF_BUILD = $(LANE_BUILD) top-synth $(TOP_BUILD)
SIGNOFF_STEPS = prerequisites prerequisites-self-test lane-build top-synth top-build lane-signoff top-signoff \
	flat-timing targets-check offset-table checks-self-test lane-arrival-self-test scan-shift ir-own ir-own-self-test fourstate \
	fourstate-top bench-figures views-qa views-qa-self-test views-checksums
SIGNOFF_THREADS ?= 15
SIGNOFF_STEP_THREADS = prerequisites:1 prerequisites-self-test:1 lane-build:8 top-synth:4 top-build:8 \
	lane-signoff:6 top-signoff:10 flat-timing:1 targets-check:1 offset-table:1 checks-self-test:1 lane-arrival-self-test:1 \
	scan-shift:1 ir-own:2 ir-own-self-test:2 fourstate:2 fourstate-top:2 bench-figures:2 \
	views-qa:2 views-qa-self-test:1 views-checksums:1
SIGNOFF_NEEDS = top-build:lane-build,top-synth lane-signoff:lane-build top-signoff:top-build,lane-signoff \
	flat-timing:lane-signoff,top-build targets-check:flat-timing offset-table:flat-timing \
	checks-self-test:flat-timing lane-arrival-self-test:top-build \
	scan-shift:lane-signoff,top-build ir-own:lane-signoff,top-build ir-own-self-test:lane-signoff,top-build \
	views-qa:lane-signoff,top-build views-qa-self-test:views-qa views-checksums:top-build \
	$(addsuffix :prerequisites,$(filter-out prerequisites,$(SIGNOFF_STEPS)))

.PHONY: signoff signoff-build lane-build top-build lane-signoff top-signoff top-layout views

signoff:
	LANE_SIGNOFF=$(LANE_SIGNOFF_OUT) scripts/run_steps.sh -j $(SIGNOFF_THREADS) --threads '$(SIGNOFF_STEP_THREADS)' \
	  --needs '$(SIGNOFF_NEEDS)' $(SIGNOFF_STEPS)

lane-build:
	for step in $(LANE_BUILD); do $(MAKE) --no-print-directory $$step || exit 1; done

top-build:
	for step in $(TOP_BUILD); do $(MAKE) --no-print-directory $$step || exit 1; done

# One make a step, so that each step reads the content stamps that the step before it left.
signoff-build:
	for step in $(SIGNOFF_BUILD); do $(MAKE) --no-print-directory $$step || exit 1; done

top-layout:
	$(MAKE) --no-print-directory top-routed-floorplan
	$(MAKE) --no-print-directory top-routed-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-offsets
	$(MAKE) --no-print-directory top-eco-offsets
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco-slew
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory top-offsets

lane-signoff:
	$(SIGNOFF) run signoff/ifec_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(LANE_SIGNOFF_OUT)

top-signoff:
	$(SIGNOFF) run signoff/ifec_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT)

# hand-off views of both levels: GDS, LEF, Liberty SS/TT/FF, netlist, SPEF and SDC
views: lane-views top-views

-include tools/synthesis.mk
-include tools/flow.mk
-include tools/simulation.mk
-include flow/lane/Makefile.inc
-include flow/top/Makefile.inc
-include scripts/checks.mk
-include scripts/arrival.mk
-include scripts/views.mk
# without the dash, so that a lost list stops make rather than shortening the check
include tools/prerequisites.mk
include scripts/prerequisites.mk
-include tests/formal/formal.mk

clean:
	rm -rf $(BUILD)/*

print-%:
	@echo $($(subst -,_,$(shell echo $* | tr a-z A-Z)))
