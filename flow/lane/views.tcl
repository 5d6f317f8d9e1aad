# Timing view of the routed lane at one corner, and its abstract

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LANE_VIEWS)/ifec_lane_views.sdc
set_propagated_clock [all_clocks]

# The top supplies the clock's source latency itself.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name ifec_lane_$corner $::env(LANE_VIEWS)/ifec_lane_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/ifec_lane.lef
}
