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

# West edge of each SRAM in database units, counted from the lane's west edge
# for the west group (negative) and from the lane's east edge for the east group.
proc sram_places { side } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set gap [expr {round($::sram_gap_um * $dbu)}]
  set places {}
  set offset 0
  foreach {group master_name} [dict get $::sram_groups $side] {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if { $side eq "west" } {
      set x [expr {$offset - $gap - $width}]
    } else {
      set x [expr {$offset + $gap}]
    }
    dict set places $group [list $x $master_name]
    incr offset [expr {$side eq "west" ? -($gap + $width) : $gap + $width}]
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
