# SRAM clock offsets on the flat design: each SRAM clock pin against the mean
# clock arrival at its lane's registers, at one corner

set corner $::env(OFFSET_CORNER)
foreach lib $::env(OFFSET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ifec_top

set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
source constraints/ifec_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}

# rising-edge arrival midway between early and late, as the port budgets take it
proc clock_arrival { pin } {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set report [open $::env(OFFSET_REPORT) w]
puts $report "# corner $corner: arrivals in ps, offset = SRAM pin less the mean of the lane's registers"
puts $report [format "%-44s %-8s %9s %9s %9s" pin clock arrival lane_mean offset]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach {side clock} [list tx clk_core rx clk_lrx$lane] {
    set lane_clock [expr {$side eq "tx" ? "clk_core" : "clk_lrx"}]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      if { [string match u_lane$lane/* [get_full_name $pin]] } {
        lappend arrivals [clock_arrival $pin]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sram_pins [lmap pin [get_pins u_lane${lane}_${side}_mem*/?clk] { list [get_full_name $pin] $pin }]
    foreach entry [lsort -index 0 $sram_pins] {
      lassign $entry name pin
      set arrival [clock_arrival $pin]
      puts $report [format "%-44s %-8s %9.1f %9.1f %9.1f" $name $clock $arrival $mean [expr {$arrival - $mean}]]
    }
  }
}
close $report
puts [exec cat $::env(OFFSET_REPORT)]
