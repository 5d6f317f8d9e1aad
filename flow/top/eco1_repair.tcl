# ECO 1: setup and hold of the ECO's paths, and the top's thinnest hold, on the extracted layout

# Hold is repaired to HOLD_TARGET at FF in the flow's own timing, a few ps
# above the aim at sign-off, since the two have differed by up to 6 ps on this
# top. Only buffers are added, into sites freed of filler around each pin that
# needs one, and no 1.0 cell moves or changes size.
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

# Only buffers are added: the 1.0 cells may not change size.
foreach inst [$block getInsts] {
  if { ![eco_cell $inst] && ![is_filler $inst] } {
    $inst setDoNotTouch 1
  }
}

# endpoints under the hold target, with filler taken out around each
set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_target -sort_by_slack]
puts "Hold endpoints under $hold_target ps: [llength $short]"
set freed_count 0
set freed_area 0.0
foreach path $short {
  set pin [get_full_name [[$path endpoint] pin]]
  puts [format "  %-70s %6.1f ps" $pin [sta::format_time [$path slack] 1]]
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 810}] [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 810}]]
  lassign [remove_filler $area] count freed
  incr freed_count $count
  set freed_area [expr {$freed_area + $freed}]
}
puts [format "Filler taken out around them: %d cells, %.2f um2" $freed_count $freed_area]
repair_timing -hold -hold_margin $hold_target -setup_margin 0 -max_buffer_percent 1 -verbose
set buffers 0
foreach inst [$block getInsts] {
  if { ![dict exists $::start_status [$inst getName]] && ![is_filler $inst] } {
    $inst rename [format "eco1_hold_%d" [incr buffers]]
  }
}
puts "Hold buffers added: $buffers"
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
  if { [is_filler $inst] || [dict exists $::start_status $name] } {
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
puts "Cells added by the repair: [llength $added]"
if { [llength $added] > 0 } {
  report_displacement $added $dbu
  global_route -start_incremental
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_and_fill $::env(REPORTS_DIR)/5_eco1_repair_drc.rpt
  write_eco_parasitics $::env(RESULTS_DIR)/5_2_eco1_repair.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco1_repair.spef
  }
}
restore_status
report_eco_timing "After the repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
