# Timing of one stage of the routed top: per corner, and the SRAM clocks

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] clock_report.tcl]

set ::clock_tree_built 1
set flow_dir [pwd]
cd [file join [file dirname [info script]] .. ..]
source $::env(TOP_FUNC_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]

# parasitics
# The final stage has the flow's extracted SPEF, read for each corner; earlier
# stages use placement estimates.
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_top_timing.rpt w]
foreach scene [get_scenes] {
  foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    set line [format "%-5s %-5s worst %8.1f ps  from %s to %s" [get_name $scene] $kind \
      [sta::format_time [$worst slack] 1] [get_full_name [[$worst startpoint] pin]] [get_full_name [[$worst endpoint] pin]]]
    puts $line
    puts $report $line
  }
}
set line [format "setup TNS %.1f ps, hold TNS %.1f ps" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
puts $line
puts $report $line
close $report
report_clock_skew
report_sram_clocks $::env(REPORTS_DIR)/${stage}_sram_clocks.rpt
