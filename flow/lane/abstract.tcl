# Abstract and timing view of the placed lane for one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The view leaves out the ports' driving cells, which the top supplies itself;
# a driving cell in the view would count its delay into every arc.
set constraints [open $::env(RESULTS_DIR)/3_place.sdc]
set kept [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $constraints] "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $kept $line
  }
}
close $constraints
close $kept
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
