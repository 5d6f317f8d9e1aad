# Timing and area after detailed placement, ideal clocks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
proc note { text } {
  puts $text
  puts $::report $text
}

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isFiller] } {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  incr scan_flops [string match SDFH* $master_name]
  incr clock_gates [string match ICG* $master_name]
}
note "$scan_flops scan flops, $clock_gates clock gates"
note [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach scene [get_scenes] {
  set worst [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
  note [format "  worst slack at %s: %.1f ps" [get_name $scene] [sta::format_time [$worst slack] 1]]
}
note [format "utilization: %.1f %% of the core (%.0f um2 of cells)" \
  [expr {100.0 * $cell_area / [$core area]}] [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]]

# Logic depth counts the cells between launch and capture.
note [format "%-48s %-48s %9s %6s" from to "slack ps" depth]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set ends [list [$path_end startpoint] [$path_end endpoint]]
  set end_cells [lmap pin $ends { get_full_name [$pin instance] }]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_full_name [$pin instance]]
    if { $cell ni $end_cells } {
      lappend cells $cell
    }
  }
  note [format "%-48s %-48s %9.1f %6d" [get_full_name [lindex $ends 0]] [get_full_name [lindex $ends 1]] \
    [sta::format_time [$path_end slack] 1] [llength [lsort -unique $cells]]]
}
close $report
