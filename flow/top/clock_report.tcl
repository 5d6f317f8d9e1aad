# Clock arrivals at the lanes' clock pins and their SRAMs

# Midway arrival of the rising edge at a pin, in ps, for one scene.
proc clock_pin_arrival { pin_name scene } {
  if { [catch { with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin_name] } }] } {
    return NaN
  }
  if { [regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr {($early + $late) / 2.0}]
  }
  return NaN
}

# One line a lane and side: the lane pin's arrival, the earliest and latest
# SRAM pin, and the SRAMs' lead on the lane's registers, whose clock comes
# later than the pin by the lane's own insertion delay (its view's
# max_clock_tree_path).
proc report_sram_clocks { file_name } {
  set report [open $file_name w]
  set lane_insertion [dict create]
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    puts $report "scene $scene_name"
    puts $report [format "%-6s %-4s %10s %10s %10s %10s %10s" lane side "lane pin" "lane regs" "SRAM min" "SRAM max" "lead"]
    for {set lane 0} {$lane < 8} {incr lane} {
      foreach {side lane_pin} {tx clk_core rx clk_lrx} {
        set pin_arrival [clock_pin_arrival u_lane$lane/$lane_pin $scene]
        set sram_arrivals {}
        foreach inst [get_cells u_lane${lane}_${side}_mem*] {
          foreach pin_name {rclk wclk} {
            lappend sram_arrivals [clock_pin_arrival [get_full_name $inst]/$pin_name $scene]
          }
        }
        set sram_arrivals [lsort -real [lsearch -all -inline -not $sram_arrivals NaN]]
        set internal [lane_clock_insertion $lane_pin $scene_name]
        set registers [expr {$pin_arrival + $internal}]
        set lead [format "%.0f..%.0f" [expr {$registers - [lindex $sram_arrivals end]}] \
          [expr {$registers - [lindex $sram_arrivals 0]}]]
        puts $report [format "%-6d %-4s %10.1f %10.1f %10.1f %10.1f %10s" $lane $side $pin_arrival \
          $registers [lindex $sram_arrivals 0] [lindex $sram_arrivals end] $lead]
      }
    }
  }
  close $report
  puts [exec cat $file_name]
}

# The lane's insertion delay from its view, at the middle of the slew table.
proc lane_clock_insertion { lane_pin scene_name } {
  set corner [expr {[string match *fast* $scene_name] ? "fast" : "slow"}]
  set lib_file [file join $::env(LANE_VIEWS) ifec_lane_$corner.lib]
  set text [exec cat $lib_file]
  set start [string first "pin(\"$lane_pin\")" $text]
  set at [string first max_clock_tree_path $text $start]
  regexp {values\("([^"]+)"\)} [string range $text $at [expr {$at + 400}]] -> values
  return [lindex [split $values ,] 3]
}
