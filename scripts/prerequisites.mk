# Prerequisites of make signoff, checked in its first step

# Sign-off's runs build the benches with Verilator and read the RTL with Yosys for the mutants.
# KLayout merges the flow's GDS, and OpenROAD draws the pictures. The team's tools are added by
# tools/prerequisites.mk.
PREREQUISITE_COMMANDS += $(SIGNOFF) verilator yosys openroad klayout timeout sha256sum patch

PREREQUISITE_PATHS += $(FLOW_HOME)/Makefile $(FLOW_HOME)/platforms/asap7/config.mk \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM $(FLOW_HOME)/platforms/asap7/lef $(FLOW_HOME)/platforms/asap7/gds \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Python scripts of the steps, each under the interpreter that runs it. The flow runs its own
# under PYTHON_EXE, which it takes from the environment, else /usr/bin/python3.
PREREQUISITE_FLOW_PYTHON = $(or $(PYTHON_EXE),/usr/bin/python3)
PREREQUISITE_SCRIPTS += \
  $(PREREQUISITE_FLOW_PYTHON):$(FLOW_HOME)/scripts/defaults.py \
  $(PREREQUISITE_FLOW_PYTHON):$(FLOW_HOME)/util/generate_klayout_tech.py \
  python3:scripts/gds_clear_timestamps.py python3:scripts/view_header.py \
  python3:scripts/scan_shift.py python3:scripts/bench_figures.py \
  $(ARRIVAL_PYTHON):scripts/lane_arrival_table.py \
  $(CHECK_PYTHON):scripts/flat_timing_summary.py $(CHECK_PYTHON):scripts/targets.py \
  $(CHECK_PYTHON):scripts/offset_table.py $(CHECK_PYTHON):scripts/check_floorplan.py \
  $(CHECK_PYTHON):tests/cases/floorplan/make_top_def.py \
  $(IR_PYTHON):scripts/ir_static.py \
  $(VIEWS_PYTHON):scripts/check_views.py

prerequisites_check = scripts/prerequisites.sh $(addprefix --command ,$(PREREQUISITE_COMMANDS)) \
  $(addprefix --path ,$(PREREQUISITE_PATHS)) $(addprefix --script ,$(PREREQUISITE_SCRIPTS))

.PHONY: prerequisites prerequisites-self-test

prerequisites:
	$(prerequisites_check)

# The check must fail, naming it, on each of a made-up command, a platform folder that is not
# there, a module that no interpreter has, and an interpreter that does not exist.
PREREQUISITES_SELF_TEST_DIR ?= build/prerequisites/self_test
PREREQUISITES_CASES = tests/cases/prerequisites
prerequisites_bad_check = ! $(prerequisites_check) $(2) > $(PREREQUISITES_SELF_TEST_DIR)/$(1).log; \
  cat $(PREREQUISITES_SELF_TEST_DIR)/$(1).log; \
  test "$$(grep -c '^MISSING' $(PREREQUISITES_SELF_TEST_DIR)/$(1).log)" -eq 1

prerequisites-self-test:
	rm -rf $(PREREQUISITES_SELF_TEST_DIR)
	mkdir -p $(PREREQUISITES_SELF_TEST_DIR)
	$(prerequisites_check) > $(PREREQUISITES_SELF_TEST_DIR)/good.log
	@echo "self-test: the prerequisites check passes on this machine"

	$(call prerequisites_bad_check,command,--command ifec-no-such-tool)
	grep -qx "MISSING command ifec-no-such-tool" $(PREREQUISITES_SELF_TEST_DIR)/command.log
	@echo "self-test: the prerequisites check fails on a made-up command"

	$(call prerequisites_bad_check,path,--path $(FLOW_HOME)/platforms/asap7-missing)
	grep -qx "MISSING path $(FLOW_HOME)/platforms/asap7-missing" $(PREREQUISITES_SELF_TEST_DIR)/path.log
	@echo "self-test: the prerequisites check fails on a platform folder that is not there"

	$(call prerequisites_bad_check,module,--script $(IR_PYTHON):$(PREREQUISITES_CASES)/missing_module.py)
	grep -q "^MISSING module ifec_no_such_module for $(PREREQUISITES_CASES)/missing_module.py under .*: ModuleNotFoundError" \
	  $(PREREQUISITES_SELF_TEST_DIR)/module.log
	@echo "self-test: the prerequisites check fails on a module that the interpreter lacks"

	$(call prerequisites_bad_check,interpreter,--script /usr/bin/python-missing:scripts/targets.py)
	grep -qx "MISSING interpreter /usr/bin/python-missing for scripts/targets.py" $(PREREQUISITES_SELF_TEST_DIR)/interpreter.log
	@echo "self-test: the prerequisites check fails on an interpreter that does not exist"
