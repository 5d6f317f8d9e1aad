# Helpers for the clock buffers that the top places by script

# cells by role
array set ::clock_cells {
  port   BUFx16f_ASAP7_75t_L
  root   BUFx24_ASAP7_75t_L
  level1 BUFx16f_ASAP7_75t_L
  level2 BUFx12f_ASAP7_75t_L
  common BUFx16f_ASAP7_75t_L
  host   BUFx6f_ASAP7_75t_L
  sram_delay BUFx4_ASAP7_75t_R
  sram_drive BUFx12f_ASAP7_75t_L
}
set ::clock_buffer_insts {}
set ::clock_buffer_nets {}
# nets that the tree builder builds on, below a buffer of the script
set ::clock_tree_roots {}

# SRAMs whose driver hangs on the common buffer without a delay buffer
set ::sram_direct {tx_mem84 tx_mem126 rx_mem42 rx_mem84 rx_mem126}

proc um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bterm_location { bterm } {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer centred at x y (database units), driven by input_net; returns
# the new net on its output.
proc clock_buffer { name cell x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 830 "No cell $cell for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$inst findITerm [$mterm getName]] connect $input_net
    } else {
      [$inst findITerm [$mterm getName]] connect $output_net
    }
  }
  lappend ::clock_buffer_insts $inst
  lappend ::clock_buffer_nets $input_net $output_net
  return $output_net
}

# Binary tree down a side column: the root at the middle between the top and
# bottom leaves, then two levels that each halve the span, so that every leaf
# sees the same wire at each level. Returns the four nets of the last level,
# north to south; each drives the leaves of two channels.
proc column_tree { name x top_leaf bottom_leaf input_net } {
  set root_y [expr {($top_leaf + $bottom_leaf) / 2}]
  set level_nets [list [clock_buffer ${name}_root $::clock_cells(root) $x $root_y $input_net]]
  set level_ys [list $root_y]
  set span [expr {($top_leaf - $bottom_leaf) / 2.0}]
  foreach level {1 2} {
    set next_nets {}
    set next_ys {}
    set span [expr {$span / 2}]
    foreach net $level_nets y $level_ys {
      foreach sign {1 -1} {
        set branch_y [expr {round($y + $sign * $span)}]
        set index [llength $next_nets]
        lappend next_nets [clock_buffer ${name}_level${level}_$index $::clock_cells(level$level) $x $branch_y $net]
        lappend next_ys $branch_y
      }
    }
    set level_nets $next_nets
    set level_ys $next_ys
  }
  return $level_nets
}

# SRAM branch of one lane and side: one driver for each SRAM's two clock pins
# (25 fF each) in the rows nearest the common buffer. The channel has no rows
# beside the SRAMs, so a far SRAM gets its delay from its wire, and tx_mem42,
# a few um from the west column, from a delay buffer in front of its driver.
proc sram_branch { side lane input_net x y } {
  set block [ord::get_db_block]
  set delayed ""
  foreach inst [$block getInsts] {
    if { ![regexp "^u_lane${lane}_${side}_(mem\\d+)\\." [$inst getName] -> group] || ![[$inst getMaster] isBlock] } {
      continue
    }
    set source $input_net
    if { "${side}_$group" ni $::sram_direct } {
      if { $delayed eq "" } {
        set delayed [clock_buffer ${side}_sram_clock_delay$lane $::clock_cells(sram_delay) $x $y $input_net]
      }
      set source $delayed
    }
    set sram_net [clock_buffer ${side}_${group}_clock$lane $::clock_cells(sram_drive) $x $y $source]
    foreach pin_name {wclk rclk} {
      set iterm [$inst findITerm $pin_name]
      $iterm disconnect
      $iterm connect $sram_net
    }
  }
}

# Keep the buffers and their nets from the repairs, but for the nets that the
# tree builder builds on, and let each buffer join the placement group of the
# column or strip that it stands in.
proc finish_clock_buffers { } {
  set block [ord::get_db_block]
  foreach inst $::clock_buffer_insts {
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if { $region eq "NULL" } {
        continue
      }
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          $group addInst $inst
          break
        }
      }
      if { [$inst getGroup] ne "NULL" } {
        break
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net [lsort -unique $::clock_buffer_nets] {
    if { $net ni $::clock_tree_roots } {
      $net setDoNotTouch 1
    }
  }
}
