# ifec_top, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name clk_hrx$lane -period 941.2 [get_ports clk_hrx\[$lane\]]
    create_clock -name clk_lrx$lane -period 888.8 [get_ports clk_lrx\[$lane\]]
    create_clock -name clk_htx$lane -period 941.1 [get_ports clk_htx\[$lane\]]
}

# scan enable and chains
# scan_en is 0 in functional operation, so the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 every scan flop ignores SI, so the value of scan_in never matters in this mode.
set_case_analysis 0 [get_ports scan_in*]

source constraints/ifec_top_shared.sdc

# scan outputs
for {set chain 0} {$chain < 195} {incr chain} {
    set scan_output [get_ports [format {scan_out[%d]} $chain]]
    set_output_delay {*}[scan_chain_clock $chain] -max 1000 $scan_output
    set_output_delay {*}[scan_chain_clock $chain] -min 0 $scan_output
}

# The scan flops come in after the floorplan, and from then on the chain ends drive scan_out.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
    # scan_out only repeats the last flop of a chain, and nothing outside samples it in this mode.
    set_false_path -to [get_ports scan_out*]
}
