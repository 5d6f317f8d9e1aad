# Scan ports for the repairs

# The functional constraints hold scan_in and scan_en at 0, so the flow never
# buffered these ports and the repairs leave their nets alone, while sign-off finds up to
# 0.76 ns of slew on the 400 um runs from the north edge to the lanes and a
# missed shift hold at the top's own chain heads. Each port gets a buffer of its
# own, and from then on the repairs see the ports as shift mode times them, on
# their chain's clock with a zero minimum delay. Their setup belongs to shift mode.
proc buffer_scan_inputs { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] && [$bterm getName] ne "scan_en" } {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if { [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list $x $y] -buffer_name scan_input_buffer -net_name scan_input_net]
    set_dont_touch $buffer
    incr added
  }
  puts "Scan input buffers added: $added"
}

proc free_scan_inputs { } {
  for {set chain 0} {$chain < 195} {incr chain} {
    set scan_input [get_ports [format {scan_in[%d]} $chain]]
    unset_case_analysis $scan_input
    set_input_delay {*}[scan_chain_clock $chain] 0 $scan_input
    set_false_path -setup -from $scan_input
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[scan_chain_clock 5] 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# The lanes' scan outputs leave the lane with up to 285 ps of transition at
# the smallest load of the lane's view, against its limit of 320 ps, so even
# 20 um of the top's wire broke the limit (70 pins in sign-off). Each one gets
# a buffer right above its pin, at the lane's north edge, and the short net
# between them is kept from the repairs.
proc buffer_lane_scan_outputs { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "ifec_lane" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 2 && [string match lane_scan_buffer* [[[lindex [lsearch -all -inline -not $loads $iterm] 0] getInst] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [$iterm getBBox]
        set x [$box xCenter]
        set y [$box yMax]
      }
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name lane_scan_buffer -net_name lane_scan_net]
      set_dont_touch $buffer
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      incr added
    }
  }
  puts "Lane scan output buffers added: $added"
}
