# Repeaters out of the placement groups

# The repair puts each new buffer into the group of the cell that drives it.
# A repeater that it placed out along a long wire, from a status synchronizer
# in a channel, from the register file in the north strip or from a port buffer
# in a side column, would then be pulled back into its group's region by the
# legalizer, or left standing over its edge, and the wire would be left
# undriven. Such cells leave their group and keep the place the repair chose;
# cells wholly inside the region stay members.
proc release_repeaters { } {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
      if { !$inside && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch] } {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "Repeaters released from the placement groups: $released"
}
