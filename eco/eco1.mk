# ECO 1: LOCK_LOST on release 1.0's routed top

ECO1_BUILD = build/eco1
ECO1_TREE = $(ECO1_BUILD)/tree
ECO1_PATCH = eco/eco1.patch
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

eco1-layout:
	$(MAKE) --no-print-directory eco1-start
	$(MAKE) --no-print-directory eco1-logic
	$(MAKE) --no-print-directory eco1-repair
	$(MAKE) --no-print-directory eco1-final
	$(MAKE) --no-print-directory eco1-gds
