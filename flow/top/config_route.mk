# ifec_top from the routed lane's views to the merged GDS

include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = routed
# floorplan
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/after_floorplan_route.tcl
export SKIP_REPAIR_TIE_FANOUT = 1

export TOP_FUNC_SDC ?= $(PROJECT_DIR)/constraints/ifec_top_func.sdc

# clock trees
# The trunks of clk_core, clk_lrx and clk_cfg are built by script, with the
# SRAM branches, and the tree builder runs on the clk_cfg nets below them.
# Setup repair runs in the hook, once the port budgets follow the trees, and
# hold repair after global routing.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunks.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -clk_nets clk_cfg_port_net -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 50 -max_slew 60
export MIN_CLK_ROUTING_LAYER = M5

# Hold inside a lane reads 4 to 6 ps worse in flat timing than through its
# view, and detailed routing took up to 17 ps from paths that global routing
# had met, so hold repair keeps 20 ps.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR ?= 1

# global route
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
# The global router counts the lanes' edge pins into the gcells inside the
# lanes, where it sees no capacity, and ends some 2,700 tracks over at the RX
# groups; the detailed router is the judge there.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/after_global_route.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/before_detail_route.tcl

# final
# typical corner for the hand-off timing view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ifec_lane_typ.lib
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/before_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/after_final_report.tcl
export ADDITIONAL_GDS = $(LANE_VIEWS)/../6_final.gds
export GDS_ALLOW_EMPTY = fake.*
