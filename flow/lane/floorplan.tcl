# Lane outline from the synthesized cell area

# The top stacks the eight lane bands north to south under a 10 um strip, with
# channels of c um between them, in a die 1.4 times taller than wide. Each band
# holds, west to east, a 5 um port-buffer column, the three TX SRAMs (a group g
# wide), the lane, the three RX SRAMs and another column. For a lane w wide and
# h tall:
#
#   1.4 (w + 2 (5 + g)) = 10 + 8 h + 7 c   so   h = 0.175 w - h0,
#   h0 = (10 + 7 c - 2.8 (5 + g)) / 8
#
# The core sits a margin m inside the lane, so that the M5 and M6 straps stop
# short of the pins, and holds the synthesized cells A at 54 %:
#
#   (w - 2m) (h - 2m) = A / 0.54
#
# which is a quadratic a w^2 + b w + c0 = 0 with a = 0.175,
# b = -h0 - 2m (1 + a) and c0 = 2m (h0 + 2m) - A / 0.54. The core is then
# snapped to whole rows and sites. With g = 32.58 um, c = 4 um and
# m = 0.54 um, A = 5,992 um2 gives a lane of about 232 x 49 um.

set utilization 0.54
set margin 0.54
set lanes 8
set channel 4.0
set column 5.0
set north_strip 10.0
set aspect 1.4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]

source [file join [file dirname [info script]] .. common sram_groups.tcl]
set group [expr {double([sram_group_width west]) / $dbu}]
if { [sram_group_width east] != [sram_group_width west] } {
  utl::error FLW 802 "The two SRAM groups differ in width."
}
set side [expr {$column + $group}]

set a [expr {$aspect / $lanes}]
set h0 [expr {($north_strip + ($lanes - 1) * $channel - 2 * $aspect * $side) / $lanes}]
set b [expr {-$h0 - 2 * $margin * (1 + $a)}]
set c [expr {2 * $margin * ($h0 + 2 * $margin) - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set height [expr {$a * $width - $h0}]

# Snap the core to whole rows and sites, keeping the area, with the row count
# (rounded down or up) that keeps the die nearer its aspect.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set best_error ""
set rows [expr {($height - 2 * $margin) / $row_height}]
foreach row_count [list [expr {int(floor($rows))}] [expr {int(ceil($rows))}]] {
  set trial_height [expr {$row_count * $row_height}]
  set trial_width [expr {round($core_area / $trial_height / $site_width) * $site_width}]
  set die_width [expr {$trial_width + 2 * $margin + 2 * $side}]
  set die_height [expr {$north_strip + $lanes * ($trial_height + 2 * $margin) + ($lanes - 1) * $channel}]
  set error [expr {abs($die_height / $die_width - $aspect)}]
  if { $best_error eq "" || $error < $best_error } {
    set best_error $error
    set core_height $trial_height
    set core_width $trial_width
  }
}
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

# The band must hold the tallest SRAM and leave a strip of at least 10 um beside
# the group for the host and line wires that cross it.
set sram_height [expr {double([sram_group_height]) / $dbu}]
if { $height < $sram_height + 10.0 } {
  utl::error FLW 801 [format "Lane %.1f um tall leaves under 10 um beside its %.1f um SRAMs." $height $sram_height]
}

puts [format "Lane outline: cells %.1f um2, core %.3f x %.3f um (%.1f %%), lane %.3f x %.3f um, die %.1f x %.1f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  $width $height [expr {$width + 2 * $side}] \
  [expr {$north_strip + $lanes * $height + ($lanes - 1) * $channel}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
