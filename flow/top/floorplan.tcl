# Top outline

source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([dict get $outline die_width]) / $dbu}]
set height [expr {double([dict get $outline die_height]) / $dbu}]
puts [format "Top outline: die %.3f x %.3f um (aspect %.3f, %.0f um2), lane pitch %.3f um, channel %.3f um, column %.3f um" \
  $width $height [expr {$height / $width}] [expr {$width * $height}] \
  [expr {double([dict get $outline lane_pitch]) / $dbu}] [expr {double([dict get $outline channel]) / $dbu}] \
  [expr {double([dict get $outline column]) / $dbu}]]

# The core fills the die: the lowest band sits on the south edge, and the
# columns, channels, strip and the free strips beside the SRAMs hold rows.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
