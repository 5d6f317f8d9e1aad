# Final timing with the extracted parasitics read for each corner

# The stock report reads the SPEF once for all corners, which leaves the fast
# corner's hold a few ps off sign-off's. The kit has one set of extraction
# rules, so both corners read the same file.
source [file join [file dirname [info script]] clock_report.tcl]

set ::clock_tree_built 1
set flow_dir [pwd]
cd [file join [file dirname [info script]] .. ..]
source $::env(TOP_FUNC_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_top_timing.rpt w]
foreach scene [get_scenes] {
  foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    puts $report [format "%-5s %-5s worst %8.1f ps  from %s to %s" [get_name $scene] $kind \
      [sta::format_time [$worst slack] 1] [get_full_name [[$worst startpoint] pin]] [get_full_name [[$worst endpoint] pin]]]
  }
}
puts $report [format "setup TNS %.1f ps, hold TNS %.1f ps" \
  [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_top_timing.rpt]
report_sram_clocks $::env(REPORTS_DIR)/6_sram_clocks.rpt
