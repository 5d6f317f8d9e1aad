# ECO 1 logic, mapped to the kit's cells for the layout ECO. Run from the project root:
#   gatesyn tools/synth_eco1_logic.tcl SOURCE OUT_DIR

set source [lindex $argv 0]
set out_dir [lindex $argv 1]
file mkdir $out_dir

source tools/synth_setup.tcl

read_rtl -top ifec_eco1_logic [list $source]
link_design ifec_eco1_logic

# One virtual clock at clk_cfg's period, so that the logic is mapped for delay. The read
# address and the old read-data terms arrive late in the cycle on the routed top, after the
# port budget and the read mux.
create_clock -name clk_cfg -period 1777.8
set_input_delay 900 -clock clk_cfg [all_inputs]
set_input_delay 1300 -clock clk_cfg [get_ports {read_address* read_data_next* read_response_next}]
set_output_delay 300 -clock clk_cfg [all_outputs]

synthesize
write_netlist $out_dir/ifec_eco1_logic.v
report_cell_usage > $out_dir/ifec_eco1_logic.cells.txt
