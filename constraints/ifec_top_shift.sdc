# ifec_top, scan shift mode (times in ps, loads in fF)

# clocks
# The chip's 200 MHz test clock drives every clock port in phase, clk_cfg included. Each port keeps
# its own clock so that the crossing exceptions below still apply between the functional domains.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name clk_hrx$lane -period 5000 [get_ports clk_hrx\[$lane\]]
    create_clock -name clk_lrx$lane -period 5000 [get_ports clk_lrx\[$lane\]]
    create_clock -name clk_htx$lane -period 5000 [get_ports clk_htx\[$lane\]]
}

source constraints/ifec_top_shared.sdc

# scan enable
# scan_en stays free here, so the shift paths through the clock gates are timed and repaired. It is
# timed from the mean arrival at the top's own scan flops and clock gates on clk_cfg, the only
# registers it reaches at this level, because the lanes' timing views are functional and have no arc
# from scan_en. On a lane's virtual clk_core copy, sign-off measured its budget against those
# clk_cfg registers, and with it the budget of every other port on that copy.
set scan_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$scan_clock -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]

# scan chains
for {set chain 0} {$chain < 195} {incr chain} {
    set scan_input [get_ports [format {scan_in[%d]} $chain]]
    set scan_output [get_ports [format {scan_out[%d]} $chain]]
    set chain_clock [scan_chain_clock $chain]
    set_input_delay {*}$chain_clock -max 1000 $scan_input
    set_input_delay {*}$chain_clock -min 0 $scan_input
    set_output_delay {*}$chain_clock -max 1000 $scan_output
    set_output_delay {*}$chain_clock -min 0 $scan_output
}
