# Synthesis and equivalence rules, included by the project Makefile and run from the project root

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

synth_comma := ,
synth_empty :=
synth_space := $(synth_empty) $(synth_empty)

ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(foreach flavor,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))

SYNTH_RTL = $(wildcard rtl/*.sv)
SYNTH_TOP_ONLY = rtl/ifec_top.sv rtl/ifec_regs.sv rtl/ifec_status_sync.sv rtl/ifec_branch_sram.sv
SYNTH_LANE_RTL = rtl/ifec_pkg.sv $(filter-out rtl/ifec_pkg.sv $(SYNTH_TOP_ONLY),$(SYNTH_RTL))
SYNTH_SCRIPTS = tools/synth_setup.tcl

.PHONY: lane-synth top-synth lane-flag-sweep lane-equivalence-check

# lane
LANE_SYNTH = build/lane/synth

lane-synth: $(LANE_SYNTH)/ifec_lane.v

# The netlist is rebuilt when its inputs' content changes, never for a newer date alone.
LANE_SYNTH_INPUTS = $(SYNTH_RTL) tools/synth_lane.tcl $(SYNTH_SCRIPTS) $(wildcard constraints/ifec_lane_*.sdc)

$(LANE_SYNTH)/ifec_lane.v: $(shell scripts/content_stamp.sh build/stamps/lane-synth $(LANE_SYNTH_INPUTS))
	mkdir -p $(LANE_SYNTH)
	$(GATESYN) tools/synth_lane.tcl rtl $(LANE_SYNTH) > $(LANE_SYNTH)/synth.log 2>&1 \
		|| { tail -n 30 $(LANE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|SLVT share' $(LANE_SYNTH)/synth.log

# top, with the lane as a black box
TOP_SYNTH = build/top/synth

top-synth: $(TOP_SYNTH)/ifec_top.v

TOP_SYNTH_INPUTS = $(SYNTH_RTL) tools/synth_top.tcl $(SYNTH_SCRIPTS) $(wildcard constraints/ifec_top_*.sdc)

$(TOP_SYNTH)/ifec_top.v: $(shell scripts/content_stamp.sh build/stamps/top-synth $(TOP_SYNTH_INPUTS))
	mkdir -p $(TOP_SYNTH)
	$(GATESYN) tools/synth_top.tcl rtl $(TOP_SYNTH) > $(TOP_SYNTH)/synth.log 2>&1 \
		|| { tail -n 30 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|SLVT share' $(TOP_SYNTH)/synth.log

# lane size against the number of flagged candidates, each from a scratch copy of the RTL
FLAG_SWEEP = 2 4 6

lane-flag-sweep: $(foreach count,$(FLAG_SWEEP),$(LANE_SYNTH)/flags$(count)/ifec_lane.v)
	@for count in $(FLAG_SWEEP); do \
		printf 'FLAG_CANDIDATES %s: ' $$count; \
		sed -n 's/^cells //p' $(LANE_SYNTH)/flags$$count/ifec_lane.results.txt; \
	done

$(LANE_SYNTH)/flags%/ifec_lane.v: $(SYNTH_RTL) tools/synth_lane.tcl $(SYNTH_SCRIPTS) $(wildcard constraints/ifec_lane_*.sdc)
	rm -rf $(LANE_SYNTH)/flags$*
	mkdir -p $(LANE_SYNTH)/flags$*/rtl
	cp $(SYNTH_RTL) $(LANE_SYNTH)/flags$*/rtl/
	sed -i 's/\(FLAG_CANDIDATES *= *\)[0-9][0-9]*/\1$*/' $(LANE_SYNTH)/flags$*/rtl/ifec_pkg.sv
	grep -q 'FLAG_CANDIDATES = $*;' $(LANE_SYNTH)/flags$*/rtl/ifec_pkg.sv
	$(GATESYN) tools/synth_lane.tcl $(LANE_SYNTH)/flags$*/rtl $(LANE_SYNTH)/flags$* \
		> $(LANE_SYNTH)/flags$*/synth.log 2>&1 || { tail -n 30 $(LANE_SYNTH)/flags$*/synth.log; exit 1; }

# Equivalence of a lane netlist with the RTL, synthesized or placed: make lane-equivalence-check NETLIST=..
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs one level down. The reference names one x constant, and the
# proof still holds with golden_x free, which claims more than dont_care.
NETLIST ?= $(LANE_SYNTH)/ifec_lane.v
LANE_STAGES ?= $(LANE_SYNTH)/stages
LANE_EQCHECK = $(realpath build)/eqcheck/lane
EQCHECK_LIBERTY = $(subst $(synth_space),$(synth_comma)$(synth_space),$(patsubst %,'%',$(SYNTH_LIBERTY)))

lane-equivalence-check: $(NETLIST)
	rm -rf $(LANE_EQCHECK)
	mkdir -p $(LANE_EQCHECK)/in
	$(GATESYN) ref --top ifec_lane $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		--findings $(LANE_EQCHECK)/in/ref.findings -o $(LANE_EQCHECK)/in/ref.v $(SYNTH_LANE_RTL)
	$(PYTHON) tools/eqcheck_drop_ports.py $(NETLIST) $(LANE_EQCHECK)/in/net.v ifec_lane scan_out
	cp -r $(LANE_STAGES) $(LANE_EQCHECK)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck_lane.job > $(LANE_EQCHECK)/job.yaml
	cd $(LANE_EQCHECK) && $(EQCHECK) --config job.yaml
