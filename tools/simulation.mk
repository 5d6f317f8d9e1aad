# Four-state simulation rules, included by the project Makefile and run from the project root

POPPY ?= poppy

.PHONY: fourstate

# The lane bench's reset run in four states, so that an output left X by a missing reset fails.
# FOURSTATE_RTL points the run at another RTL folder, FOURSTATE_DIR keeps its files apart.
FOURSTATE_RTL ?= rtl
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_THREADS ?= 4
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
		--threads $(FOURSTATE_THREADS) --status $(FOURSTATE_STATUS) --status-ended \
		+test=resets +period_ns=0.8889 > $(FOURSTATE_LOG) 2>&1 \
		|| { status=$$?; tail -n 20 $(FOURSTATE_LOG); echo "fourstate: simulator exit status $$status"; exit 1; }
	! grep -E 'BENCH FAIL|ERROR|FATAL|[Aa]ssertion' $(FOURSTATE_LOG)
	grep -q '^finish ' $(FOURSTATE_STATUS) || { echo "fourstate: run did not reach \$$finish"; exit 1; }
	grep -q '^BENCH PASS$$' $(FOURSTATE_LOG) || { tail -n 20 $(FOURSTATE_LOG); echo "fourstate: no BENCH PASS"; exit 1; }
	grep -E '^\[.*\] TX lock' $(FOURSTATE_LOG)
