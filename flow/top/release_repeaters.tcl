# Repeaters out of the placement groups, and new logic into them

# The repair puts each new buffer into the group of the cell that drives it.
# A repeater that it placed out along a long wire, from a status synchronizer
# in a channel, from the register file in the north strip or from a port buffer
# in a side column, would then be pulled back into its group's region by the
# legalizer, or left standing over its edge, and the wire would be left
# undriven. Such cells leave their group and keep the place the repair chose;
# cells wholly inside the region stay members.
proc inside_region { inst region } {
  set cell [$inst getBBox]
  foreach box [$region getBoundaries] {
    if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
         && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc release_repeaters { } {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if { ![inside_region $inst [$group getRegion]] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch] } {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "Repeaters released from the placement groups: $released"
}

# The repair also rebuilds cones of logic and buffers them, and the new cells
# belong to no group, so a region would keep them out. A cell that joins only
# members of one group, directly or through other such cells, joins that group.
proc adopt_into_groups { } {
  set block [ord::get_db_block]
  set adopted 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
           || [string match TAP* [[$inst getMaster] getName]] } {
        continue
      }
      set group ""
      set single 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } {
          continue
        }
        if { [llength [$net getBTerms]] > 0 } {
          set single 0
          break
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour eq $inst } {
            continue
          }
          set neighbour_group [$neighbour getGroup]
          if { $neighbour_group eq "NULL" } {
            set single 0
            break
          }
          if { $group eq "" } {
            set group $neighbour_group
          } elseif { $group ne $neighbour_group } {
            set single 0
            break
          }
        }
        if { !$single } {
          break
        }
      }
      if { $single && $group ne "" } {
        $group addInst $inst
        incr changed
      }
    }
    incr adopted $changed
    if { $changed == 0 } {
      break
    }
  }
  puts "Cells taken into the placement groups of all their neighbours: $adopted"
}

# The repairs put their new buffers where the wire runs, and a buffer that
# stands inside a region but belongs to no group would be pushed out past the
# region's edge by the legalizer, and its wire would run out and back. A cell
# that the repair left wholly inside a region joins that region's group, so
# that group and region agree.
proc adopt_by_location { } {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$inst getGroup] ne "NULL" || [$master isBlock] || [string match TAP* [$master getName]]
         || [string match FILL* [$master getName]] } {
      continue
    }
    foreach group [$block getGroups] {
      if { [inside_region $inst [$group getRegion]] } {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "Cells taken into the group of the region they stand in: $adopted"
}
