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
# scan_en stays free here, so the shift paths through the clock gates are timed and repaired.
set scan_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_clock -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$scan_clock -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
