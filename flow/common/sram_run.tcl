# SRAM run in the channel north of a lane, shared by the lane's pins and the top's macros

# Each SRAM is turned R90, so its pin edge faces south onto the lane and its
# height becomes its length along the channel.
set ::sram_run {
  tx_mem42  fakeregfile_64x64
  tx_mem84  fakeregfile_128x64
  tx_mem126 fakeregfile_128x64
  rx_mem42  fakeregfile_64x64
  rx_mem84  fakeregfile_128x64
  rx_mem126 fakeregfile_128x64
}
set ::sram_run_gap_um 1.0

# lane port suffix and SRAM pin
set ::sram_port_pins {
  waddr waddr_in
  wdata wdata_in
  wen   wen_in
  raddr raddr_in
  ren   ren_in
  rdata rdata_out
}

# West edge of each SRAM, in database units east of the lane's west edge. Each
# edge is nudged east until the SRAM's pins fall on the vertical tracks given,
# so that the lane's pins can sit exactly under them.
proc sram_run_places { track_offset track_pitch } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set gap [expr {round($::sram_run_gap_um * $dbu)}]
  set places {}
  set x 0
  foreach {group master_name} $::sram_run {
    set master [[ord::get_db] findMaster $master_name]
    set length [$master getHeight]
    set pin_x [expr {$x + $length - [lindex [sram_pin_centres $master_name] 1]}]
    set misalign [expr {($pin_x - $track_offset) % $track_pitch}]
    if { $misalign != 0 } {
      incr x [expr {$track_pitch - $misalign}]
    }
    dict set places $group [list $x $master_name $length]
    set x [expr {$x + $length + $gap}]
  }
  return $places
}

# Signal pins of an SRAM master with the centre of each along its pin edge (the
# master's y), in database units. After R90 a pin lies at x = west + length - centre.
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
