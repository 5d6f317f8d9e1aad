# Repeaters out of the register file and synchronizer groups

# The repair puts each new buffer into the group of the cell that drives it.
# A repeater that it placed out along a long wire, from a status synchronizer
# in a channel or from the register file in the north strip, would then be
# pulled back into its group's region by the legalizer, and the wire would be
# left undriven. Such cells leave their group and keep the place the repair
# chose; cells inside the region stay members.
proc release_repeaters { } {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    set name [$group getName]
    if { $name ne "register_file" && ![string match status_sync* $name] } {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
      if { !$inside && ![[$inst getMaster] isSequential] } {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "Repeaters released from the register file and synchronizer groups: $released"
}
