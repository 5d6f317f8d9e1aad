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
set_input_delay {*}$scan_clock -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
