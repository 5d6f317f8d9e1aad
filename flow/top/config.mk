# ifec_top: eight lanes, their SRAMs and the register file

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = ifec_top
export DESIGN_NICKNAME = ifec_top
export PLATFORM = asap7

# synthesized netlist with the lane as a black box, and functional constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/top/synth/ifec_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ifec_top_func.sdc
export ASAP7_USE_VT ?= RVT LVT SLVT

# views of the placed lane
export LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/pnr/results/asap7/ifec_lane/base
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/ifec_lane.lef

# Setup at SS, hold at SS and FF; the SRAMs have one view for both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ifec_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ifec_lane_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lane/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# Rows stop 1 um from the lanes and SRAMs, so the 5 um columns keep 4 um of rows
# for the port buffers.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/after_global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/after_detail_place.tcl
export TNS_END_PERCENT = 100

export NUM_CORES = 8
