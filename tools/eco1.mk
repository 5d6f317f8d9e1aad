# Synthesis for ECO 1: the patched RTL with release 1.0's settings, and the
# ECO's added logic mapped for the layout

ECO1_SYNTH = build/eco1/synth

.PHONY: eco1-synth eco1-logic-synth

eco1-synth: $(ECO1_SYNTH)/ifec_top.v

$(ECO1_SYNTH)/ifec_top.v: $(shell scripts/content_stamp.sh build/stamps/eco1-synth $(ECO1_TREE)/rtl.stamp tools/synth_top.tcl $(SYNTH_SCRIPTS) $(wildcard constraints/ifec_top_*.sdc))
	mkdir -p $(ECO1_SYNTH)
	$(GATESYN) tools/synth_top.tcl $(ECO1_TREE)/rtl $(ECO1_SYNTH) > $(ECO1_SYNTH)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|SLVT share' $(ECO1_SYNTH)/synth.log

eco1-logic-synth: build/eco1/logic/ifec_eco1_logic.v

build/eco1/logic/ifec_eco1_logic.v: $(shell scripts/content_stamp.sh build/stamps/eco1-logic eco/eco1_logic.sv tools/synth_eco1_logic.tcl $(SYNTH_SCRIPTS))
	mkdir -p build/eco1/logic
	$(GATESYN) tools/synth_eco1_logic.tcl eco/eco1_logic.sv build/eco1/logic > build/eco1/logic/synth.log 2>&1 \
		|| { tail -n 30 build/eco1/logic/synth.log; exit 1; }
	grep -E 'FLOW-040' build/eco1/logic/synth.log

# Equivalence of the ECO's final netlist with the patched RTL, the lanes as black boxes and the
# register files as cells of their Liberty. The scan outputs leave both sides, as for the lane.
ECO1_NETLIST ?= $(ECO1_RESULTS)/6_final.v
ECO1_EQCHECK = $(realpath build)/eqcheck/eco1
ECO1_EQ_LIBERTY = $(SYNTH_LIBERTY) $(ASAP7_NLDM)/fakeregfile_64x64.lib $(ASAP7_NLDM)/fakeregfile_128x64.lib
ECO1_EQ_CLOCKS = [$(subst $(synth_space),$(synth_comma)$(synth_space),'clk_core' 'clk_cfg' $(foreach clock,hrx lrx htx,$(foreach lane,0 1 2 3 4 5 6 7,'clk_$(clock)[$(lane)]')))]

.PHONY: eco1-equivalence

eco1-equivalence:
	test -s $(ECO1_NETLIST) || { echo "eco1-equivalence: no $(ECO1_NETLIST)"; exit 1; }
	rm -rf $(ECO1_EQCHECK)
	mkdir -p $(ECO1_EQCHECK)/in
	$(GATESYN) ref --top ifec_top $(addprefix --lib ,$(ECO1_EQ_LIBERTY)) --blackbox ifec_lane --remove-port scan_out \
		--findings $(ECO1_EQCHECK)/in/ref.findings -o $(ECO1_EQCHECK)/in/ref.v \
		$(ECO1_TREE)/rtl/ifec_pkg.sv $(filter-out %/ifec_pkg.sv,$(sort $(wildcard $(ECO1_TREE)/rtl/*.sv)))
	$(PYTHON) tools/eqcheck_drop_ports.py $(ECO1_NETLIST) $(ECO1_EQCHECK)/in/net.v ifec_top scan_out
	cp -r $(ECO1_SYNTH)/stages $(ECO1_EQCHECK)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(synth_space),$(synth_comma)$(synth_space),$(patsubst %,'%',$(ECO1_EQ_LIBERTY)))|" \
		-e "s|@CLOCKS@|$(ECO1_EQ_CLOCKS)|" tools/eqcheck_top.job > $(ECO1_EQCHECK)/job.yaml
	cd $(ECO1_EQCHECK) && $(EQCHECK) --config job.yaml
