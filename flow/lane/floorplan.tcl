# Lane outline from the synthesized cell area

# The top stacks the eight lanes north to south, each under a 12 um channel
# that holds its SRAMs, between 5 um port-buffer columns and below a 10 um
# strip, in a die 1.4 times taller than wide. For a lane w wide and h tall:
#
#   1.4 (w + 2 * 5) = 10 + 8 (h + 12)   so   h = (1.4 w - 92) / 8
#
# The core sits a margin m inside the lane, so that the M5 and M6 straps stop
# short of the pins, and holds the synthesized cells A at 54 %:
#
#   (w - 2m) (h - 2m) = A / 0.54
#
# which is a quadratic a w^2 + b w + c = 0 with a = 0.175,
# b = -11.5 - 2.35 m and c = 2m (11.5 + 2m) - A / 0.54. The core is then
# snapped to whole rows and sites. For the netlist with two flagged
# candidates, A = 5,992 um2 and m = 0.54 um give w = 290.5 um and h = 39.4 um
# (a core of 289.4 x 38.3 um), and a die of 300.5 x 421.4 um.

set utilization 0.54
set margin 0.54
set lanes 8
set channel 12.0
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

set a [expr {$aspect / $lanes}]
set h0 [expr {($north_strip + $lanes * $channel - 2 * $aspect * $column) / $lanes}]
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
  set die_width [expr {$trial_width + 2 * $margin + 2 * $column}]
  set die_height [expr {$north_strip + $lanes * ($trial_height + 2 * $margin + $channel)}]
  set error [expr {abs($die_height / $die_width - $aspect)}]
  if { $best_error eq "" || $error < $best_error } {
    set best_error $error
    set core_height $trial_height
    set core_width $trial_width
  }
}
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

# The SRAM run and 40 um of channel for the top's repeaters must fit above the lane.
source [file join [file dirname [info script]] .. common sram_run.tcl]
set run_length [expr {$::sram_run_gap_um * ([llength $::sram_run] / 2 - 1)}]
foreach {group master_name} $::sram_run {
  set master [[ord::get_db] findMaster $master_name]
  set run_length [expr {$run_length + double([$master getHeight]) / $dbu}]
}
if { $width < $run_length + 40.0 } {
  utl::error FLW 801 [format "Lane %.1f um wide is too narrow for its SRAM run (%.1f um) and 40 um of channel." \
    $width $run_length]
}

puts [format "Lane outline: cells %.1f um2, core %.3f x %.3f um (%.1f %%), lane %.3f x %.3f um, die %.1f x %.1f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  $width $height [expr {$width + 2 * $column}] \
  [expr {$north_strip + $lanes * ($height + $channel)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
