# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set failures {}

# Every object that the constraints name must exist.
set unmatched {}
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach lookup $lookups {
  rename $lookup sdc_$lookup
  proc $lookup { args } [string map [list LOOKUP $lookup] {
    set found [sdc_LOOKUP {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "LOOKUP $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach lookup $lookups {
  rename $lookup {}
  rename sdc_$lookup $lookup
}
foreach lookup $unmatched {
  lappend failures "constraint matches nothing: $lookup"
}

# Every endpoint is constrained and every register clocked.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
if { [file size $setup_report] > 0 } {
  lappend failures "check_setup finds gaps, see $setup_report"
}

# Macros lie on the grid inside the core and overlap nothing.
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { ![$macro isPlaced] } {
    lappend failures "macro $name is not placed"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin is on its net, and each supply net is one connected grid.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type) } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins are not on a supply net of their kind"
}
# Cells from global placement are not yet on their rows, so then only the grid is checked.
set grid_only [expr {[string match *_gp* $stage] ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name {*}$grid_only } message] } {
    lappend failures "supply $net_name: $message"
  }
}

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "All placement checks pass on $stage."
