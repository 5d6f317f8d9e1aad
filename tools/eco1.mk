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
