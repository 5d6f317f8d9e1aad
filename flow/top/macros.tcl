# Lanes, SRAMs, and the regions of the register file and status synchronizers

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. common sram_run.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [top_outline]
set column [dict get $outline column]
set lane_pitch [dict get $outline lane_pitch]
set lane_height [dict get $outline lane_height]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set run [sram_run_places [lindex $m5_tracks 0] [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}

proc microns { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lane 0 lies at the north, lane 7 on the south edge, all in R0.
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_x $column
  set lane_y [expr {(7 - $lane) * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list [microns $lane_x] [microns $lane_y]] -orientation R0 -exact

  # Its six SRAMs lie in the channel above it, R90 with the pins facing the
  # lane about 2 um away, the pins themselves on M4 tracks.
  set sram_y [expr {int(ceil(($lane_y + $lane_height + 2.0 * $dbu) / $m4_pitch)) * $m4_pitch}]
  dict for {group place} $run {
    lassign $place sram_x master_name length
    set macro [lsearch -inline $macros "u_lane${lane}_$group.*"]
    place_macro -macro_name $macro -location [list [microns [expr {$lane_x + $sram_x}]] [microns $sram_y]] \
      -orientation R90 -exact
  }
}

# The register file keeps to the 10 um strip under the north edge, and the
# status synchronizers of each lane sit at the east end of the channel above
# that lane, next to its status pins. The rest of the status logic, the count
# adders among it, stays in the strip with the counters it feeds.
set die [$block getDieArea]
set strip [odb::dbRegion_create $block register_file]
odb::dbBox_create $strip [$die xMin] [expr {8 * $lane_pitch}] [$die xMax] [$die yMax]
set strip_group [odb::dbGroup_create $strip register_file]

# A region keeps out every cell that is not in its group, so the synchronizers
# get only the 10 um at the very east of the channel, about a fifth full, and
# the rest of the free end stays open for repeaters and clock buffers.
set synchronizer_width [expr {10 * $dbu}]
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_box [[$block findInst u_lane$lane] getBBox]
  set region [odb::dbRegion_create $block status_sync$lane]
  odb::dbBox_create $region [expr {[$lane_box xMax] - $synchronizer_width}] [$lane_box yMax] \
    [$lane_box xMax] [expr {[$lane_box yMin] + $lane_pitch}]
  set synchronizer_groups($lane) [odb::dbGroup_create $region status_sync$lane]
}

# The flops of the ifec_sync instances move, first and second stages. The
# database keeps the netlist's escaped brackets in these names.
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_regs\.g_lane\\?\[(\d)\\?\]\.u_status_sync\.u_(lock|toggle|count|lrx_reset|hrx_reset|htx_reset)_sync\.} $name -> lane] } {
    $synchronizer_groups($lane) addInst $inst
    lappend synchronizer_flops $inst
  } elseif { [string match u_regs.* $name] || [string match u_cfg_reset_sync.* $name] } {
    $strip_group addInst $inst
  }
}
puts "Status synchronizers: [llength $synchronizer_flops] flops in the channels"
if { [llength $synchronizer_flops] != 8 * 50 } {
  utl::error FLW 826 "expected [expr {8 * 50}] status synchronizer flops, found [llength $synchronizer_flops]"
}

# The gate in front of each flop goes with it: the inverter that the flops'
# QN outputs need between the stages, and the AND of a synchronous reset.
# Left free, these went to another channel and stretched the crossing.
set synchronizer_gates 0
foreach flop $synchronizer_flops {
  set net [[$flop findITerm D] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && ![[$driver getMaster] isBlock] && ![[$driver getMaster] isSequential]
         && [$driver getGroup] eq "NULL" } {
      [$flop getGroup] addInst $driver
      incr synchronizer_gates
    }
  }
}
puts "Status synchronizers: $synchronizer_gates gates in front of them"
