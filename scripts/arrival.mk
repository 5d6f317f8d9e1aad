# Lane register arrival table for the top's port budgets

ARRIVAL_DIR ?= build/arrival
ARRIVAL_TABLE ?= constraints/ifec_top_lane_arrival.sdc
ARRIVAL_LANE ?= build/lane/pnr/results/asap7/ifec_lane/base/views
ARRIVAL_TOP ?= build/top/pnr/results/asap7/ifec_top/routed
ARRIVAL_PYTHON ?= python3
ARRIVAL_LIBRARY_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
ARRIVAL_TIMEOUT ?= 1800

# The flow's OpenROAD-compatible tool times the sessions, else OpenSTA does.
ARRIVAL_TIMER ?= $(or $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(PNR_TOOL_ARGS))),sta)

# the platform's libraries of a corner, with the lane's view at the top
arrival_cell_libraries = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
arrival_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(ARRIVAL_LIBRARY_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(arrival_cell_libraries)))) \
  $(ARRIVAL_LIBRARY_DIR)/fakeregfile_64x64.lib $(ARRIVAL_LIBRARY_DIR)/fakeregfile_128x64.lib
arrival_view = $(ARRIVAL_LANE)/ifec_lane_$(if $(filter SS,$(1)),slow,fast).lib

# The table follows the content of the routed top and of the lane's hand-off views, never their dates.
ARRIVAL_INPUTS = $(ARRIVAL_TOP)/6_final.v $(ARRIVAL_TOP)/6_final.spef \
  $(ARRIVAL_LANE)/ifec_lane.v $(ARRIVAL_LANE)/ifec_lane.spef $(ARRIVAL_LANE)/ifec_lane_views.sdc \
  $(ARRIVAL_LANE)/ifec_lane_shared.sdc $(ARRIVAL_LANE)/ifec_lane_slow.lib $(ARRIVAL_LANE)/ifec_lane_fast.lib \
  constraints/ifec_top_func.sdc constraints/ifec_top_shared.sdc \
  scripts/lane_arrival.tcl scripts/lane_arrival_table.py scripts/arrival.mk

# session: level, corner, output, then any further settings
arrival_session = ARRIVAL_LEVEL=$(1) ARRIVAL_CORNER=$(2) ARRIVAL_OUT=$(3) $(4) \
  timeout $(ARRIVAL_TIMEOUT) $(ARRIVAL_TIMER) -exit scripts/lane_arrival.tcl > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; echo "lane arrival session $(1) $(2) failed (log $(3).log)"; exit 1; }

.PHONY: lane-arrival
.PRECIOUS: $(ARRIVAL_DIR)/top_%.csv

$(ARRIVAL_DIR)/top_%.csv: $(shell scripts/content_stamp.sh build/stamps/lane-arrival $(ARRIVAL_INPUTS))
	mkdir -p $(@D)
	$(call arrival_session,top,$*,$@,ARRIVAL_NETLIST=$(ARRIVAL_TOP)/6_final.v ARRIVAL_SPEF=$(ARRIVAL_TOP)/6_final.spef \
	  ARRIVAL_SDC=constraints/ifec_top_func.sdc ARRIVAL_LIBRARIES="$(call arrival_libraries,$*) $(call arrival_view,$*)")

$(ARRIVAL_DIR)/lane_%.csv: $(ARRIVAL_DIR)/top_%.csv
	$(call arrival_session,lane,$*,$@,ARRIVAL_NETLIST=$(ARRIVAL_LANE)/ifec_lane.v ARRIVAL_SPEF=$(ARRIVAL_LANE)/ifec_lane.spef \
	  ARRIVAL_SDC=$(ARRIVAL_LANE)/ifec_lane_views.sdc ARRIVAL_LIBRARIES="$(call arrival_libraries,$*)" ARRIVAL_PINS=$<)

$(ARRIVAL_TABLE): $(ARRIVAL_DIR)/lane_FF.csv $(ARRIVAL_DIR)/lane_SS.csv
	$(ARRIVAL_PYTHON) scripts/lane_arrival_table.py --fast $(ARRIVAL_DIR)/lane_FF.csv --slow $(ARRIVAL_DIR)/lane_SS.csv --output $@

lane-arrival: $(ARRIVAL_TABLE)

# Each step must fail once on a bad input: a top SPEF cut after 1000 nets, a lane SDC that drives
# its clock ports, a lane left out of a session and an arrival at SS below the one at FF.
ARRIVAL_SELF_TEST_DIR ?= $(ARRIVAL_DIR)/self_test

.PHONY: lane-arrival-self-test

lane-arrival-self-test: $(ARRIVAL_DIR)/top_SS.csv $(ARRIVAL_DIR)/lane_FF.csv $(ARRIVAL_DIR)/lane_SS.csv
	rm -rf $(ARRIVAL_SELF_TEST_DIR)
	mkdir -p $(ARRIVAL_SELF_TEST_DIR)

	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(ARRIVAL_TOP)/6_final.spef > $(ARRIVAL_SELF_TEST_DIR)/top.spef
	! $(call arrival_session,top,SS,$(ARRIVAL_SELF_TEST_DIR)/top_SS.csv,ARRIVAL_NETLIST=$(ARRIVAL_TOP)/6_final.v \
	  ARRIVAL_SPEF=$(ARRIVAL_SELF_TEST_DIR)/top.spef ARRIVAL_SDC=constraints/ifec_top_func.sdc \
	  ARRIVAL_LIBRARIES="$(call arrival_libraries,SS) $(call arrival_view,SS)")
	grep -q "drives a load without parasitics" $(ARRIVAL_SELF_TEST_DIR)/top_SS.csv.log
	@echo "self-test: the top session fails on a SPEF cut after 1000 nets"

	! $(call arrival_session,lane,SS,$(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv,ARRIVAL_NETLIST=$(ARRIVAL_LANE)/ifec_lane.v \
	  ARRIVAL_SPEF=$(ARRIVAL_LANE)/ifec_lane.spef ARRIVAL_SDC=constraints/ifec_lane_func.sdc \
	  ARRIVAL_LIBRARIES="$(call arrival_libraries,SS)" ARRIVAL_PINS=$(ARRIVAL_DIR)/top_SS.csv)
	grep -q "drives the port clk_core, whose slew must come from the top" $(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv.log
	@echo "self-test: the lane session fails on an SDC that drives its clock ports"

	grep -v ',u_lane3,' $(ARRIVAL_DIR)/lane_SS.csv > $(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv
	! $(ARRIVAL_PYTHON) scripts/lane_arrival_table.py --fast $(ARRIVAL_DIR)/lane_FF.csv \
	  --slow $(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv --output $(ARRIVAL_SELF_TEST_DIR)/table.sdc > $(ARRIVAL_SELF_TEST_DIR)/missing.log
	grep -qF "FAIL  $(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv: missing [(3, 'clk_core')" $(ARRIVAL_SELF_TEST_DIR)/missing.log
	test ! -e $(ARRIVAL_SELF_TEST_DIR)/table.sdc
	@echo "self-test: the table fails on a lane left out of a session"

	awk -F, -v OFS=, '$$2 == "u_lane0" && $$3 == "clk_core" { $$4 = "50.00"; $$5 = "50.00"; $$6 = "100.00" } { print }' \
	  $(ARRIVAL_DIR)/lane_SS.csv > $(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv
	! $(ARRIVAL_PYTHON) scripts/lane_arrival_table.py --fast $(ARRIVAL_DIR)/lane_FF.csv \
	  --slow $(ARRIVAL_SELF_TEST_DIR)/lane_SS.csv --output $(ARRIVAL_SELF_TEST_DIR)/table.sdc > $(ARRIVAL_SELF_TEST_DIR)/order.log
	grep -q "^FAIL  lane 0 clk_core: .* ps at FF and 100.0 ps at SS" $(ARRIVAL_SELF_TEST_DIR)/order.log
	test ! -e $(ARRIVAL_SELF_TEST_DIR)/table.sdc
	@echo "self-test: the table fails on an arrival at SS below the one at FF"
