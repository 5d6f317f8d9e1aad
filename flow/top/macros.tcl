# Lanes, SRAMs and the register file's region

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

# The register file, with its status synchronizers, keeps to the 10 um strip
# under the north edge. Left free, the synchronizers went to their lanes, and
# the count adders behind them missed by 0.4 ns across the die.
set die [$block getDieArea]
set strip [odb::dbRegion_create $block register_file]
odb::dbBox_create $strip [$die xMin] [expr {8 * $lane_pitch}] [$die xMax] [$die yMax]
set group [odb::dbGroup_create $strip register_file]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_regs.* $name] || [string match u_cfg_reset_sync.* $name] } {
    $group addInst $inst
  }
}
