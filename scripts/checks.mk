# Flat timing and the targets that sign-off does not measure

CHECK_PYTHON ?= python3
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_LIBRARY_DIR ?= $(CHECK_PLATFORM)/lib/NLDM
FLAT_DIR ?= build/flat
FIGURES_DIR ?= build/figures

# The flow's OpenROAD-compatible tool times the flat sessions, else openroad does.
CHECK_TIMER ?= $(or $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(PNR_TOOL_ARGS))),openroad)
# A session of the top with its eight lanes takes two to six minutes and 2 GB.
FLAT_TIMEOUT ?= 3600
FLAT_PATHS ?= 20

# final databases
LANE_FINAL ?= build/lane/pnr/results/asap7/ifec_lane/base
TOP_FINAL ?= build/top/pnr/results/asap7/ifec_top/routed
LANE_SIGNOFF ?= build/signoff/lane_whole

# Flat timing takes the lane as sign-off exported and extracted it, one SPEF a corner. The top is
# taken from its routed results until its own sign-off run writes the same.
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF_SS ?= $(LANE_SIGNOFF)/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(LANE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
FLAT_TOP_SPEF_SS ?= $(TOP_FINAL)/6_final.spef
FLAT_TOP_SPEF_FF ?= $(TOP_FINAL)/6_final.spef
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF

# cells, floorplan and offsets
LANE_SYNTH_NETLIST ?= build/lane/synth/ifec_lane.v
LANE_FINAL_NETLIST ?= $(LANE_FINAL)/6_final.v
LANE_FINAL_DEF ?= $(LANE_FINAL)/6_final.def
LANE_VIEW_LEF ?= $(LANE_FINAL)/views/ifec_lane.lef
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/6_final.v
TOP_FINAL_DEF ?= $(TOP_FINAL)/6_final.def
OFFSETS ?= constraints/ifec_top_offsets.csv

# the platform's libraries of a corner, as the flow reads them
check_cell_libraries = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
check_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_LIBRARY_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(check_cell_libraries)))) \
  $(CHECK_LIBRARY_DIR)/fakeregfile_64x64.lib $(CHECK_LIBRARY_DIR)/fakeregfile_128x64.lib
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: flat-timing targets-check offset-table checks-self-test

# flat timing session: output folder, mode_corner, top SPEF
# The constraints see the mode, corner and role as in a sign-off session.
flat_session = FLAT_MODE=$(call flat_mode,$(2)) FLAT_CORNER=$(call flat_corner,$(2)) \
  SIGNOFF_MODE=$(call flat_mode,$(2)) SIGNOFF_CORNER=$(call flat_corner,$(2)) \
  SIGNOFF_ROLE=$(if $(filter SS,$(call flat_corner,$(2))),slow,fast) \
  FLAT_SDC=constraints/ifec_top_$(call flat_mode,$(2)).sdc FLAT_LANE_SDC=constraints/ifec_lane_shared.sdc \
  FLAT_TOP=ifec_top FLAT_LANE=ifec_lane FLAT_PATHS=$(FLAT_PATHS) FLAT_OUT=$(1) \
  FLAT_LIBRARIES="$(call check_libraries,$(call flat_corner,$(2)))" \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(call flat_corner,$(2))) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(3) \
  timeout $(FLAT_TIMEOUT) $(CHECK_TIMER) -exit scripts/flat_timing.tcl > $(1)/session.log 2>&1

# Each session writes both files, or neither.
$(FLAT_DIR)/%/figures.csv $(FLAT_DIR)/%/arrivals.csv: scripts/flat_timing.tcl scripts/checks.mk $(wildcard constraints/*.sdc) \
    $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_LANE_SPEF_SS) $(FLAT_LANE_SPEF_FF) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF)
	mkdir -p $(FLAT_DIR)/$*
	$(call flat_session,$(FLAT_DIR)/$*,$*,$(FLAT_TOP_SPEF_$(call flat_corner,$*))) \
	  || { tail -n 20 $(FLAT_DIR)/$*/session.log; echo "flat timing session $* failed (log $(FLAT_DIR)/$*/session.log)"; exit 1; }

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/figures.csv)
	mkdir -p $(FIGURES_DIR)
	$(CHECK_PYTHON) scripts/flat_timing_summary.py --output $(FIGURES_DIR)/flat_timing.csv $^

offset-table: $(FLAT_DIR)/func_SS/arrivals.csv $(FLAT_DIR)/func_FF/arrivals.csv
	mkdir -p $(FIGURES_DIR)
	$(CHECK_PYTHON) scripts/offset_table.py --offsets $(OFFSETS) --slow $(FLAT_DIR)/func_SS/arrivals.csv \
	  --fast $(FLAT_DIR)/func_FF/arrivals.csv --output $(FIGURES_DIR)/offset_table.csv --table $(FIGURES_DIR)/offset_table.txt

targets-check: $(FLAT_DIR)/func_SS/arrivals.csv $(FLAT_DIR)/func_FF/arrivals.csv
	mkdir -p $(FIGURES_DIR)
	$(CHECK_PYTHON) scripts/targets.py --platform $(CHECK_PLATFORM) --figures $(FIGURES_DIR) \
	  --lane-synth $(LANE_SYNTH_NETLIST) --lane-netlist $(LANE_FINAL_NETLIST) --lane-def $(LANE_FINAL_DEF) \
	  --lane-lef $(LANE_VIEW_LEF) --top-netlist $(TOP_FINAL_NETLIST) --top-def $(TOP_FINAL_DEF) \
	  --slow $(FLAT_DIR)/func_SS/arrivals.csv --fast $(FLAT_DIR)/func_FF/arrivals.csv

# Each check must fail once on a bad input: a cut top SPEF, a negative slack, an offset 20 ps from
# its intended arrival and a channel 1 um too wide.
SELF_TEST_DIR ?= $(FLAT_DIR)/self_test
numeric_offset = !/^\#/ && $$3 ~ /^ *-?[0-9.]+ *$$/

checks-self-test: $(FLAT_DIR)/func_SS/figures.csv $(FLAT_DIR)/func_SS/arrivals.csv $(FLAT_DIR)/func_FF/arrivals.csv
	rm -rf $(SELF_TEST_DIR)
	mkdir -p $(SELF_TEST_DIR)

	mkdir -p $(SELF_TEST_DIR)/spef
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(FLAT_TOP_SPEF_SS) > $(SELF_TEST_DIR)/top.spef
	! $(call flat_session,$(SELF_TEST_DIR)/spef,func_SS,$(SELF_TEST_DIR)/top.spef)
	grep -q "loaded drivers have no parasitics" $(SELF_TEST_DIR)/spef/session.log
	@echo "self-test: flat timing fails on a top SPEF cut after 1000 nets"

	awk -F, -v OFS=, 'NR == 2 { $$5 = "-1.00" } { print }' $(FLAT_DIR)/func_SS/figures.csv > $(SELF_TEST_DIR)/figures.csv
	! $(CHECK_PYTHON) scripts/flat_timing_summary.py --output $(SELF_TEST_DIR)/flat_timing.csv \
	  $(SELF_TEST_DIR)/figures.csv > $(SELF_TEST_DIR)/summary.log
	grep -q "^FAIL  setup func SS: worst -1.0 ps" $(SELF_TEST_DIR)/summary.log
	@echo "self-test: the flat timing summary fails on a negative slack"

	awk -F, -v OFS=, '$(numeric_offset) && !moved { $$3 += 20; moved = 1 } { print }' $(OFFSETS) > $(SELF_TEST_DIR)/offsets.csv
	! $(CHECK_PYTHON) scripts/offset_table.py --offsets $(SELF_TEST_DIR)/offsets.csv --slow $(FLAT_DIR)/func_SS/arrivals.csv \
	  --fast $(FLAT_DIR)/func_FF/arrivals.csv --output $(SELF_TEST_DIR)/offset_table.csv \
	  --table $(SELF_TEST_DIR)/offset_table.txt > $(SELF_TEST_DIR)/offsets.log
	grep -qF "FAIL  offset $$(awk -F, '$(numeric_offset) { print $$1; exit }' $(OFFSETS)) " $(SELF_TEST_DIR)/offsets.log
	@echo "self-test: the offset table fails on an offset 20 ps from its intended arrival"

	awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^ *- u_lane3 ifec_lane / { $$8 -= unit } { print }' \
	  $(TOP_FINAL_DEF) > $(SELF_TEST_DIR)/top.def
	! $(CHECK_PYTHON) scripts/targets.py --platform $(CHECK_PLATFORM) --figures $(SELF_TEST_DIR) \
	  --lane-synth $(LANE_SYNTH_NETLIST) --lane-netlist $(LANE_FINAL_NETLIST) --lane-def $(LANE_FINAL_DEF) \
	  --lane-lef $(LANE_VIEW_LEF) --top-netlist $(TOP_FINAL_NETLIST) --top-def $(SELF_TEST_DIR)/top.def \
	  --slow $(FLAT_DIR)/func_SS/arrivals.csv --fast $(FLAT_DIR)/func_FF/arrivals.csv > $(SELF_TEST_DIR)/targets.log
	grep -q "^FAIL  channel_width u_lane3 to u_lane2" $(SELF_TEST_DIR)/targets.log
	@echo "self-test: the targets fail on a channel 1 um too wide"
