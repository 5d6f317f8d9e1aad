# ECO 1: setup and hold of the ECO's paths, and the top's thinnest hold, on the extracted layout

# The ECO's own gates are sized for the wires they drive, and hold is repaired
# to hold_target at FF in the flow's own timing, a few ps above the aim at
# sign-off, since the two have differed by up to 6 ps on this top. Only
# buffers are added, into sites freed of filler around each, and no 1.0 cell
# moves or changes size.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco1_logic.odb 5_route.sdc
source [file join [file dirname [info script]] eco1_common.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_target 9.0

set ::clock_tree_built 1
set flow_dir [pwd]
cd [file join [file dirname [info script]] .. ..]
source $::env(TOP_FUNC_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
free_scan_inputs
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_1_eco1_logic.spef
}

foreach inst [$block getInsts] {
  dict set ::start_status [$inst getName] [$inst getPlacementStatus]
  dict set ::start_master [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "PLACED" && ![eco_cell $inst] } {
    $inst setPlacementStatus LOCKED
  }
}
report_eco_timing "Before the repair"

# The 1.0 cells keep their sizes and the nets they drive stay as they are.
foreach inst [$block getInsts] {
  if { ![eco_cell $inst] && ![is_filler $inst] } {
    $inst setDoNotTouch 1
  }
}
# Slew and load on the ECO's nets. A gate of the ECO that drives a wire too
# long for it takes the next larger size of its kind. Where one of 1.0's cells
# drives the ECO's pins over a long wire, a buffer beside that driver takes
# the ECO's pins over, so that the 1.0 driver keeps the load it had.
# The flow's extraction reads up to a fifth less slew on these nets than
# sign-off's, so the repair aims at 250 ps against the limit of 320.
set_max_transition 250 [current_design]
set repeaters 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  puts "Slew round $round: [llength $pins] pins over the aim or their load limit"
  if { [llength $pins] == 0 } {
    break
  }
  set done [dict create]
  foreach pin_name $pins {
    set net [[get_pin_iterm $pin_name] getNet]
    if { $net eq "NULL" || [dict exists $done [$net getName]] } {
      continue
    }
    dict set done [$net getName] 1
    set driver [net_driver $net]
    if { $driver eq "" } {
      continue
    }
    set inst [$driver getInst]
    if { [eco_cell $inst] } {
      set master [bigger_master [$inst getMaster]]
      if { $master ne "" } {
        puts "  [$inst getName]: [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        continue
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [eco_cell [$iterm getInst]] } {
        lappend loads [get_pins [get_full_name_of_iterm $iterm]]
      }
    }
    # 1.0's own nets between the aim and the limit are left as they are
    if { [llength $loads] == 0 } {
      continue
    }
    set box [$inst getBBox]
    incr repeaters
    puts "  [$net getName]: a repeater beside [$inst getName] for [llength $loads] ECO pins"
    insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name eco1_repeater_$repeaters -net_name eco1_repeater_net_$repeaters
  }
}
puts "Repeaters on the ECO's nets: $repeaters"
report_eco_timing "After the slew repair"

# Hold: a buffer goes in front of each endpoint under the target, beside its
# pin, so that no new cell drives one of 1.0's long scan links, and again
# while the endpoint stays under the target.
set buffers 0
set buffer_master BUFx2_ASAP7_75t_R
for {set round 1} {$round <= 4} {incr round} {
  set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  puts "Hold round $round: [llength $short] endpoints under $hold_target ps"
  if { [llength $short] == 0 } {
    break
  }
  foreach path $short {
    set pin_name [get_full_name [[$path endpoint] pin]]
    puts [format "  %-70s %6.1f ps" $pin_name [sta::format_time [$path slack] 1]]
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
    set box [$inst getBBox]
    remove_filler [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 810}] \
      [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 810}]]
    incr buffers
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $buffer_master \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name eco1_hold_$buffers -net_name eco1_hold_net_$buffers
    $inst setDoNotTouch $held_inst
  }
}
puts "Hold buffers added: $buffers"
report_eco_timing "After the repairs"

# Each new or resized cell goes into sites freed of filler where it stands.
set core [$block getCoreArea]
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![is_filler $inst] && (![dict exists $::start_status $name]
       || [[$inst getMaster] getName] ne [dict get $::start_master $name]) } {
    lappend new_cells $inst
  }
}
set freed [remove_filler_near $new_cells [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
puts [format "Filler taken out where the repairs' cells go: %d cells, %.2f um2" {*}$freed]
detailed_placement
check_placement -verbose

set added {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![eco_cell $inst] } {
    $inst setDoNotTouch 0
    if { [[$inst getMaster] getName] ne [dict get $::start_master $name] } {
      utl::error FLW 920 "$name changed from [dict get $::start_master $name] to [[$inst getMaster] getName]."
    }
    continue
  }
  if { [is_filler $inst] } {
    continue
  }
  if { [dict exists $::start_status $name] && [[$inst getMaster] getName] eq [dict get $::start_master $name] } {
    continue
  }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
puts "Cells added or resized by the repairs: [llength $added]"
if { [llength $added] > 0 } {
  report_displacement $added $dbu
  global_route -start_incremental
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # only the touched nets, the overflow at the RX groups left as it was
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  route_and_fill $::env(REPORTS_DIR)/5_eco1_repair_drc.rpt
  write_eco_parasitics $::env(RESULTS_DIR)/5_2_eco1_repair.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco1_repair.spef
  }
}
restore_status
report_eco_timing "After the repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
