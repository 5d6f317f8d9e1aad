# ECO: slew repair on the routed and extracted top

# The final extraction can show a wire that the router took round a crowded
# corner, longer than its placement promised, with a slew over the limit (one
# net of 56 um in the north-east of the first routed top: 0.46 ns at SS). Its
# driver takes the faster threshold voltage of the same cell, on the same
# footprint, so that no wire moves. The flow's design repair put 7,000 buffers
# on wires that it took for unrouted at this stage, and a larger driver found
# no room in the full rows there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts [format "Before the repair: %d slew, %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# drivers of the nets with a pin over its slew limit
with_output_to_variable violators { report_check_types -max_slew -violators -digits 3 }
set drivers {}
foreach line [split $violators \n] {
  set pin_name [lindex [string trim $line] 0]
  if { $pin_name eq "" || [llength [get_pins -quiet $pin_name]] == 0 } {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if { $inst ni $drivers } {
      lappend drivers $inst
    }
  }
}
# The driver first takes the faster threshold voltage of the same cell, whose
# footprint is the same, so that no wire moves.
set faster {R SL L SL}
foreach inst $drivers {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master_name -> cell flavour] || $flavour eq "SL" } {
    utl::warn FLW 841 "No faster flavour for [$inst getName] ($master_name)."
    continue
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_[dict get $faster $flavour]]
  puts "[$inst getName]: $master_name to [$master getName]"
  $inst swapMaster $master
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
