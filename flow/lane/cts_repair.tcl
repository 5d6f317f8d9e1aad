# Timing repair on the built tree

# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)

# Scan inputs
# The functional constraints hold scan_in at 0, so repair would leave the chain
# heads alone. Shift mode times each one from the mean arrival of its chain's
# clock with a zero minimum delay, and the nets from the port buffers are long,
# so from here on they are free, for hold and slew repair. The chain's clock is
# read from the stitch report. Their setup belongs to shift mode.
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt]
gets $chain_report
while { [gets $chain_report line] >= 0 } {
  lassign $line chain chain_clock
  set scan_input [get_ports [format {scan_in[%d]} $chain]]
  unset_case_analysis $scan_input
  set_input_delay {*}[at_mean_arrival $chain_clock] 0 $scan_input
  set_false_path -setup -from $scan_input
}
close $chain_report

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 4_cts
