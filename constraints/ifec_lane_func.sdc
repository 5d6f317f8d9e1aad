# ifec_lane, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_hrx -period 941.2 [get_ports clk_hrx]
create_clock -name clk_lrx -period 888.8 [get_ports clk_lrx]
create_clock -name clk_htx -period 941.1 [get_ports clk_htx]

# scan enable and chains
# scan_en is 0 in functional operation, so the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 every scan flop ignores SI, so the value of scan_in never matters in this mode.
set_case_analysis 0 [get_ports scan_in*]

source constraints/ifec_lane_shared.sdc

# scan outputs
set scan_clock [at_mean_arrival clk_core]
set_output_delay {*}$scan_clock -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# The scan flops come in after the floorplan, and from then on the chain ends drive scan_out.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
    # scan_out only repeats the last flop of a chain, and nothing outside samples it in this mode.
    set_false_path -to [get_ports scan_out*]
}
