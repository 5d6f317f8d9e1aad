# Scan chains by location, for the domain table that the caller sets in chain_domains

set first_stage {\.first_stage|_reset_sync\.stages\\?\[0}
set band_rows 4
set scan_en_fanout 24
set buffer_cell BUFx4_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set ::buffer_master [$db findMaster $buffer_cell]

# clock port that reaches a net, through clock gates and buffers
proc clock_root { net } {
  if { [info exists ::clock_roots($net)] } {
    return $::clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { $root ne "" || ![$iterm isOutputSignal] } {
      continue
    }
    set inputs {}
    set clock_inputs {}
    foreach input [[$iterm getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend inputs $input
        if { [[$input getMTerm] getSigType] eq "CLOCK" } {
          lappend clock_inputs $input
        }
      }
    }
    if { [llength $inputs] == 1 } {
      set root [clock_root [[lindex $inputs 0] getNet]]
    } elseif { [llength $clock_inputs] == 1 } {
      set root [clock_root [[lindex $clock_inputs 0] getNet]]
    }
  }
  set ::clock_roots($net) $root
  return $root
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# net that a port drives, behind its port buffer if it has one
proc port_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Removes a net that drives nothing any more, with its tie or buffer and the
# dead inputs of that buffer.
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || ![regexp {^(TIE|BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# A port's pin, moved inside the core by two rows
proc pin_point { bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set row [[lindex [$block getRows] 0] getSite]
  set inset [expr {2 * [$row getHeight]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc new_buffer { name x y input_net output_net } {
  set buffer_master $::buffer_master
  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master $name]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# flops by domain
set flops {}
foreach domain [dict keys $chain_domains] {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_domains $domain] } {
    utl::error FLW 831 "Scan flop [$inst getName] is clocked from '$domain', which has no chains."
  }
  dict lappend flops $domain $inst
}

# The table must stay within one chain a domain of the share by flop count,
# which gives each domain one chain and the rest by largest remainder.
set total_flops 0
set total_chains 0
dict for {domain range} $chain_domains {
  incr total_flops [llength [dict get $flops $domain]]
  incr total_chains [expr {[lindex $range 1] - [lindex $range 0] + 1}]
}
set spare [expr {$total_chains - [dict size $chain_domains]}]
set shares {}
set remainders {}
set given 0
dict for {domain range} $chain_domains {
  set quota [expr {double([llength [dict get $flops $domain]]) * $spare / $total_flops}]
  dict set shares $domain [expr {1 + int($quota)}]
  lappend remainders [list $domain [expr {$quota - int($quota)}]]
  incr given [expr {int($quota)}]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare - $given - 1}]] {
  dict incr shares [lindex $item 0]
}
set off_share {}
dict for {domain range} $chain_domains {
  set chains [expr {[lindex $range 1] - [lindex $range 0] + 1}]
  utl::info FLW 832 [format "%-8s %5d flops, %2d chains (share %d)" $domain \
    [llength [dict get $flops $domain]] $chains [dict get $shares $domain]]
  if { abs($chains - [dict get $shares $domain]) > 1 } {
    lappend off_share $domain
  }
}
if { [llength $off_share] > 0 } {
  utl::error FLW 833 "Chains of [join $off_share {, }] no longer follow the flop counts: update the table."
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$band_rows * $row_height}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain flops first last"

dict for {domain range} $chain_domains {
  lassign $range first_chain last_chain
  set chains [expr {$last_chain - $first_chain + 1}]

  # Strips of equal count from west to east, one a chain.
  set by_x [lsort -integer -index 1 [lmap flop [dict get $flops $domain] {
    list $flop {*}[centre $flop]
  }]]
  set count [llength $by_x]
  for {set k 0} {$k < $chains} {incr k} {
    set chain [expr {$first_chain + $k}]
    set strip [lrange $by_x [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]

    # Snake through the strip from the north, in bands a few rows high.
    set keyed [lmap item $strip {
      lassign $item flop x y
      set row [expr {-($y / $band)}]
      list $flop [expr {$row % 2 ? -$x : $x}] $row
    }]
    set order [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] { lindex $item 0 }]

    # Move the last flop that is no first stage to the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if { ![regexp $first_stage [[lindex $order $last] getName]] } {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan_in (or its port buffer) to SI, QN to the next SI
    set net [port_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
        $output connect $net
      }
    }

    # chain end to scan_out, in place of the tie and buffer that drove the port
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if { $tied ne "NULL" } {
      $scan_out disconnect
      remove_dead_driver $tied
      # Synthesis may share the port's tie with another constant input; that
      # net lives on under the port's name, which the extraction then gives to
      # the port's new net as well.
      set leftover [$block findNet [$scan_out getName]]
      if { $leftover ne "NULL" } {
        $leftover rename "scan_constant_$chain"
      }
    }
    set out_name [expr {[$block findNet [$scan_out getName]] eq "NULL" ? [$scan_out getName] : "scan_out_$chain"}]
    set out_net [odb::dbNet_create $block $out_name]
    $scan_out connect $out_net
    # The buffer stands beside the pin, inside the core, so that the port sees a
    # short stub and the long wire from the chain end stays behind the buffer.
    lassign [pin_point $scan_out] x y
    new_buffer "scan_out_buffer_$chain" $x $y $net $out_net

    puts $report "$chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}
close $report

# scan_en buffer tree

# Groups of at most size loads, by halving the longer side of their box.
proc split_loads { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

# The loads behind the buffers and inverters that placement put on scan_en;
# those go, and every load must have seen an even number of inversions.
proc scan_enable_loads { net inverted } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master_name kind] } {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        lappend loads {*}[scan_enable_loads $output [expr {$inverted ^ ($kind eq "INV")}]]
        odb::dbNet_destroy $output
      }
    } elseif { $inverted } {
      utl::error FLW 834 "[$inst getName] takes scan_en inverted."
    } else {
      lappend loads [list $iterm {*}[centre $inst]]
    }
  }
  return $loads
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads [scan_enable_loads $scan_enable 0]
utl::info FLW 835 "scan_en drives [llength $loads] pins."
set level 0
while { [llength $loads] > 1 } {
  set next_loads {}
  set group_index 0
  foreach group [split_loads $loads $scan_en_fanout] {
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [new_buffer "scan_en_buffer_${level}_$group_index" $x $y $scan_enable $net]
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  set loads $next_loads
  incr level
}

global_connect
