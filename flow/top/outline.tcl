# Top outline from the placed lane, shared by the floorplan and the macro placement

# Lanes are stacked north to south under a 10 um strip, each below a channel of
# at most 12 um that holds its SRAMs, between 5 um columns for the port buffers.
# A lane's origin sits on the M5 pitch across and on the common pitch of M4 and
# M6 up, so that its pins fall on the top's tracks; the column is widened and the
# channel narrowed to the nearest such step. Returns database units.
proc top_outline { } {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set lane [[ord::get_db] findMaster ifec_lane]
  set step_x [[$tech findLayer M5] getPitch]
  set pitch_m4 [[$tech findLayer M4] getPitch]
  set pitch_m6 [[$tech findLayer M6] getPitch]
  set step_y [expr {$pitch_m4 * $pitch_m6 / [greatest_divisor $pitch_m4 $pitch_m6]}]

  set column [expr {int(ceil(5.0 * $dbu / $step_x)) * $step_x}]
  set lane_pitch [expr {int(floor(([$lane getHeight] + 12.0 * $dbu) / $step_y)) * $step_y}]
  return [dict create \
    lanes 8 \
    column $column \
    lane_width [$lane getWidth] \
    lane_height [$lane getHeight] \
    lane_pitch $lane_pitch \
    die_width [expr {[$lane getWidth] + 2 * $column}] \
    die_height [expr {8 * $lane_pitch + round(10.0 * $dbu)}]]
}

proc greatest_divisor { a b } {
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
