# M5 over the SRAMs' pin edges

# The kit's 128x64 register file draws its supply bars on M4 from 48 nm inside
# its pin edge, and M5 is open above it. Where the M5 tracks in front of the
# pins were taken by the wires of the outer SRAMs, the router reached pins
# through a via on an M5 track just inside the macro, and its M4 touched the
# bar: over 800 shorts and spacing faults at one group's pins. An M5
# obstruction over the strip just inside each pin edge leaves the vias to the
# tracks in front of the pins.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set from [expr {round(0.03 * $dbu)}]
set to [expr {round(0.3 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if { ![string match fakeregfile_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] in {MY R180} } {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $to}] [$box yMin] [expr {[$box xMax] - $from}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $from}] [$box yMin] [expr {[$box xMin] + $to}] [$box yMax]
  }
  incr strips
}
puts "M5 obstructions over the SRAMs' pin edges: $strips"
