# Lane pins

source [file join [file dirname [info script]] .. common sram_run.tcl]
source [file join [file dirname [info script]] .. common pin_tracks.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

foreach layer_name {M4 M5 M6} {
  set ::pin_tracks($layer_name) [free_tracks $layer_name [expr {$layer_name eq "M5" ? "x" : "y"}]]
}

# West and east edges: spread over the core's height, north to south,
# alternating M4 and M6
proc place_side { x ports } {
  set core [[ord::get_db_block] getCoreArea]
  set pitch [expr {double([$core dy]) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer_name [expr {$index % 2 ? "M6" : "M4"}]
    set y [take_track $layer_name [expr {[$core yMax] - ($index + 0.5) * $pitch}]]
    put_pin $port $layer_name $x $y
    incr index
  }
}

# The host clocks and resets sit at the middle of the west edge, between the
# words that they clock.
set west [concat [bus hrx_data] [bus hrx_valid] [bus clk_hrx] [bus rst_hrx_n] \
  [bus clk_htx] [bus rst_htx_n] [bus htx_data] [bus htx_valid]]
place_side [$die xMin] $west

# Each line RX symbol keeps its two bits and its flag together.
set line_receive {}
foreach flag [bus lrx_flag] {
  regexp {\[(\d+)\]} $flag -> symbol
  lappend line_receive "lrx_data\[[expr {2 * $symbol}]\]" "lrx_data\[[expr {2 * $symbol + 1}]\]" $flag
}
set east [concat [bus ltx_data] [bus rst_lrx_n] $line_receive]
place_side [$die xMax] $east

# North edge: each SRAM port straight under its SRAM pin, on M5
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set ::run [sram_run_places [lindex $m5_tracks 0] $m5_pitch]
set north_pins 0
dict for {group place} $::run {
  lassign $place sram_west master_name length
  set centres [sram_pin_centres $master_name]
  foreach {suffix sram_pin} $::sram_port_pins {
    foreach port [bus ${group}_$suffix] {
      set bit [expr {[regexp {\[(\d+)\]} $port -> index] ? "\[$index\]" : ""}]
      set x [expr {$sram_west + $length - [dict get $centres $sram_pin$bit]}]
      set ::taken(M5,$x) 1
      put_pin $port M5 $x [$die yMax]
      incr north_pins
    }
  }
}

# Each clock enters between the middle and the last SRAM of its group, next to
# their clock pins, where the top's common buffer drives both.
proc sram_gap_centre { west_group east_group } {
  lassign [dict get $::run $west_group] sram_west master_name length
  set pins [lmap {pin centre} [sram_pin_centres $master_name] { set centre }]
  set from [expr {$sram_west + $length - [tcl::mathfunc::min {*}$pins]}]
  lassign [dict get $::run $east_group] sram_west master_name length
  set pins [lmap {pin centre} [sram_pin_centres $master_name] { set centre }]
  set to [expr {$sram_west + $length - [tcl::mathfunc::max {*}$pins]}]
  return [expr {($from + $to) / 2}]
}

set core_clock_x [take_track M5 [sram_gap_centre tx_mem84 tx_mem126]]
put_pin clk_core M5 $core_clock_x [$die yMax]
put_pin rst_core_n M5 [take_track M5 [expr {$core_clock_x - 4 * $m5_pitch}]] [$die yMax]
put_pin clk_lrx M5 [take_track M5 [sram_gap_centre rx_mem84 rx_mem126]] [$die yMax]

# Enables, status and scan in the east third, east of the SRAM run
lassign [dict get $::run rx_mem126] sram_west master_name length
set from [expr {max($sram_west + $length + round($::sram_run_gap_um * $dbu), [$die xMin] + 2 * [$die dx] / 3)}]
set to [$core xMax]
set scan_ports {}
foreach scan_in [bus scan_in] scan_out [bus scan_out] {
  lappend scan_ports $scan_in $scan_out
}
set status [concat [bus tx_lock] [bus rx_lock] [bus tx_overflow_toggle] [bus tx_underflow_toggle] \
  [bus rx_overflow_toggle] [bus rx_underflow_toggle] [bus rx_corrected0_gray] [bus rx_corrected1_gray] \
  [bus rx_uncorrectable0_gray] [bus rx_uncorrectable1_gray]]
set east_third [concat [bus tx_enable] [bus rx_enable] $status [bus scan_en] $scan_ports]
set pitch [expr {double($to - $from) / [llength $east_third]}]
set index 0
foreach port $east_third {
  put_pin $port M5 [take_track M5 [expr {$from + ($index + 0.5) * $pitch}]] [$die yMax]
  incr index
}

# Every port has a place, and each edge uses under 40 % of its tracks.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 822 "[llength $unplaced] ports have no place, first: [lindex $unplaced 0]"
}

proc track_count { layer_name length } {
  set pitch [[[[ord::get_db] getTech] findLayer $layer_name] getPitch]
  return [expr {$length / $pitch}]
}
set side_tracks [expr {[track_count M4 [$core dy]] + [track_count M6 [$core dy]]}]
foreach {edge count tracks} [list west [llength $west] $side_tracks east [llength $east] $side_tracks \
  north [expr {$north_pins + 3 + [llength $east_third]}] [track_count M5 [$die dx]]] {
  set share [expr {100.0 * $count / $tracks}]
  utl::info FLW 823 [format "%s edge: %d pins on %d tracks (%.1f %%)" $edge $count $tracks $share]
  if { $share >= 40.0 } {
    utl::error FLW 824 "The $edge edge needs more tracks than the 40 % allowed."
  }
}
