# ifec_top from the routed lane's views to the merged GDS

include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = routed
# The 128x64 register file's supply bars reach to 0.048 um from its pin edge,
# so with the macro turned R90 the router finds no access to 49 of its pins.
# A run-time copy starts them at 0.096 um, as in the 64x64 view.
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(WORK_HOME)/objects/sram_views/fakeregfile_128x64.lef

# floorplan
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/after_floorplan_route.tcl
export SKIP_REPAIR_TIE_FANOUT = 1

export TOP_FUNC_SDC ?= $(PROJECT_DIR)/constraints/ifec_top_func.sdc

# clock trees
# The SRAM clock pins come off the nets before the tree and go on a buffer
# beside their lane's clock pin after it. The timing repair runs in the hook,
# once the port budgets follow the tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/before_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# With the stock tree (SRAM_CLOCK_BRANCHES = 0) the SRAMs came up to 120 ps
# after the lane's registers, and 5,400 hold buffers on their inputs
# overflowed global routing.
# On the nets of the lane pins (SRAM_CLOCK_BRANCHES = 1) they spread the
# lane's clk_core pin from 370 to 850 ps at SS. The first pass keeps the
# stock tree and repairs setup only, and leaves hold into the SRAMs open.
export SRAM_CLOCK_BRANCHES ?= 0
export TOP_CTS_REPAIR ?= setup
export SKIP_INCREMENTAL_REPAIR ?= 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 -max_sink_slew 80 -apply_ndr none
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0


# final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/before_final_report.tcl
export ADDITIONAL_GDS = $(LANE_VIEWS)/../6_final.gds
export GDS_ALLOW_EMPTY = fake.*
