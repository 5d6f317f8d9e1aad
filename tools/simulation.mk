# Simulation rules, included by the project Makefile and run from the project root

POPPY ?= poppy
SIM_THREADS ?= 2

.PHONY: fourstate

# The lane bench's reset run in four states, so that an output left X by a missing reset fails.
# FOURSTATE_RTL points the run at another RTL folder, FOURSTATE_DIR keeps its files apart.
FOURSTATE_RTL ?= rtl
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_THREADS ?= $(SIM_THREADS)
FOURSTATE_BENCH = tb/ifec_tb_pkg.sv tb/ifec_tb_checker_pkg.sv tb/ifec_tb_lane.sv tb/ifec_lane_tb.sv
FOURSTATE_FILES = $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(LANE_RTL)) $(SIM_MODELS) $(FOURSTATE_BENCH)
FOURSTATE_LOG = $(FOURSTATE_DIR)/resets.log
FOURSTATE_STATUS = $(FOURSTATE_DIR)/resets.status

# A hang is cut after two minutes; the run takes a few seconds.
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	rm -f $(FOURSTATE_LOG) $(FOURSTATE_STATUS)
	printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/files.f
	timeout 120 $(POPPY) sim -f $(FOURSTATE_DIR)/files.f --top ifec_lane_tb --timescale 1ns/1ps --seed 1 \
		--threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) --status $(FOURSTATE_STATUS) --status-ended \
		+test=resets +period_ns=0.8889 > $(FOURSTATE_LOG) 2>&1 \
		|| { status=$$?; tail -n 20 $(FOURSTATE_LOG); echo "fourstate: simulator exit status $$status"; exit 1; }
	! grep -E 'BENCH FAIL|ERROR|FATAL|[Aa]ssertion' $(FOURSTATE_LOG)
	grep -q '^finish ' $(FOURSTATE_STATUS) || { echo "fourstate: run did not reach \$$finish"; exit 1; }
	grep -q '^BENCH PASS$$' $(FOURSTATE_LOG) || { tail -n 20 $(FOURSTATE_LOG); echo "fourstate: no BENCH PASS"; exit 1; }
	grep -E '^\[.*\] TX lock' $(FOURSTATE_LOG)

# The top bench's scenarios in four states: resets of the core, cfg and single lane domains in
# mid-traffic, with every lane's SRAM pins and status outputs, the AXI handshakes and the data
# ports checked for X from the edge after each domain's reset acts.
FOURSTATE_TOP_RTL ?= $(FOURSTATE_RTL)
FOURSTATE_TOP_DIR ?= build/fourstate_top
FOURSTATE_TOP_BENCH = tb/ifec_tb_pkg.sv tb/ifec_tb_checker_pkg.sv tb/ifec_tb_lane.sv tb/ifec_tb_axi.sv tb/ifec_top_tb.sv \
	tb/fourstate/ifec_tb_lane_known.sv tb/fourstate/ifec_top_fourstate.sv
FOURSTATE_TOP_FILES = $(patsubst rtl/%,$(FOURSTATE_TOP_RTL)/%,$(TOP_RTL)) $(SIM_MODELS) $(FOURSTATE_TOP_BENCH)
FOURSTATE_TOP_LOG = $(FOURSTATE_TOP_DIR)/scenarios.log
FOURSTATE_TOP_STATUS = $(FOURSTATE_TOP_DIR)/scenarios.status

.PHONY: fourstate-top

# A hang is cut after five minutes; the run takes about ten seconds.
fourstate-top:
	mkdir -p $(FOURSTATE_TOP_DIR)
	rm -f $(FOURSTATE_TOP_LOG) $(FOURSTATE_TOP_STATUS)
	printf '%s\n' $(FOURSTATE_TOP_FILES) > $(FOURSTATE_TOP_DIR)/files.f
	timeout 300 $(POPPY) sim -f $(FOURSTATE_TOP_DIR)/files.f --top ifec_top_tb --timescale 1ns/1ps --seed 1 \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --status $(FOURSTATE_TOP_STATUS) --status-ended \
		+test=scenarios +period_ns=0.8889 > $(FOURSTATE_TOP_LOG) 2>&1 \
		|| { status=$$?; grep -m 5 'BENCH FAIL' $(FOURSTATE_TOP_LOG); tail -n 5 $(FOURSTATE_TOP_LOG); \
		     echo "fourstate-top: simulator exit status $$status"; exit 1; }
	! grep -E 'BENCH FAIL|ERROR|FATAL|[Aa]ssertion' $(FOURSTATE_TOP_LOG)
	grep -q '^finish ' $(FOURSTATE_TOP_STATUS) || { echo "fourstate-top: run did not reach \$$finish"; exit 1; }
	grep -q '^BENCH PASS$$' $(FOURSTATE_TOP_LOG) || { tail -n 20 $(FOURSTATE_TOP_LOG); echo "fourstate-top: no BENCH PASS"; exit 1; }
	grep -E 'rst_(core|cfg|hrx|lrx|htx)_n asserted' $(FOURSTATE_TOP_LOG)

# Workload figures against the specification's targets. The script must first reject every
# bad log of tests/cases/bench_figures.
BENCH_FIGURES_DIR ?= build/figures
BENCH_FIGURES = python3 scripts/bench_figures.py --limits signoff/ifec_top.limits.toml
BENCH_FIGURES_FILES = $(TOP_RTL) $(SIM_MODELS) tb/ifec_tb_pkg.sv tb/ifec_tb_checker_pkg.sv tb/ifec_tb_lane.sv \
	tb/ifec_tb_axi.sv tb/ifec_top_tb.sv

.PHONY: bench-figures

bench-figures:
	mkdir -p $(BENCH_FIGURES_DIR)
	for log in tests/cases/bench_figures/*.log; do \
	  ! $(BENCH_FIGURES) --log $$log --csv /dev/null > /dev/null \
	    || { echo "bench-figures: $$log was not rejected"; exit 1; }; \
	done
	printf '%s\n' $(BENCH_FIGURES_FILES) > $(BENCH_FIGURES_DIR)/files.f
	timeout 300 $(POPPY) sim -f $(BENCH_FIGURES_DIR)/files.f --top ifec_top_tb --timescale 1ns/1ps --seed 1 \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +test=workload +period_ns=0.8889 > $(BENCH_FIGURES_DIR)/workload.log 2>&1 \
		|| { status=$$?; tail -n 5 $(BENCH_FIGURES_DIR)/workload.log; echo "bench-figures: simulator exit status $$status"; exit 1; }
	$(BENCH_FIGURES) --log $(BENCH_FIGURES_DIR)/workload.log --csv $(BENCH_FIGURES_DIR)/bench_figures.csv

# Scan shift through every chain of the lane's final netlist and of the routed top with the
# lanes' final netlists, on the kit's cell models with scan_en high and one test clock on
# every clock port. The self-test swaps the scan inputs of two flops of a lane chain and
# passes only when the simulation fails that chain.
FLOW_HOME ?= /opt/orfs/flow
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIMULATOR = $(POPPY) sim -f {files} --top {top} -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_TIMEOUT ?= 900
SCAN_LANE_NETLIST ?= build/lane/pnr/results/asap7/ifec_lane/base/6_final.v
SCAN_LANE_REPORT ?= build/lane/pnr/reports/asap7/ifec_lane/base/scan_chains.txt
SCAN_TOP_NETLIST ?= build/top/pnr/results/asap7/ifec_top/routed/6_final.v
SCAN_TOP_REPORT ?= build/top/pnr/reports/asap7/ifec_top/routed/scan_chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(SCAN_CELLS) --simulator '$(SCAN_SIMULATOR)' --timeout $(SCAN_TIMEOUT)
SCAN_LANE_ARGS = --netlist $(SCAN_LANE_NETLIST) --top ifec_lane --clocks clk_core,clk_hrx,clk_lrx,clk_htx

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-selftest

scan-shift: scan-shift-selftest scan-shift-lane scan-shift-top

scan-shift-lane:
	$(SCAN_SHIFT) $(SCAN_LANE_ARGS) --report ifec_lane=$(SCAN_LANE_REPORT) --work $(SCAN_SHIFT_DIR)/lane

scan-shift-top:
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_LANE_NETLIST) --top ifec_top \
		--clocks clk_core,clk_cfg,clk_hrx,clk_lrx,clk_htx \
		--report ifec_top=$(SCAN_TOP_REPORT) --report ifec_lane=$(SCAN_LANE_REPORT) --work $(SCAN_SHIFT_DIR)/top

scan-shift-selftest:
	$(SCAN_SHIFT) $(SCAN_LANE_ARGS) --self-test --work $(SCAN_SHIFT_DIR)/lane

# FIFO unit test: tx_fifo and rx_fifo alone, with the bench's own two-flop synchronizer standing in
# for rtl/ifec_sync.sv so that every pointer and ready bit reaches its first flop 0 to 700 ps late.
# FIFO_UNIT_RTL points the run at another RTL folder, FIFO_UNIT_DIR keeps its files apart.
FIFO_UNIT_RTL ?= rtl
FIFO_UNIT_DIR ?= build/fifo_unit
FIFO_UNIT_FILES = $(FIFO_UNIT_RTL)/ifec_pkg.sv tb/fifo/fifo_unit_pkg.sv tb/fifo/ifec_sync_delayed.sv \
	$(FIFO_UNIT_RTL)/ifec_reset_sync.sv $(FIFO_UNIT_RTL)/ifec_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
	$(FIFO_UNIT_RTL)/tx_fifo.sv $(FIFO_UNIT_RTL)/rx_fifo.sv tb/fifo/fifo_unit_tb.sv
FIFO_UNIT_LOG = $(FIFO_UNIT_DIR)/fifo_unit.log
FIFO_UNIT_STATUS = $(FIFO_UNIT_DIR)/fifo_unit.status
FIFO_UNIT_FAULT = tests/faults/fifo_start_fill.patch

.PHONY: fifo-unit fifo-unit-fault

# A hang is cut after two minutes; the run takes about ten seconds.
fifo-unit:
	mkdir -p $(FIFO_UNIT_DIR)
	rm -f $(FIFO_UNIT_LOG) $(FIFO_UNIT_STATUS)
	printf '%s\n' $(FIFO_UNIT_FILES) > $(FIFO_UNIT_DIR)/files.f
	timeout 120 $(POPPY) sim -f $(FIFO_UNIT_DIR)/files.f --top fifo_unit_tb --timescale 1ns/1ps --seed 1 \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --status $(FIFO_UNIT_STATUS) --status-ended > $(FIFO_UNIT_LOG) 2>&1 \
		|| { status=$$?; grep -m 10 'BENCH FAIL' $(FIFO_UNIT_LOG); tail -n 5 $(FIFO_UNIT_LOG); \
		     echo "fifo-unit: simulator exit status $$status"; exit 1; }
	! grep -E 'BENCH FAIL|ERROR|FATAL|[Aa]ssertion' $(FIFO_UNIT_LOG)
	grep -q '^finish ' $(FIFO_UNIT_STATUS) || { echo "fifo-unit: run did not reach \$$finish"; exit 1; }
	grep -q '^BENCH PASS$$' $(FIFO_UNIT_LOG) || { tail -n 20 $(FIFO_UNIT_LOG); echo "fifo-unit: no BENCH PASS"; exit 1; }
	grep -E '^FIGURE fifo_' $(FIFO_UNIT_LOG)

# The same test on a copy of the RTL with the planted fault of FIFO_UNIT_FAULT; it passes only
# when that run fails with a BENCH FAIL of its own.
fifo-unit-fault:
	rm -rf $(FIFO_UNIT_DIR)/fault
	mkdir -p $(FIFO_UNIT_DIR)/fault
	cp -r $(FIFO_UNIT_RTL) $(FIFO_UNIT_DIR)/fault/rtl
	patch -s -d $(FIFO_UNIT_DIR)/fault -p1 < $(FIFO_UNIT_FAULT)
	! $(MAKE) --no-print-directory fifo-unit FIFO_UNIT_RTL=$(FIFO_UNIT_DIR)/fault/rtl \
		FIFO_UNIT_DIR=$(FIFO_UNIT_DIR)/fault > $(FIFO_UNIT_DIR)/fault/make.log 2>&1
	grep -m 3 'BENCH FAIL' $(FIFO_UNIT_DIR)/fault/fifo_unit.log \
		|| { echo "fifo-unit-fault: the planted fault did not fail the test"; exit 1; }
