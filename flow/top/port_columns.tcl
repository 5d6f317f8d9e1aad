# Port buffers in the side columns

# The flow buffers every data port before global placement; the buffers of the
# west and east ports are held to the column between their pin and the SRAM
# group, where a few of them had spilled into the channels.
set block [ord::get_db_block]
set die [$block getDieArea]
source [file join [file dirname [info script]] outline.tcl]
set column [dict get [top_outline] column]
set columns [dict create \
  west [list [$die xMin] [expr {[$die xMin] + $column}]] \
  east [list [expr {[$die xMax] - $column}] [$die xMax]]]

dict for {side span} $columns {
  set region [odb::dbRegion_create $block ${side}_column]
  odb::dbBox_create $region [lindex $span 0] [$die yMin] [lindex $span 1] [$die yMax]
  dict set groups $side [odb::dbGroup_create $region ${side}_port_buffers]
}

foreach inst [$block getInsts] {
  if { ![regexp {^(input|output)\d+$} [$inst getName]] } {
    continue
  }
  set side ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set pin [$bterm getBBox]
      if { [$pin xMin] == [$die xMin] } {
        set side west
      } elseif { [$pin xMax] == [$die xMax] } {
        set side east
      }
    }
  }
  if { $side eq "" } {
    continue
  }
  [dict get $groups $side] addInst $inst
  lassign [dict get $columns $side] from to
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if { $x < $from || $x + $width > $to } {
    $inst setLocation [expr {($from + $to - $width) / 2}] $y
  }
}
