# Scan flop swap

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both have
# only QN, so the logic keeps its polarity and the chains will invert. odb
# cannot swap masters with different pins, so each flop is rebuilt under its
# own name. SE goes to scan_en for now, SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive kit_suffix] } {
    if { [regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$kit_suffix]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if { [$inst isDoNotTouch] } {
    $scan_flop setDoNotTouch true
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Constraints that named a flop went with it, so they are read again, from the
# file as written: its scan exceptions apply once the flops have SI pins.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

if { [llength $missing] > 0 } {
  utl::error FLW 811 "[llength $missing] registers have no scan twin, first: [lindex $missing 0]"
}
utl::info FLW 812 "Swapped $swapped flops for scan flops."
