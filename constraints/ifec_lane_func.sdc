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
# Each chain stays in one clock domain, so its scan_out is timed on that domain's clock. The
# table follows the chain map of the scan stitch.
foreach {chain_clock first_chain last_chain} {clk_hrx 0 4 clk_core 5 10 clk_lrx 11 22 clk_htx 23 23} {
    set scan_clock [at_mean_arrival $chain_clock]
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        set scan_output [get_ports [format {scan_out[%d]} $chain]]
        set_output_delay {*}$scan_clock -max 1000 $scan_output
        set_output_delay {*}$scan_clock -min 0 $scan_output
    }
}

# The scan flops come in after the floorplan, and from then on the chain ends drive scan_out.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
    # scan_out only repeats the last flop of a chain, and nothing outside samples it in this mode.
    set_false_path -to [get_ports scan_out*]
}
