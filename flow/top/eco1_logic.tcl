# ECO 1 on release 1.0's routed top: LOCK_LOST and IDENT revision 2

# The register file's flops are found by name. The new D logic comes mapped
# from its own source (eco/eco1_logic.sv) and is tied to the nets of 1.0 here.
# Every 1.0 cell stays where it is: the new cells go into sites from which the
# filler was taken, beside the register file's flops.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_route.sdc
source $::env(ECO1_CELLS)
source [file join [file dirname [info script]] eco1_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 1.0 as it stands
foreach inst [$block getInsts] {
  dict set ::start_status [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set start_cells [llength [$block getInsts]]

# flops of the register file and the lock synchronizers
set read_data {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend read_data [find_register "u_regs.s_axi_rdata\[$bit\]"]
}
set read_response [find_register "u_regs.s_axi_rresp\[1\]"]
set write_response [find_register "u_regs.s_axi_bresp\[1\]"]
set ::anchor [centre_of $read_data]
puts [format "Read-data flops centred at (%.2f, %.2f)" {*}[lmap value $::anchor { expr {$value / double($dbu)} }]]

# A flop's output is taken from the copy of it, behind 1.0's repeaters, that
# stands nearest the read-data flops: a lock synchronizer's own output net
# runs from its channel, up to 380 um away.
proc flop_copy { name } {
  return [nearest_copy [output_net [find_register $name]] 0 $::anchor]
}

set ports [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set ports "write_address_n\[$bit\]" [flop_copy "u_regs.write_address\[$bit\]"]
  dict set ports "read_address\[$bit\]" [nearest_copy [[$block findBTerm "s_axi_araddr\[$bit\]"] getNet] 0 $::anchor]
}
dict set ports address_held_n [flop_copy u_regs.address_held]
dict set ports data_held_n [flop_copy u_regs.data_held]
dict set ports write_valid_n [flop_copy u_regs.s_axi_bvalid]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "write_data_n\[$bit\]" [flop_copy "u_regs.write_data\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set ports "write_strobe_n\[$bit\]" [flop_copy "u_regs.write_strobe\[$bit\]"]
}
# lock_seen is {rx, tx} of lane i at sync_out[1:0]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach side {0 1} {
    dict set ports "lock_seen_n\[[expr {8 * $side + $lane}]\]" \
      [flop_copy "u_regs.g_lane\[$lane\].u_status_sync.u_lock_sync.sync_out\[$side\]"]
  }
}
# cfg_reset is the QN of the reset synchronizer's last stage
dict set ports reset [flop_copy "u_cfg_reset_sync.stages\[1\]"]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "read_data_next\[$bit\]" [[[lindex $read_data $bit] findITerm D] getNet]
}
dict set ports read_response_next [[$read_response findITerm D] getNet]
dict set ports write_response_next [[$write_response findITerm D] getNet]

# new flops and clock gate, named as synthesis names them
# The gate drives its 16 flops with no tree below it; at x2 their clock slew
# was 61 ps at TT, over the 60 ps limit.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set previous {}
set sticky {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [odb::dbInst_create $block $flop_master [escaped "u_regs.lock_seen_previous\[$bit\]\$_SDFF_PP0_"]]
  lappend previous $flop
  dict set ports "lock_seen_previous_n\[$bit\]" [new_net "eco1_lock_seen_previous_n\[$bit\]"]
  [$flop findITerm QN] connect [dict get $ports "lock_seen_previous_n\[$bit\]"]
  set flop [odb::dbInst_create $block $flop_master [escaped "u_regs.lock_lost\[$bit\]\$_SDFF_PP0_"]]
  lappend sticky $flop
  dict set ports "lock_lost_n\[$bit\]" [new_net "eco1_lock_lost_n\[$bit\]"]
  [$flop findITerm QN] connect [dict get $ports "lock_lost_n\[$bit\]"]
}
set gate [odb::dbInst_create $block $gate_master u_regs.u_lock_lost_gate.u_icg]
set gated_clock [new_net eco1_lock_lost_clock]
[$gate findITerm GCLK] connect $gated_clock
foreach flop $sticky {
  [$flop findITerm CLK] connect $gated_clock
}

# outputs of the new logic
set touched_flops [concat $read_data [list $read_response $write_response]]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "read_data_eco\[$bit\]" [new_net "eco1_read_data\[$bit\]"]
  dict set ports "lock_seen_previous_next\[$bit\]" [new_net "eco1_lock_seen_previous_next\[$bit\]"]
  dict set ports "lock_lost_next\[$bit\]" [new_net "eco1_lock_lost_next\[$bit\]"]
}
dict set ports read_response_eco [new_net eco1_read_response]
dict set ports write_response_eco [new_net eco1_write_response]
dict set ports lock_lost_open [new_net eco1_lock_lost_open]

# the logic
set logic {}
set inner [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 901 "ECO cell $name ($master_name) could not be made."
  }
  lappend logic $inst
  foreach {pin net_name} $pins {
    if { [string match port:* $net_name] } {
      set port [string range $net_name 5 end]
      if { ![dict exists $ports $port] } {
        utl::error FLW 902 "ECO logic port $port has no net in the layout."
      }
      set net [dict get $ports $port]
    } else {
      if { ![dict exists $inner $net_name] } {
        dict set inner $net_name [new_net $net_name]
      }
      set net [dict get $inner $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# the touched and new flops take the new D logic
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [lindex $read_data $bit]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect [dict get $ports "read_data_eco\[$bit\]"]
  [[lindex $previous $bit] findITerm D] connect [dict get $ports "lock_seen_previous_next\[$bit\]"]
  [[lindex $sticky $bit] findITerm D] connect [dict get $ports "lock_lost_next\[$bit\]"]
}
foreach {flop port} [list $read_response read_response_eco $write_response write_response_eco] {
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect [dict get $ports $port]
}
[$gate findITerm ENA] connect [dict get $ports lock_lost_open]
foreach net [dict values $ports] {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    utl::error FLW 903 "[$net getName] is left with one pin."
  }
}
set new_cells [concat $previous $sticky [list $gate] $logic]
puts "ECO cells made: [llength $new_cells] ([llength $logic] logic, 32 flops, 1 clock gate)"

# placement
# A cell that drives a touched flop starts beside it, and every other new
# cell at the centre of the pins it joins, inside the ECO areas. The
# legalizer moves only the new cells, into the sites freed of filler there.
set areas [eco_areas]
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set allowed [expr {[touched_flop $inst] eq "" ? [lrange $areas 0 0] : $areas}]
    lassign [clamped [centre_of_pins $inst] $allowed] x y
    $inst setLocation [snap_x $x] [snap_y $y]
    $inst setPlacementStatus PLACED
  }
}
# The sticky flops and their gate stand together in a stretch of the north
# strip with room for them, so that the gate's net is short: spread over the
# strip, its clock slew was 78 ps at TT.
lassign [centre_of $sticky] x y
set cluster [roomy_stretch [lindex $areas 0] $x 12.0]
lassign $cluster x0 y0 x1 y1
remove_filler $cluster
foreach inst [concat $sticky [list $gate]] {
  $inst setLocation [snap_x [expr {($x0 + $x1) / 2}]] [snap_y [expr {($y0 + $y1) / 2}]]
}
puts [format "Sticky flops and their gate between x = %.2f and %.2f um" [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
set freed [remove_filler_near $new_cells $areas]
puts [format "Filler taken out where the new cells go: %d cells, %.2f um2" {*}$freed]
detailed_placement
check_placement -verbose
report_displacement $new_cells $dbu

# clocks, scan enables and the chain, by the places just found
connect_clocks $previous $gate
connect_scan_enables [concat $previous $sticky [list $gate]]
set chain_nets [stitch_chain $previous $sticky $::anchor]
write_chain_report [file join $::env(REPORTS_DIR) .. routed scan_chains.txt] \
  [file join $::env(REPORTS_DIR) scan_chains.txt] [expr {[llength $previous] + [llength $sticky]}]

# routes of the touched nets
set touched [dict create]
foreach inst [concat $new_cells $touched_flops] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $chain_nets {
  dict set touched [$net getName] $net
}
global_route -start_incremental
set rerouted 0
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# The top's global routes end with overflow at the RX groups' pin edges, where
# the detailed router is the judge, so the update reroutes only the touched
# nets and leaves the overflow as it was.
global_route -end_incremental -allow_congestion -congestion_iterations 0
puts "Nets of 1.0 routed again: $rerouted; new nets: [expr {[dict size $touched] - $rerouted}]"
route_and_fill $::env(REPORTS_DIR)/5_eco1_logic_drc.rpt

restore_status
puts "Cells: $start_cells at the start, [llength [$block getInsts]] now"
orfs_write_db $::env(RESULTS_DIR)/5_1_eco1_logic.odb
write_eco_parasitics $::env(RESULTS_DIR)/5_1_eco1_logic.spef
