# ifec_lane, one hardened lane partition

LANE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LANE_FLOW_DIR)/../..)

export DESIGN_NAME = ifec_lane
export DESIGN_NICKNAME = ifec_lane
export PLATFORM = asap7

# synthesized netlist and functional constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lane/synth/ifec_lane.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ifec_lane_func.sdc
export ASAP7_USE_VT ?= RVT LVT SLVT

# Setup is signed off at SS and hold at SS and FF.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The SRAMs sit at the top; their LEFs are read only to place the lane's pins under them.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# floorplan
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

export NUM_CORES = 8

# clock tree
# The trees run on M5 and M6 from strong LVT buffers; the skew bound keeps the
# builder from spending skew on timing. Timing is repaired in POST_CTS_TCL,
# once the port budgets can count from the built tree.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 50 -max_slew 60
export LANE_FLOW_SDC ?= $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/route_report.tcl
export POST_FINAL_REPORT_TCL = $(LANE_FLOW_DIR)/report_final.tcl

# GDS: the SRAM LEFs above only place pins, and the SRAMs have no layout here.
export GDS_ALLOW_EMPTY = fakeregfile.*

# typical corner for the timing views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
