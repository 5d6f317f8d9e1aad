# ECO: reroute the nets that the detailed router left shorted to a supply, and
# rename nets that bear a port's name

# The detailed router ends with a few faults that it cannot move. A signal
# wire that it left touching a supply wire keeps the extraction from running,
# so each such net gets its wire taken away and is routed again, globally and
# then in detail, with everything else in place. The nets come from the
# router's own report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set text [read $report]
close $report
set nets {}
foreach {match sources} [regexp -all -inline {violation type: Short\s+srcs:([^\n]*)} $text] {
  set names [regexp -all -inline {net:(\S+)} $sources]
  set supply 0
  foreach {whole name} $names {
    if { $name in {VDD VSS} } {
      set supply 1
    }
  }
  if { !$supply } {
    continue
  }
  foreach {whole name} $names {
    if { $name ni {VDD VSS} && $name ni $nets } {
      lappend nets $name
    }
  }
}
puts "Nets shorted to a supply: [llength $nets] $nets"
if { [llength $nets] == 0 } {
  puts "Nothing to reroute."
} else {
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 840 "No net $name in the routed design."
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed 1 -verbose 1
}
# A net that bears a port's name but is not that port's net (a tie that chain
# stitching took off a scan output) is renamed, or the netlist and its
# parasitics name two nets alike.
set renamed 0
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if { $named ne "NULL" && $named ne [$bterm getNet] } {
    $named rename "[regsub -all {[][]} [$bterm getName] _]constant"
    incr renamed
  }
}
puts "Nets renamed off a port's name: $renamed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
