# Timing repair on the built tree

# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)

# Scan inputs
# The functional constraints hold scan_in at 0, so repair would leave the chain
# heads alone. Shift mode times them from clk_core's mean arrival with a zero
# minimum delay, and the nets from the port buffers are long, so from here on
# they are free, for hold and slew repair. Their setup belongs to shift mode.
set scan_inputs [get_ports scan_in*]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] 0 $scan_inputs
set_false_path -setup -from $scan_inputs

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 4_cts
