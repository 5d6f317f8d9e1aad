# ECO 1: LOCK_LOST on release 1.0's routed top
# It runs at release 1.1 (commit cb438e1). Later releases carry its patch in rtl/ and tb/, so make
# no longer includes this file.

ECO1_BUILD = build/eco1
ECO1_TREE = $(ECO1_BUILD)/tree
ECO1_PATCH = eco/eco1.patch

# make signoff checks at its start that the patch can be applied.
PREREQUISITE_COMMANDS += patch
ECO1_CELLS = $(abspath $(ECO1_BUILD)/logic/eco_cells.tcl)
ECO1_RESULTS = $(TOP_WORK)/results/asap7/ifec_top/eco1
ECO1_REPORTS = $(TOP_WORK)/reports/asap7/ifec_top/eco1

ECO1_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config_eco1.mk WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(TOP_ROUTED_VIEWS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) $(PNR_TOOL_ARGS) \
  ECO1_CELLS=$(ECO1_CELLS)

# The patched tree: RTL, bench, models and design files of release 1.0 with the
# ECO's patch applied. rtl/ and tb/ themselves stay as release 1.0 has them.
ECO1_TREE_INPUTS = $(ECO1_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/runs.txt sim/*.sv model/*.py) scripts/design_json.py scripts/eco_design.py

.PHONY: eco1-tree

eco1-tree: $(ECO1_TREE)/ifec_top_eco1.json

$(ECO1_TREE)/ifec_top_eco1.json: $(shell scripts/content_stamp.sh build/stamps/eco1-tree $(ECO1_TREE_INPUTS))
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)/scripts
	cp -r rtl tb sim model designs $(ECO1_TREE)/
	cp scripts/design_json.py $(ECO1_TREE)/scripts/
	cd $(ECO1_TREE) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(abspath $(ECO1_PATCH))
	cd $(ECO1_TREE) && python3 scripts/design_json.py
	python3 scripts/eco_design.py $(ECO1_TREE) $@

.PHONY: eco1-cells eco1-start eco1-logic eco1-repair eco1-final eco1-gds eco1-layout

eco1-cells: $(ECO1_BUILD)/logic/eco_cells.tcl

$(ECO1_BUILD)/logic/eco_cells.tcl: $(ECO1_BUILD)/logic/ifec_eco1_logic.v scripts/eco_cells.py
	python3 scripts/eco_cells.py $< $@

# The stage starts from a copy of release 1.0's routed top, which stays as it is.
eco1-start:
	@for file in 6_final.odb 6_final.sdc; do \
	  test -s $(TOP_ROUTED_RESULTS)/$$file || { echo "eco1-start: no $$file; release 1.0's top comes from make top-layout"; exit 1; }; \
	done
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(TOP_WORK)/logs/asap7/ifec_top/eco1
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_ROUTED_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_0_start.odb
	cp $(TOP_ROUTED_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(TOP_ROUTED_RESULTS)/1_2_yosys.v $(TOP_ROUTED_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/

eco1-logic: eco1-cells
	$(ECO1_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco1_logic.tcl RUN_LOG_NAME_STEM=5_eco1_logic

eco1-repair:
	$(ECO1_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco1_repair.tcl RUN_LOG_NAME_STEM=5_eco1_repair

eco1-final:
	$(ECO1_MAKE) do-finish

eco1-gds:
	$(ECO1_MAKE) do-gds
	$(TOP_GDS_DATES) $(ECO1_RESULTS)/6_final.gds

eco1-layout:
	$(MAKE) --no-print-directory eco1-start
	$(MAKE) --no-print-directory eco1-logic
	$(MAKE) --no-print-directory eco1-repair
	$(MAKE) --no-print-directory eco1-final
	$(MAKE) --no-print-directory eco1-gds

# views of the ECO top, from its final database alone, as make top-views writes 1.0's
ECO1_VIEW_HEADER = python3 $(TOP_ROOT)/scripts/view_header.py \
  --generator "make eco1-views (flow/top/views.tcl)" --source $(ECO1_RESULTS)/6_final.def

.PHONY: eco1-views eco1-picture

eco1-views:
	$(MAKE) --no-print-directory top-views TOP_ROUTED_RESULTS=$(ECO1_RESULTS) TOP_ROUTED_MAKE='$(ECO1_MAKE)' \
	  TOP_VIEW_HEADER='$(ECO1_VIEW_HEADER)'

eco1-picture:
	DEF_FILE=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO1_REPORTS)/ifec_top_eco1.png $(ECO1_MAKE) \
	  OPENROAD_EXE=$(TOP_PICTURE_TOOL) run RUN_SCRIPT=$(TOP_FLOW_DIR)/picture_routed.tcl RUN_LOG_NAME_STEM=picture_routed

# The register strip and the east column, with the ECO's cells highlighted (doc/images). The
# highlight needs the drawing tool's GUI mode, drawn off screen.
.PHONY: eco1-picture-cells

eco1-picture-cells:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO1_REPORTS)/ifec_top_eco1_north.png \
	  $(ECO1_MAKE) OPENROAD_EXE='$(TOP_PICTURE_TOOL) -gui' run RUN_SCRIPT=$(TOP_FLOW_DIR)/picture_eco1.tcl \
	  RUN_LOG_NAME_STEM=picture_eco1
	test -s $(ECO1_REPORTS)/ifec_top_eco1_north.png

# The own checks of the top, run on the ECO top as on 1.0's, each into folders of its own.
ECO1_CHECK_VARS = TOP_FINAL=$(ECO1_RESULTS) FLAT_DIR=build/eco1/flat FIGURES_DIR=build/eco1/figures \
  OFFSET_HANDOFF=build/eco1/figures/offset_table_handoff.csv SELF_TEST_DIR=build/eco1/flat/self_test \
  SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_TOP_REPORT=$(ECO1_REPORTS)/scan_chains.txt \
  SCAN_SHIFT_DIR=build/eco1/scan_shift VIEWS_TOP=$(ECO1_RESULTS)/views VIEWS_DIR=build/eco1/views \
  VIEWS_PORTS_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v VIEWS_PORTS_TOP_SPEF=$(ECO1_RESULTS)/6_final.spef

.PHONY: eco1-flat-timing eco1-targets-check eco1-offset-table eco1-scan-shift eco1-ir-own eco1-views-qa

eco1-flat-timing eco1-targets-check eco1-offset-table eco1-ir-own eco1-views-qa:
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_CHECK_VARS)

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top $(ECO1_CHECK_VARS)

# The top bench's four-state scenarios run (make fourstate-top) on the patched tree: its RTL,
# models and bench, with LOCK_LOST checked at every read as in the two-state runs.
.PHONY: eco1-fourstate-top

eco1-fourstate-top: eco1-tree
	$(MAKE) --no-print-directory fourstate-top FOURSTATE_TOP_RTL=$(ECO1_TREE)/rtl \
	  FOURSTATE_TOP_DIR=build/eco1/fourstate_top SIM_MODELS='$(addprefix $(ECO1_TREE)/,$(SIM_MODELS))' \
	  FOURSTATE_TOP_BENCH='$(addprefix $(ECO1_TREE)/,$(FOURSTATE_TOP_BENCH))'

# checksums of the ECO top's views, and their committed LEF and Liberty beside 1.0's
ECO1_VIEW_FILES = $(call views_built,$(ECO1_RESULTS)/views,ifec_top,_lane_arrival.sdc)

.PHONY: eco1-views-checksums eco1-views-commit

eco1-views-checksums:
	@for file in $(ECO1_VIEW_FILES); do \
	  test -s $$file || { echo "eco1-views-checksums: no $$file; run make eco1-views"; exit 1; }; \
	done
	mkdir -p build/eco1/views
	cd $(dir $(ECO1_RESULTS)) && sha256sum $(patsubst $(dir $(ECO1_RESULTS))%,%,$(ECO1_VIEW_FILES)) > $(abspath build/eco1/views)/checksums.txt
	cat build/eco1/views/checksums.txt

eco1-views-commit:
	@for file in $(call views_committed,$(ECO1_RESULTS)/views,ifec_top); do \
	  test -s $$file || { echo "eco1-views-commit: no $$file; run make eco1-views"; exit 1; }; \
	  head -n 1 $$file | grep -q 'Generated by make' || { echo "eco1-views-commit: $$file has no header"; exit 1; }; \
	done
	mkdir -p $(VIEWS_COMMITTED)/eco1
	cp $(call views_committed,$(ECO1_RESULTS)/views,ifec_top) $(VIEWS_COMMITTED)/eco1/

# ECO 1 in the whole sign-off: its tree and synthesis from the start, its layout once 1.0's top is
# built, then its sign-off, equivalence and the own checks of the top
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/ifec_top_eco1
ECO1_BUILD_STEPS = eco1-logic-synth eco1-layout eco1-views eco1-picture

.PHONY: eco1-build eco1-signoff

eco1-build:
	for step in $(ECO1_BUILD_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

eco1-signoff:
	$(SIGNOFF) run signoff/ifec_top_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT)

SIGNOFF_STEPS += eco1-tree eco1-synth eco1-build eco1-equivalence eco1-signoff eco1-flat-timing eco1-targets-check \
	eco1-offset-table eco1-scan-shift eco1-ir-own eco1-views-qa eco1-views-checksums
SIGNOFF_STEP_THREADS += eco1-tree:1 eco1-synth:4 eco1-build:8 eco1-equivalence:4 eco1-signoff:10 eco1-flat-timing:1 \
	eco1-targets-check:1 eco1-offset-table:1 eco1-scan-shift:1 eco1-ir-own:2 eco1-views-qa:2 eco1-views-checksums:1
SIGNOFF_NEEDS += eco1-synth:eco1-tree eco1-build:top-build eco1-equivalence:eco1-build,eco1-synth \
	eco1-signoff:eco1-build,eco1-synth,eco1-tree,lane-signoff eco1-flat-timing:eco1-build,lane-signoff \
	eco1-targets-check:eco1-flat-timing eco1-offset-table:eco1-flat-timing eco1-scan-shift:eco1-build,lane-signoff \
	eco1-ir-own:eco1-build,lane-signoff eco1-views-qa:eco1-build,lane-signoff eco1-views-checksums:eco1-build
