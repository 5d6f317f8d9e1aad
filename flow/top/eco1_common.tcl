# Shared procedures of the ECO 1 stages

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers keep their RTL name and gain the mapped cell's suffix ($_DFF_P_ and the like).
proc find_register { name } {
  if { ![info exists ::registers] } {
    set ::registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base] } {
        dict lappend ::registers [string map {\\ ""} $base] $inst
      }
    }
  }
  if { ![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1 } {
    utl::error FLW 910 "Register $name is not in the layout exactly once."
  }
  return [lindex [dict get $::registers $name] 0]
}

proc output_net { flop } {
  set net [[$flop findITerm QN] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 911 "[$flop getName] drives no net."
  }
  return $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    utl::error FLW 912 "Net $name could not be made."
  }
  return $net
}

proc centre_of { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance { from to } {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [centre_of [list [$iterm getInst]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  utl::error FLW 913 "[$net getName] has no driver."
}

# The copy of a net, through buffers and inverters, of the given polarity
# whose driver stands nearest a place.
proc nearest_copy { net inverted place } {
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  set best ""
  set best_distance 0
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    if { $polarity == $inverted } {
      set here [distance [driver_place $net] $place]
      if { $best eq "" || $here < $best_distance } {
        set best $net
        set best_distance $here
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|HB\d|INV)} $master kind] } {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if { [$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]] } {
          dict set seen [$next getName] 1
          lappend queue [list $next [expr {$kind eq "INV" ? !$polarity : $polarity}]]
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 914 "No copy of [$net getName] of that polarity."
  }
  return $best
}

# ECO areas: the north strip, and for the gates that drive read-data flops
# alone, the rows above lane 0's and lane 1's RX groups, where release 1.0
# placed those flops. The rows there lie along the SRAMs' pin edges, where
# routing is crowded and the router rewired many neighbouring nets round the
# ECO's cells, so nothing else goes there.
proc eco_areas { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [[[ord::get_db_block] getCoreArea] yMax]
  set areas {}
  foreach {x0 y0 x1 y1} {95.0 426.2 304.9 0 273.0 404.6 304.9 426.2 273.0 350.0 304.9 376.5} {
    lappend areas [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {$y1 == 0 ? $top : round($y1 * $dbu)}]]
  }
  return $areas
}

# cells that ECO 1 added: its logic, flops and clock gate, and its repairs'
# buffers, which are renamed eco1_* as soon as they are made
proc eco_cell { inst } {
  return [regexp {^(eco1_|u_regs\.lock_lost|u_regs\.lock_seen_previous|u_regs\.u_lock_lost_gate)} [$inst getName]]
}

proc is_filler { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc inside { box area } {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

proc remove_filler { area } {
  set block [ord::get_db_block]
  set count 0
  set freed 0.0
  foreach inst [$block getInsts] {
    if { [is_filler $inst] && [inside [$inst getBBox] $area] } {
      set box [$inst getBBox]
      set freed [expr {$freed + [$box getDX] * [$box getDY] / 1.0e6}]
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return [list $count $freed]
}

# filler within 5 um and 3 rows of each new cell's starting place, in its area
proc remove_filler_near { insts areas } {
  set count 0
  set freed 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if { [$box xCenter] < $x0 || [$box xCenter] > $x1 || [$box yCenter] < $y0 || [$box yCenter] > $y1 } {
        continue
      }
      set near [list [expr {max($x0, [$box xMin] - 5000)}] [expr {max($y0, [$box yMin] - 810)}] \
        [expr {min($x1, [$box xMax] + 5000)}] [expr {min($y1, [$box yMax] + 810)}]]
      lassign [remove_filler $near] removed area_removed
      incr count $removed
      set freed [expr {$freed + $area_removed}]
    }
  }
  return [list $count $freed]
}

# the nearest place inside one of the areas
proc clamped { place areas } {
  lassign $place x y
  set best ""
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set inside [list [expr {min(max($x, $x0 + 1000), $x1 - 3000)}] [expr {min(max($y, $y0 + 300), $y1 - 600)}]]
    if { $best eq "" || [distance $inside $place] < [distance $best $place] } {
      set best $inside
    }
  }
  return $best
}

proc snap_x { x } { return [expr {int($x / 54) * 54}] }
proc snap_y { y } { return [expr {int($y / 270) * 270}] }

# centre of the placed cells that share a signal net with this one, leaving
# out nets of many pins such as the reset
proc touched_flop { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach other [[$iterm getNet] getITerms] {
        if { [[$other getMTerm] getName] eq "D" && [dict exists $::start_status [[$other getInst] getName]] } {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}

proc centre_of_pins { inst } {
  set flop [touched_flop $inst]
  if { $flop ne "" } {
    return [centre_of [list $flop]]
  }
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12 } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED} } {
        lappend others $neighbour
      }
    }
  }
  if { [llength $others] == 0 } {
    return $::anchor
  }
  return [centre_of $others]
}

proc report_displacement { insts dbu } {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  puts [format "New cells placed within (%.2f %.2f) to (%.2f %.2f)" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# a clock net that feeds only flops and clock gates
proc leaf_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# The lock-history flops hang on the nearest leaves of the clk_cfg tree that
# already clock the register file, six new pins a leaf at most, so that no
# leaf's slew moves far. The new clock gate takes the net one buffer up from
# its nearest leaf, so that the gate's own delay stands in for the leaf
# buffer's and its sticky flops are not a gate late: hung on a leaf, they set
# clk_cfg's skew at 100.4 ps at SS.
proc connect_clocks { flops gate } {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match u_regs.* [$inst getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    set net [$clock getNet]
    if { [string match clknet_*_clk_cfg_port_net [$net getName]] && [leaf_net $net] } {
      dict set leaves [$net getName] [list $net [driver_place $net] 0]
    }
  }
  foreach inst [concat $flops [list $gate]] {
    set place [centre_of [list $inst]]
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf net where added
      if { $added < 6 && ($best eq "" || [distance $where $place] < [distance [lindex [dict get $leaves $best] 1] $place]) } {
        set best $name
      }
    }
    lassign [dict get $leaves $best] net where added
    dict set leaves $best [list $net $where [expr {$added + 1}]]
    if { $inst eq $gate } {
      set net [[[[net_driver $net] getInst] findITerm A] getNet]
    }
    [$inst findITerm CLK] connect $net
    puts "[$inst getName] clocked by [$net getName]"
  }
}

proc connect_scan_enables { insts } {
  set enables [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match u_regs.* [$inst getName]] || [lsearch -exact $insts $inst] >= 0 } {
      continue
    }
    set pin [$inst findITerm SE]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      dict lappend enables [[$pin getNet] getName] [centre_of [list $inst]]
    }
  }
  set added [dict create]
  foreach inst $insts {
    set place [centre_of [list $inst]]
    set best ""
    set best_distance 0
    dict for {name places} $enables {
      if { [dict exists $added $name] && [dict get $added $name] >= 8 } {
        continue
      }
      foreach where $places {
        if { $best eq "" || [distance $where $place] < $best_distance } {
          set best $name
          set best_distance [distance $where $place]
        }
      }
    }
    [$inst findITerm SE] connect [[ord::get_db_block] findNet $best]
    dict incr added $best
  }
}

# flops of the register file itself, not of its lane synchronizers or counters
proc register_file_flop { inst } {
  return [expr {[string match u_regs.* [$inst getName]] && ![string match u_regs.g_* [$inst getName]]
    && [$inst findITerm SI] ne "NULL"}]
}

# The new flops join the register file's chain at the link nearest to them:
# the lock-history flops first, on the free clock, then the gated sticky flops,
# each step to the nearest flop not yet in the chain.
proc stitch_chain { previous sticky anchor } {
  set centre [centre_of [concat $previous $sticky]]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![register_file_flop $inst] || [lsearch -exact [concat $previous $sticky] $inst] >= 0 } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst && [register_file_flop [$iterm getInst]] } {
        set here [distance [centre_of [list $inst]] $centre]
        if { $best eq "" || $here < $best_distance } {
          set best [list $inst $iterm]
          set best_distance $here
        }
      }
    }
  }
  lassign $best first next_pin
  set order {}
  set last $first
  foreach group [list $previous $sticky] {
    set left $group
    while { [llength $left] > 0 } {
      set here [centre_of [list $last]]
      set pick [lindex $left 0]
      foreach inst $left {
        if { [distance [centre_of [list $inst]] $here] < [distance [centre_of [list $pick]] $here] } {
          set pick $inst
        }
      }
      lappend order $pick
      set left [lsearch -all -inline -not -exact $left $pick]
      set last $pick
    }
  }
  set from [[$first findITerm QN] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
  }
  $next_pin disconnect
  $next_pin connect $from
  puts "Scan: [llength $order] flops between [$first getName] and [[$next_pin getInst] getName]"
  set ::chain_last [chain_end [$next_pin getInst]]
  return [list [[$first findITerm QN] getNet] $from]
}

# last flop of a chain, along QN to SI through buffers and inverters
proc chain_end { flop } {
  set seen [dict create]
  while { 1 } {
    set next ""
    set nets [list [[$flop findITerm QN] getNet]]
    while { [llength $nets] > 0 && $next eq "" } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          set next $inst
          break
        }
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if { $next eq "" || [dict exists $seen [$next getName]] } {
      return $flop
    }
    dict set seen [$next getName] 1
    set flop $next
  }
}

# The flow's chain report, with the chain that took the new flops longer by their number.
proc write_chain_report { from to added } {
  set input [open $from]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set output [open $to w]
  set found 0
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 5 && [lindex $fields 4] eq [$::chain_last getName] } {
      regexp {^(\S+ \S+ )(\d+)( .*)$} $line -> head count tail
      set line "$head[expr {$count + $added}]$tail"
      incr found
    }
    puts $output $line
  }
  close $output
  if { $found != 1 } {
    utl::error FLW 916 "The chain that ends at [$::chain_last getName] is in $from $found times."
  }
  puts "Chain report: the chain ending at [$::chain_last getName] is $added flops longer"
}

# A second call goes on from the first one's wires, where the first stops with
# faults left round the SRAM pin edges.
proc route_and_fill { report } {
  set_thread_count $::env(NUM_CORES)
  for {set call 1} {$call <= 2} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set drc [open $report]
    set faults [regexp -all {violation type:} [read $drc]]
    close $drc
    puts "Router faults after call $call: $faults"
    if { $faults == 0 } {
      break
    }
  }
  puts "Router faults after the ECO: $faults"
  if { $faults > 0 } {
    utl::error FLW 915 "$faults router faults after the ECO."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

proc restore_status { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::start_status [$inst getName]] } {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}

proc write_eco_parasitics { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc report_eco_timing { title } {
  set cells [get_cells {u_regs.lock_lost* u_regs.lock_seen_previous* u_regs.s_axi_rdata* u_regs.s_axi_rresp* u_regs.s_axi_bresp*}]
  set ends [get_pins -of_objects $cells -filter "direction == input"]
  foreach scene [get_scenes] {
    foreach {kind delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      set eco [lindex [find_timing_paths -to $ends -path_delay $delay -scenes $scene -sort_by_slack] 0]
      puts [format "%s: %-5s %-5s worst %7.1f ps at %s; ECO flops %7.1f ps at %s" $title [get_name $scene] $kind \
        [sta::format_time [$worst slack] 1] [get_full_name [[$worst endpoint] pin]] \
        [sta::format_time [$eco slack] 1] [get_full_name [[$eco endpoint] pin]]]
    }
  }
}

# pins over their slew or capacitance limit, as the timer reports them
proc slew_violators { } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators -digits 3 }
  set pins {}
  foreach line [split $report \n] {
    set name [lindex [string trim $line] 0]
    if { $name ne "" && [llength [get_pins -quiet $name]] == 1 && [lsearch -exact $pins $name] < 0 } {
      lappend pins $name
    }
  }
  return $pins
}

proc get_pin_iterm { pin_name } {
  set pin [get_pins $pin_name]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc get_full_name_of_iterm { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# next larger drive of the same cell and threshold voltage, leaving out the
# platform's barred xp sizes
proc bigger_master { master } {
  if { ![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell drive fast flavour] } {
    return ""
  }
  set best ""
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if { [regexp "^${cell}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" [$other getName] -> other_drive] && $other_drive > $drive
           && ($best eq "" || $other_drive < $best_drive) } {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# the stretch of the area, 4 um bins wide and as tall as the area, nearest x
# whose filler adds up to the given area, widened by a bin each side
proc roomy_stretch { area x need } {
  lassign $area x0 y0 x1 y1
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_filler $inst] && [inside [$inst getBBox] $area] } {
      set box [$inst getBBox]
      dict incr bins [expr {([$box xMin] - $x0) / 4000}] [expr {[$box getDX] * [$box getDY]}]
    }
  }
  set best ""
  dict for {bin filler} $bins {
    set centre [expr {$x0 + $bin * 4000 + 2000}]
    if { $filler / 1.0e6 >= $need && ($best eq "" || abs($centre - $x) < abs($best - $x)) } {
      set best $centre
    }
  }
  if { $best eq "" } {
    utl::error FLW 917 "No stretch of the north strip holds $need um2 of filler."
  }
  return [list [expr {max($x0, $best - 6000)}] $y0 [expr {min($x1, $best + 6000)}] $y1]
}
