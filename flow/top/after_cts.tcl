# Setup repair on the built trees

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] release_repeaters.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The port budgets follow the built trees, so the constraints are read again
# from the project folder, where their own source lines point.
set ::clock_tree_built 1
set flow_dir [pwd]
cd [file join [file dirname [info script]] .. ..]
source $::env(TOP_FUNC_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
buffer_scan_inputs
buffer_lane_scan_outputs
free_scan_inputs
estimate_parasitics -placement
report_sram_clocks $::env(REPORTS_DIR)/4_sram_clocks_pre_repair.rpt
puts [format "Before repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# The lanes' scan outputs drive 400 um runs to the north edge, which the
# placement estimate put under the lanes' slew limit of 320 ps and sign-off over
# it, so slew is repaired with a margin. At global route the same repair put
# 5,400 buffers on long wires and overflowed the channel ends.
repair_design -slew_margin 30
# Setup only: hold waits for global-route parasitics (after_global_route.tcl).
repair_timing_helper -setup
release_repeaters
adopt_by_location
adopt_into_groups
detailed_placement
check_placement
estimate_parasitics -placement

report_sram_clocks $::env(REPORTS_DIR)/4_sram_clocks.rpt
report_clock_skew
report_metrics 4 "cts final" true false
puts [format "After repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
