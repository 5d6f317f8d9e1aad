# Top outline

source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([dict get $outline die_width]) / $dbu}]
set height [expr {double([dict get $outline die_height]) / $dbu}]
puts [format "Top outline: die %.3f x %.3f um (aspect %.3f), lane pitch %.3f um" \
  $width $height [expr {$height / $width}] [expr {double([dict get $outline lane_pitch]) / $dbu}]]

# The core fills the die: the lowest lane sits on the south edge, and the
# columns and channels hold rows.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
