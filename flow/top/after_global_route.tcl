# Timing repair on global-route parasitics, hold above all

# The placement estimate put up to 70 ps more on the long SRAM clock wires than
# extraction did, and hold repair after the tree then padded the RX SRAM write
# buses with over 2,000 buffers that the routed design does not need. Global-route
# parasitics come within 15 ps of extraction there, so hold is repaired here,
# and the routes of the nets it touches are updated.
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] release_repeaters.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set ::clock_tree_built 1
set flow_dir [pwd]
cd [file join [file dirname [info script]] .. ..]
source $::env(TOP_FUNC_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
free_scan_inputs
estimate_parasitics -global_routing
puts [format "Before repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
repair_timing_helper
release_repeaters
adopt_by_location
adopt_into_groups
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

report_sram_clocks $::env(REPORTS_DIR)/5_sram_clocks.rpt
report_metrics 5 "global route after repair" true false
puts [format "After repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
