# Lane figures after a stage: slack, clock trees, hold buffers, scan_en tree

proc stage_note { text } {
  puts $text
  puts $::stage_report_file $text
}

proc stage_report { stage } {
  set ::stage_report_file [open $::env(REPORTS_DIR)/${stage}_lane.rpt w]

  # slack, setup judged at SS and hold at FF
  foreach { scene kind check } { slow max setup fast min hold slow min hold } {
    set worst [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0]
    set slack [expr { $worst eq "" ? "none" : [format %.1f [sta::format_time [$worst slack] 1]] }]
    stage_note "$scene $check worst slack: $slack ps"
  }
  stage_note [format "setup total negative slack: %.1f ps" [sta::format_time [sta::total_negative_slack -max] 1]]
  stage_note [format "hold total negative slack: %.1f ps" [sta::format_time [sta::total_negative_slack -min] 1]]

  # clock trees
  foreach scene { slow fast } {
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    stage_note "clock latency at $scene\n$text"
    with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
    stage_note "clock skew at $scene\n$text"
  }

  # Hold buffers carry the repair's own name prefix.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set cell_area [expr { $cell_area + $area }]
    if { [string match hold* [$inst getName]] } {
      incr hold_count
      set hold_area [expr { $hold_area + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  stage_note [format "cells: %.0f um2, %.1f %% of the core" $cell_area [expr { 100 * $cell_area / $core_area }]]
  stage_note [format "hold buffers: %d, %.1f um2, %.2f %% of the cell area" \
    $hold_count $hold_area [expr { 100 * $hold_area / $cell_area }]]

  set scan_buffers [llength [get_cells -quiet scan_en_buffer_*]]
  set scan_loads [llength [[$block findNet scan_en] getITerms]]
  stage_note "scan_en: $scan_buffers buffers of its own, $scan_loads load at the port"

  close $::stage_report_file
}
