# SRAM groups beside a lane, shared by the lane's pins and the top's macros

# Each band holds the lane's TX SRAMs west of it and its RX SRAMs east of it,
# upright, listed from the lane outwards. The kit's register files carry every
# signal pin on M4 along their west edge, so the west group is mirrored (MY) and
# the east group stays R0, and each pin edge faces the lane across a gap for
# its pin escapes. Every SRAM's south edge is level with the lane's.
set ::sram_groups {
  west {tx_mem42 fakeregfile_64x64 tx_mem84 fakeregfile_128x64 tx_mem126 fakeregfile_128x64}
  east {rx_mem42 fakeregfile_64x64 rx_mem84 fakeregfile_128x64 rx_mem126 fakeregfile_128x64}
}
set ::sram_gap_um 2.5

# lane port suffix and SRAM pin
set ::sram_port_pins {
  waddr waddr_in
  wdata wdata_in
  wen   wen_in
  raddr raddr_in
  ren   ren_in
  rdata rdata_out
}

proc sram_orientation { side } {
  return [expr {$side eq "west" ? "MY" : "R0"}]
}

# Width of one group with its gaps, in database units
proc sram_group_width { side } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width 0
  foreach {group master_name} [dict get $::sram_groups $side] {
    set master [[ord::get_db] findMaster $master_name]
    incr width [expr {[$master getWidth] + round($::sram_gap_um * $dbu)}]
  }
  return $width
}

# West edge of each SRAM in database units, from the lane's west edge (west
# group) or east edge (east group), given in database units. Each gap is
# narrowed from its nominal width until the SRAM's pin edge lies midway between
# two M5 tracks. With a track within a few nm of the pin edge, the router took
# the 128x64's pins from a via on the pin, whose M4 reached the SRAM's supply
# bar 48 nm inside, and left over 2,000 spacing faults at the outer SRAMs.
proc sram_places { side lane_edge track_offset track_pitch } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set gap [expr {round($::sram_gap_um * $dbu)}]
  set places {}
  set edge $lane_edge
  foreach {group master_name} [dict get $::sram_groups $side] {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set pin_edge [expr {$side eq "west" ? $edge - $gap : $edge + $gap}]
    set phase [expr {($pin_edge - $track_offset - $track_pitch / 2) % $track_pitch}]
    if { $side eq "west" } {
      set pin_edge [expr {$pin_edge - $phase}]
      set x [expr {$pin_edge - $width}]
      set edge $x
    } else {
      set pin_edge [expr {$pin_edge - $phase}]
      set x $pin_edge
      set edge [expr {$x + $width}]
    }
    dict set places $group [list $x $master_name]
  }
  return $places
}

# Signal pins of an SRAM master with the centre of each along its pin edge (the
# master's y), in database units
proc sram_pin_centres { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend centres [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $centres
}

# Height of the tallest SRAM, in database units
proc sram_group_height { } {
  set height 0
  foreach side {west east} {
    foreach {group master_name} [dict get $::sram_groups $side] {
      set height [expr {max($height, [[[ord::get_db] findMaster $master_name] getHeight])}]
    }
  }
  return $height
}
