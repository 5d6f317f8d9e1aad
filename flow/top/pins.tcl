# Top pins

source [file join [file dirname [info script]] .. common pin_tracks.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer_name {M4 M5 M6} {
  set ::pin_tracks($layer_name) [free_tracks $layer_name [expr {$layer_name eq "M5" ? "x" : "y"}]]
}

# West and east: each port that meets a lane pin on the lane's west or east
# edge faces that pin across the column, on its layer and track, so that the
# port buffer between them sits on a straight wire.
set placed {}
foreach lane [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ifec_lane" ? $inst : [continue]} }]] {
  set master [$lane getMaster]
  lassign [$lane getLocation] lane_x lane_y
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] != 1 } {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if { [$box xMin] == 0 } {
      set x [$die xMin]
    } elseif { [$box xMax] == [$master getWidth] } {
      set x [$die xMax]
    } else {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set layer_name [[$box getTechLayer] getName]
    set y [expr {$lane_y + ([$box yMin] + [$box yMax]) / 2}]
    set ::taken($layer_name,$y) 1
    put_pin $port $layer_name $x $y
    lappend placed $port
  }
}

# clk_lrx of each lane enters on the east edge level with the lane's own
# clk_lrx pin, north of the RX SRAMs, where its port buffer and the common
# buffer of the group stand.
foreach clock [bus clk_lrx] {
  regexp {\[(\d+)\]} $clock -> lane
  set lane_inst [$block findInst u_lane$lane]
  set box [lindex [[lindex [[[$lane_inst getMaster] findMTerm clk_lrx] getMPins] 0] getGeometry] 0]
  set pin_y [expr {[lindex [$lane_inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2}]
  put_pin $clock M6 [$die xMax] [take_track M6 $pin_y]
  lappend placed $clock
}

# North edge, on M5: clk_core over the west column, where its trunk runs down
# to the tree of common buffers, clk_cfg over the east column, which leads down
# to the status synchronizers at the channels' east ends, each reset beside its
# clock, then scan and AXI4-Lite as below.
source [file join [file dirname [info script]] outline.tcl]
set column [dict get [top_outline] column]
put_pin clk_core M5 [take_track M5 [expr {[$die xMin] + $column / 2}]] [$die yMax]
put_pin clk_cfg M5 [take_track M5 [expr {[$die xMax] - $column / 2}]] [$die yMax]
lappend placed clk_core clk_cfg

# Each reset stands beside its clock: rst_core_n runs down the west column with
# clk_core to the lanes' rst_core_n pins beside their clk_core pins.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set m5_pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
put_pin rst_core_n M5 [take_track M5 [expr {[$die xMin] + $column / 2 + 8 * $m5_pitch}]] [$die yMax]
put_pin rst_cfg_n M5 [take_track M5 [expr {[$die xMax] - $column / 2 - 8 * $m5_pitch}]] [$die yMax]
lappend placed rst_core_n rst_cfg_n

proc spread_north { ports from to } {
  set pitch [expr {double($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    put_pin $port M5 [take_track M5 [expr {$from + ($index + 0.5) * $pitch}]] [[[ord::get_db_block] getDieArea] yMax]
    incr index
  }
}

# Each lane's scan ports stand right above the lane's own scan pins, so that
# the chains climb straight up over the lanes on M7; the eight lanes' ports for
# one pin share its neighbourhood. The top's own chains and scan_en stand at
# the west end of that span, and AXI4-Lite west of it, over the register file.
set lane_x [lindex [[$block findInst u_lane0] getLocation] 0]
proc lane_pin_x { pin_name } {
  set master [[ord::get_db] findMaster ifec_lane]
  set box [lindex [[lindex [[$master findMTerm $pin_name] getMPins] 0] getGeometry] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set scan_west [expr {$lane_x + [lane_pin_x scan_en]}]
foreach port [concat [bus scan_in] [bus scan_out]] {
  regexp {^(scan_in|scan_out)\[(\d+)\]} $port -> kind chain
  if { $chain < 192 } {
    set x [expr {$lane_x + [lane_pin_x "$kind\[[expr {$chain % 24}]\]"]}]
  } else {
    set x [expr {$scan_west - (2 * ($chain - 192) + ($kind eq "scan_out")) * 4 * $m5_pitch}]
  }
  put_pin $port M5 [take_track M5 $x] [$die yMax]
}
put_pin scan_en M5 [take_track M5 [expr {$scan_west - 30 * $m5_pitch}]] [$die yMax]

set axi {}
foreach bterm [$block getBTerms] {
  if { [string match s_axi_* [$bterm getName]] } {
    lappend axi [$bterm getName]
  }
}
spread_north [lsort -dictionary $axi] [expr {[$die xMin] + round(0.21 * [$die dx])}] [expr {$scan_west - 60 * $m5_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 825 "[llength $unplaced] ports have no place, first: [lindex $unplaced 0]"
}
