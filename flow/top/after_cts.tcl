# SRAM clock branches, then timing repair on the propagated tree

source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sram branches
# Each channel's SRAMs hang on the net that drives their lane's clock pin, so
# that both come from one point of the tree. The lane's registers see its own
# insertion delay on top of the pin (about 160 ps on clk_core and 190 ps on
# clk_lrx at SS, 100 and 115 ps at FF), which sets the SRAMs' lead. A buffer
# chain in front of the SRAMs would trim that lead, but the channels have no
# rows beside the SRAMs: legalized at the channel's east end, one stage cost
# 700 ps, so the chain is left empty.
set branch_buffer BUFx4f_ASAP7_75t_R
set branch_stages [dict create tx 0 rx 0]
set lane_clock_pins [dict create tx clk_core rx clk_lrx]
set sram_groups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  regexp {^u_lane(\d)_(tx|rx)_} $inst_name -> lane side
  dict lappend sram_groups "$lane $side" [[$block findInst $inst_name] findITerm $pin_name]
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  set location [$iterm getAvgXY]
  if { [llength $location] == 3 && [lindex $location 0] } {
    return [lrange $location 1 2]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set master [[ord::get_db] findMaster $branch_buffer]
set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
dict for {key iterms} $sram_groups {
  lassign $key lane side
  set lane_iterm [[$block findInst u_lane$lane] findITerm [dict get $lane_clock_pins $side]]
  set source_net [$lane_iterm getNet]

  # The tree sized this net's driver for the lane pin alone. With the SRAMs'
  # pins and wires on it as well, the strongest buffer keeps the lane pin on time.
  foreach driver [$source_net getITerms] {
    set driver_inst [$driver getInst]
    if { [$driver isOutputSignal] && [string match BUF* [[$driver_inst getMaster] getName]] } {
      $driver_inst swapMaster $strong_master
    }
  }

  # The chain starts at the lane pin and steps towards the middle of the SRAMs.
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  lassign [pin_location $lane_iterm] lane_x lane_y
  set stages [dict get $branch_stages $side]
  set input_net $source_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name sram_clock_${side}${lane}_$stage
    set buffer [odb::dbInst_create $block $master $name]
    set fraction [expr {($stage + 1.0) / $stages}]
    $buffer setLocation [expr {int($lane_x + $fraction * ($pin_x - $lane_x))}] \
      [expr {int($lane_y + $fraction * ($pin_y - $lane_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
  }
  foreach iterm $iterms {
    $iterm connect $input_net
  }
}
global_connect
puts "SRAM clock branches: [dict size $sram_groups] channels"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# timing on the tree
# The port budgets follow the built tree, so the constraints are read again
# from the project folder, where their own source lines point.
set ::clock_tree_built 1
set flow_dir [pwd]
cd [file join [file dirname [info script]] .. ..]
source $::env(TOP_FUNC_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sram_clocks $::env(REPORTS_DIR)/4_sram_clocks_pre_repair.rpt
puts [format "Before repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# TOP_CTS_REPAIR = setup leaves hold to a later pass.
if { [info exists ::env(TOP_CTS_REPAIR)] && $::env(TOP_CTS_REPAIR) eq "setup" } {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement
estimate_parasitics -placement

report_sram_clocks $::env(REPORTS_DIR)/4_sram_clocks.rpt
report_clock_skew
report_clock_min_period
report_metrics 4 "cts final" true false
puts [format "After repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
