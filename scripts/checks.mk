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
LANE_SIGNOFF ?= build/signoff/ifec_lane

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

# The check compares each SRAM clock pin's flat arrival at SS with its intended offset, and when
# all pass writes the hand-off table into doc/, to be committed from the release run.
OFFSET_HANDOFF ?= doc/offset_table.csv

offset-table: $(FLAT_DIR)/func_SS/arrivals.csv $(FLAT_DIR)/func_FF/arrivals.csv
	mkdir -p $(FIGURES_DIR)
	$(CHECK_PYTHON) scripts/offset_table.py --offsets $(OFFSETS) --slow $(FLAT_DIR)/func_SS/arrivals.csv \
	  --fast $(FLAT_DIR)/func_FF/arrivals.csv --output $(FIGURES_DIR)/offset_table.csv --table $(FIGURES_DIR)/offset_table.txt \
	  --handoff $(OFFSET_HANDOFF)

targets-check: $(FLAT_DIR)/func_SS/arrivals.csv $(FLAT_DIR)/func_FF/arrivals.csv
	mkdir -p $(FIGURES_DIR)
	$(CHECK_PYTHON) scripts/targets.py --platform $(CHECK_PLATFORM) --figures $(FIGURES_DIR) \
	  --lane-synth $(LANE_SYNTH_NETLIST) --lane-netlist $(LANE_FINAL_NETLIST) --lane-def $(LANE_FINAL_DEF) \
	  --lane-lef $(LANE_VIEW_LEF) --top-netlist $(TOP_FINAL_NETLIST) --top-def $(TOP_FINAL_DEF) \
	  --slow $(FLAT_DIR)/func_SS/arrivals.csv --fast $(FLAT_DIR)/func_FF/arrivals.csv

# Each check must fail once on a bad input: a cut top SPEF, a negative slack, an intended offset
# moved by 20 ps, beyond the 15 ps allowed, and a channel widened by 9 um, from 4.08 um to over
# the 12 um limit. The move fails as long as that pin's extracted offset is less than 5 ps later
# than intended, as the ECO stage leaves it, and then no hand-off table may be written.
SELF_TEST_DIR ?= $(FLAT_DIR)/self_test
numeric_offset = !/^\#/ && $$3 ~ /^ *-?[0-9.]+ *$$/

checks-self-test: checks-floorplan-self-test $(FLAT_DIR)/func_SS/figures.csv $(FLAT_DIR)/func_SS/arrivals.csv $(FLAT_DIR)/func_FF/arrivals.csv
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
	  --table $(SELF_TEST_DIR)/offset_table.txt --handoff $(SELF_TEST_DIR)/handoff.csv > $(SELF_TEST_DIR)/offsets.log
	test ! -e $(SELF_TEST_DIR)/handoff.csv
	grep -qF "FAIL  offset $$(awk -F, '$(numeric_offset) { print $$1; exit }' $(OFFSETS)) " $(SELF_TEST_DIR)/offsets.log
	@echo "self-test: the offset table fails on an intended offset moved by 20 ps"

	awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^ *- u_lane3 ifec_lane / { $$8 -= 9 * unit } { print }' \
	  $(TOP_FINAL_DEF) > $(SELF_TEST_DIR)/top.def
	! $(CHECK_PYTHON) scripts/targets.py --platform $(CHECK_PLATFORM) --figures $(SELF_TEST_DIR) \
	  --lane-synth $(LANE_SYNTH_NETLIST) --lane-netlist $(LANE_FINAL_NETLIST) --lane-def $(LANE_FINAL_DEF) \
	  --lane-lef $(LANE_VIEW_LEF) --top-netlist $(TOP_FINAL_NETLIST) --top-def $(SELF_TEST_DIR)/top.def \
	  --slow $(FLAT_DIR)/func_SS/arrivals.csv --fast $(FLAT_DIR)/func_FF/arrivals.csv > $(SELF_TEST_DIR)/targets.log
	grep -q "^FAIL  channel_width u_lane3 to u_lane2" $(SELF_TEST_DIR)/targets.log
	@echo "self-test: the targets fail on a channel widened by 9 um"

# The floorplan check must fail on an SRAM turned R90 and on an SRAM view that is not the kit's
# own, whether the settings name a copy or the kit's file was edited, and on a DEF that is missing
# or cut short. The top comes from tests/cases/floorplan, which also passes as written.
FLOORPLAN_SELF_TEST_DIR ?= build/floorplan/self_test
FLOORPLAN_CASES = tests/cases/floorplan
floorplan_top_check = $(CHECK_PYTHON) scripts/check_floorplan.py --lane-lef $(FLOORPLAN_CASES)/ifec_lane.lef \
  --config $(FLOORPLAN_CASES)/config.mk

.PHONY: checks-floorplan-self-test checks-floorplan-lane-self-test

checks-floorplan-self-test:
	rm -rf $(FLOORPLAN_SELF_TEST_DIR)
	mkdir -p $(FLOORPLAN_SELF_TEST_DIR)
	$(CHECK_PYTHON) $(FLOORPLAN_CASES)/make_top_def.py --lane-lef $(FLOORPLAN_CASES)/ifec_lane.lef \
	  --platform $(CHECK_PLATFORM) --output $(FLOORPLAN_SELF_TEST_DIR)/top.def
	$(floorplan_top_check) --platform $(CHECK_PLATFORM) --def $(FLOORPLAN_SELF_TEST_DIR)/top.def \
	  > $(FLOORPLAN_SELF_TEST_DIR)/top.log
	@echo "self-test: the floorplan check passes on the top as written"

	awk '$$2 ~ /^u_lane3_tx_mem84\./ { $$(NF - 1) = "W" } { print }' $(FLOORPLAN_SELF_TEST_DIR)/top.def \
	  > $(FLOORPLAN_SELF_TEST_DIR)/top_r90.def
	! $(floorplan_top_check) --platform $(CHECK_PLATFORM) --def $(FLOORPLAN_SELF_TEST_DIR)/top_r90.def \
	  > $(FLOORPLAN_SELF_TEST_DIR)/top_r90.log
	grep -q "^FAIL  48 SRAMs upright.* u_lane3_tx_mem84.g_128x64.u_macro is W, turned 90 degrees" \
	  $(FLOORPLAN_SELF_TEST_DIR)/top_r90.log
	@echo "self-test: the floorplan check fails on an SRAM turned R90"

	! $(floorplan_top_check) --platform $(CHECK_PLATFORM) --def $(FLOORPLAN_SELF_TEST_DIR)/top.def \
	  --route-config $(FLOORPLAN_CASES)/config_route_copy.mk > $(FLOORPLAN_SELF_TEST_DIR)/view_copy.log
	grep -qF "FAIL  config_route_copy.mk: every SRAM view named is the kit's, not so: config_route_copy.mk SRAM_LEFS names \$$(WORK_HOME)/objects/sram_views/fakeregfile_64x64.lef" \
	  $(FLOORPLAN_SELF_TEST_DIR)/view_copy.log
	@echo "self-test: the floorplan check fails on settings that name a copy of an SRAM view"

	mkdir -p $(FLOORPLAN_SELF_TEST_DIR)/platform/lef
	ln -s $(abspath $(CHECK_PLATFORM))/lef/*.lef $(FLOORPLAN_SELF_TEST_DIR)/platform/lef/
	rm $(FLOORPLAN_SELF_TEST_DIR)/platform/lef/fakeregfile_64x64.lef
	sed '0,/LAYER M4 ;/s//LAYER M5 ;/' $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef \
	  > $(FLOORPLAN_SELF_TEST_DIR)/platform/lef/fakeregfile_64x64.lef
	! $(floorplan_top_check) --platform $(FLOORPLAN_SELF_TEST_DIR)/platform --def $(FLOORPLAN_SELF_TEST_DIR)/top.def \
	  > $(FLOORPLAN_SELF_TEST_DIR)/view_edited.log
	grep -q "^FAIL  .*/lef/fakeregfile_64x64.lef is the kit's view as released (sha256 [0-9a-f]*, released 3ef3132c428f): edited in place" \
	  $(FLOORPLAN_SELF_TEST_DIR)/view_edited.log
	@echo "self-test: the floorplan check fails on an edited SRAM view"

	$(floorplan_top_check) --platform $(CHECK_PLATFORM) --def $(FLOORPLAN_SELF_TEST_DIR)/missing.def \
	  > $(FLOORPLAN_SELF_TEST_DIR)/missing.log; test $$? -eq 2
	grep -q "^FAIL  check could not run: FileNotFoundError: .*missing.def" $(FLOORPLAN_SELF_TEST_DIR)/missing.log
	@echo "self-test: the floorplan check fails on a DEF it cannot read"

	awk '/^PINS / { exit } { print }' $(FLOORPLAN_SELF_TEST_DIR)/top.def > $(FLOORPLAN_SELF_TEST_DIR)/cut.def
	$(floorplan_top_check) --platform $(CHECK_PLATFORM) --def $(FLOORPLAN_SELF_TEST_DIR)/cut.def \
	  > $(FLOORPLAN_SELF_TEST_DIR)/cut.log; test $$? -eq 2
	grep -q "^FAIL  check could not run: ValueError: .*cut.def has no complete PINS section" $(FLOORPLAN_SELF_TEST_DIR)/cut.log
	@echo "self-test: the floorplan check fails on a DEF cut short"

# The lane's cases are bad copies of its placed DEF: the nearest SRAM's first read data port one M4
# track off its pin, a host port on M4 behind the SRAM group, and a lane 5 um taller than the outline.
FLOORPLAN_LANE_DEF ?= build/lane/pnr/results/asap7/ifec_lane/base/3_3_place_gp.def
FLOORPLAN_LANE_NETLIST ?= $(dir $(FLOORPLAN_LANE_DEF))1_2_yosys.v
floorplan_lane_check = $(CHECK_PYTHON) scripts/check_floorplan.py --platform $(CHECK_PLATFORM) \
  --config flow/lane/config.mk --netlist $(FLOORPLAN_LANE_NETLIST)
# moves one pin of the lane's DEF: name, field of the FIXED line, change in database units
floorplan_move_pin = awk -v pin='$(1)' '$$1 == "-" && $$2 == pin { moving = 1 } moving && $$2 == "FIXED" { $$$(2) += $(3); moving = 0 } { print }'

checks-floorplan-lane-self-test: $(FLOORPLAN_LANE_DEF) $(FLOORPLAN_LANE_NETLIST)
	rm -rf $(FLOORPLAN_SELF_TEST_DIR)/lane
	mkdir -p $(FLOORPLAN_SELF_TEST_DIR)/lane
	$(floorplan_lane_check) --def $(FLOORPLAN_LANE_DEF) > $(FLOORPLAN_SELF_TEST_DIR)/lane/lane.log
	@echo "self-test: the floorplan check passes on the placed lane"

	$(call floorplan_move_pin,tx_mem42_rdata[0],5,48) $(FLOORPLAN_LANE_DEF) > $(FLOORPLAN_SELF_TEST_DIR)/lane/port_off.def
	! $(floorplan_lane_check) --def $(FLOORPLAN_SELF_TEST_DIR)/lane/port_off.def > $(FLOORPLAN_SELF_TEST_DIR)/lane/port_off.log
	grep -qF "FAIL  west SRAM ports: 346, those of tx_mem42 on M4 level with its pins, the rest on M6; 1 wrong: tx_mem42_rdata[0] on M4 at y 0.156, not on M4 level with rdata_out[0] at 0.108" \
	  $(FLOORPLAN_SELF_TEST_DIR)/lane/port_off.log
	@echo "self-test: the floorplan check fails on an SRAM port one track off its pin"

	$(call floorplan_move_pin,hrx_data[0],5,-30000) $(FLOORPLAN_LANE_DEF) > $(FLOORPLAN_SELF_TEST_DIR)/lane/behind.def
	! $(floorplan_lane_check) --def $(FLOORPLAN_SELF_TEST_DIR)/lane/behind.def > $(FLOORPLAN_SELF_TEST_DIR)/lane/behind.log
	grep -q "^FAIL  side pins on M4 north of their SRAM group.* 1 behind the group: hrx_data\[0\] at y " \
	  $(FLOORPLAN_SELF_TEST_DIR)/lane/behind.log
	@echo "self-test: the floorplan check fails on a host port on M4 behind the SRAM group"

	awk '$$1 == "DIEAREA" { $$8 += 5000 } { print }' $(FLOORPLAN_LANE_DEF) > $(FLOORPLAN_SELF_TEST_DIR)/lane/tall.def
	! $(floorplan_lane_check) --def $(FLOORPLAN_SELF_TEST_DIR)/lane/tall.def > $(FLOORPLAN_SELF_TEST_DIR)/lane/tall.log
	grep -q "^FAIL  lane [0-9.]* x [0-9.]* um gives a die .* (aspect 1.5[0-9]*, target 1.4)" $(FLOORPLAN_SELF_TEST_DIR)/lane/tall.log
	@echo "self-test: the floorplan check fails on a lane 5 um taller than its outline"

# Own static drop analysis of the top beside sign-off's, which counts each register file at its
# Liberty power (6.2 mW) and draws each lane's current at a few nodes. This one takes the
# requirements' 2.0 mW (128x64) and 1.4 mW (64x64), spreads each lane's current along its M6
# pins and reads the lane's power from the lane's sign-off run. It runs on Debian's Python, which
# has SciPy (python3-scipy).
IR_PYTHON ?= /usr/bin/python3
IR_DEF ?= $(TOP_FINAL_DEF)
IR_LANE_REPORT ?= $(LANE_SIGNOFF)/report.json
ir_static = $(IR_PYTHON) scripts/ir_static.py --def $(IR_DEF) --lane-lef $(LANE_VIEW_LEF) --lane-report $(IR_LANE_REPORT)

.PHONY: ir-own ir-own-self-test

ir-own:
	mkdir -p $(FIGURES_DIR)
	$(ir_static) --net VDD --out $(FIGURES_DIR)/ir_VDD.txt
	$(ir_static) --net VSS --out $(FIGURES_DIR)/ir_VSS.txt

# It must fail with all bump points but one (over the limit) and with a point off its strap (an
# input error).
ir-own-self-test:
	mkdir -p $(SELF_TEST_DIR)
	$(ir_static) --net VSS --inject-fault single-source > $(SELF_TEST_DIR)/ir_single.log 2>&1; test $$? -eq 1
	grep -q "FAIL" $(SELF_TEST_DIR)/ir_single.log
	$(ir_static) --net VSS --inject-fault off-mesh > $(SELF_TEST_DIR)/ir_off_mesh.log 2>&1; test $$? -eq 2
	grep -q "lands on no wire" $(SELF_TEST_DIR)/ir_off_mesh.log
	@echo "self-test: the own drop analysis fails with one bump point and with a point off its strap"

# Sign-off's drop at each lane and at the worst SRAM of each group, two runs side by side.
IR_TABLE_BEFORE ?= build/signoff/ifec_top/ir
IR_TABLE_AFTER ?= build/signoff/ifec_top/ir
IR_TABLE_NAMES ?= before after
ir_table = $(CHECK_PYTHON) scripts/ir_lane_table.py --names $(IR_TABLE_NAMES)

.PHONY: ir-table ir-table-self-test

ir-table:
	mkdir -p $(FIGURES_DIR)
	$(ir_table) --before $(IR_TABLE_BEFORE) --after $(IR_TABLE_AFTER) --out $(FIGURES_DIR)/ir_lanes.rst

# It must fail on a voltage file without lane 3's own row.
ir-table-self-test:
	mkdir -p $(SELF_TEST_DIR)/ir_table
	grep -v '^u_lane3,' $(IR_TABLE_AFTER)/VDD.voltage.csv > $(SELF_TEST_DIR)/ir_table/VDD.voltage.csv
	cp $(IR_TABLE_AFTER)/VSS.voltage.csv $(SELF_TEST_DIR)/ir_table/
	! $(ir_table) --before $(IR_TABLE_BEFORE) --after $(SELF_TEST_DIR)/ir_table > $(SELF_TEST_DIR)/ir_table.log 2>&1
	grep -q "has no voltage for: lane 3 lane" $(SELF_TEST_DIR)/ir_table.log
	@echo "self-test: the lane drop table fails on a voltage file without a lane"
