# ifec_lane, scan shift mode (times in ps, loads in fF)

# clocks
# The chip's 200 MHz test clock drives every clock port in phase. Each port keeps its own clock so
# that the crossing exceptions below still apply to the paths between the functional domains.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_hrx -period 5000 [get_ports clk_hrx]
create_clock -name clk_lrx -period 5000 [get_ports clk_lrx]
create_clock -name clk_htx -period 5000 [get_ports clk_htx]

source constraints/ifec_lane_shared.sdc

# scan enable
# scan_en stays free here, so the shift paths through the clock gates are timed and repaired.
set scan_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_clock -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]

# scan chains
# Each chain stays in one clock domain, so its scan_in and scan_out are timed on that domain's
# clock. The table follows the chain map of the scan stitch.
foreach {chain_clock first_chain last_chain} {clk_hrx 0 4 clk_core 5 10 clk_lrx 11 22 clk_htx 23 23} {
    set chain_clock_arrival [at_mean_arrival $chain_clock]
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        set scan_input [get_ports [format {scan_in[%d]} $chain]]
        set scan_output [get_ports [format {scan_out[%d]} $chain]]
        set_input_delay {*}$chain_clock_arrival -max 1000 $scan_input
        set_input_delay {*}$chain_clock_arrival -min 0 $scan_input
        set_output_delay {*}$chain_clock_arrival -max 1000 $scan_output
        set_output_delay {*}$chain_clock_arrival -min 0 $scan_output
    }
}
