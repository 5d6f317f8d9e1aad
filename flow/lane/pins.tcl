# Lane pins

source [file join [file dirname [info script]] .. common sram_groups.tcl]
source [file join [file dirname [info script]] .. common pin_tracks.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

foreach layer_name {M4 M5 M6} {
  set ::pin_tracks($layer_name) [free_tracks $layer_name [expr {$layer_name eq "M5" ? "x" : "y"}]]
}

# SRAM ports. The nearest SRAM of a group faces the lane across its gap, so each
# of its ports sits on M4 exactly level with its pin. The wires of the two
# farther SRAMs cross the nearer ones on M6, so their ports take the free M6
# track nearest their pin.
proc place_sram_ports { side x } {
  set index 0
  foreach {group master_name} [dict get $::sram_groups $side] {
    set centres [sram_pin_centres $master_name]
    set layer_name [expr {$index == 0 ? "M4" : "M6"}]
    foreach {suffix sram_pin} $::sram_port_pins {
      foreach port [bus ${group}_$suffix] {
        set bit [expr {[regexp {\[(\d+)\]} $port -> bit_index] ? "\[$bit_index\]" : ""}]
        set centre [dict get $centres $sram_pin$bit]
        set y [take_track $layer_name $centre]
        if { $layer_name eq "M4" && $y != $centre } {
          utl::error FLW 825 "SRAM pin $sram_pin$bit of $group lies off the lane's M4 tracks."
        }
        put_pin $port $layer_name $x $y
      }
    }
    incr index
  }
}

# The remaining ports of a side, north to south, spread evenly over the free
# tracks: M6 over the whole height, M4 only north of the SRAMs, since the top
# can reach M4 only through the strip beside the group.
proc place_side { x ports } {
  set sram_top [expr {[sram_group_height] + round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set slots {}
  foreach layer_name {M4 M6} {
    foreach track $::pin_tracks($layer_name) {
      if { [info exists ::taken($layer_name,$track)] } {
        continue
      }
      if { $layer_name eq "M4" && $track < $sram_top } {
        continue
      }
      lappend slots [list $track $layer_name]
    }
  }
  set slots [lsort -integer -decreasing -index 0 $slots]
  if { [llength $slots] < [llength $ports] } {
    utl::error FLW 827 "[llength $ports] ports need more than the [llength $slots] free tracks of their edge."
  }
  set step [expr {double([llength $slots]) / [llength $ports]}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] y layer_name
    set ::taken($layer_name,$y) 1
    put_pin $port $layer_name $x $y
    incr index
  }
  return [llength $slots]
}

# Each group's clock enters just north of it, where the top's common buffer
# drives both the lane's pin and the SRAMs' clock drivers; its reset beside it.
proc place_clock { x clock reset } {
  set y [take_track M4 [expr {[sram_group_height] + round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]]
  put_pin $clock M4 $x $y
  put_pin $reset M4 $x [take_track M4 [expr {$y + 4 * [[[[ord::get_db] getTech] findLayer M4] getPitch]}]]
}

# West edge: TX SRAMs, clk_core, then the host ports with their clocks and
# resets in the middle, between the words that they clock.
place_sram_ports west [$die xMin]
place_clock [$die xMin] clk_core rst_core_n
set west [concat [bus hrx_data] [bus hrx_valid] [bus clk_hrx] [bus rst_hrx_n] \
  [bus clk_htx] [bus rst_htx_n] [bus htx_data] [bus htx_valid]]
set west_slots [place_side [$die xMin] $west]

# East edge: its tracks are free again. RX SRAMs, clk_lrx, then the line ports. Each line RX symbol keeps
# its two bits and its flag together.
array unset ::taken M4,*
array unset ::taken M6,*
place_sram_ports east [$die xMax]
place_clock [$die xMax] clk_lrx rst_lrx_n
set line_receive {}
foreach flag [bus lrx_flag] {
  regexp {\[(\d+)\]} $flag -> symbol
  lappend line_receive "lrx_data\[[expr {2 * $symbol}]\]" "lrx_data\[[expr {2 * $symbol + 1}]\]" $flag
}
set east [concat [bus ltx_data] $line_receive]
set east_slots [place_side [$die xMax] $east]

# Enables, status and scan in the east third of the north edge
set from [expr {[$die xMin] + 2 * [$die dx] / 3}]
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

# Every port has a place, and each edge uses under half of its tracks.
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
set side_tracks [expr {[track_count M4 [$die dy]] + [track_count M6 [$die dy]]}]
set sram_ports [expr {[llength [concat {*}[lmap {suffix pin} $::sram_port_pins { bus tx_mem42_$suffix }]]] \
  + [llength [concat {*}[lmap {suffix pin} $::sram_port_pins { bus tx_mem84_$suffix }]]] \
  + [llength [concat {*}[lmap {suffix pin} $::sram_port_pins { bus tx_mem126_$suffix }]]]}]
foreach {edge count tracks} [list \
  west [expr {$sram_ports + 2 + [llength $west]}] $side_tracks \
  east [expr {$sram_ports + 2 + [llength $east]}] $side_tracks \
  north [llength $east_third] [track_count M5 [$die dx]]] {
  set share [expr {100.0 * $count / $tracks}]
  utl::info FLW 823 [format "%s edge: %d pins on %d tracks (%.1f %%)" $edge $count $tracks $share]
  if { $share >= 50.0 } {
    utl::error FLW 824 "The $edge edge needs more than half of its tracks."
  }
}
utl::info FLW 828 [format "host ports on %d free tracks, line ports on %d" $west_slots $east_slots]
