# Lane partition synthesis. Run from the project root:
#   gatesyn tools/synth_lane.tcl [RTL_DIR] [OUT_DIR]

set rtl_dir [lindex [concat $argv rtl] 0]
set out_dir [lindex [concat [lrange $argv 1 end] build/lane/synth] 0]
file mkdir $out_dir

source tools/synth_setup.tcl

# design
set top_only {ifec_top.sv ifec_regs.sv ifec_status_sync.sv ifec_branch_sram.sv}
read_rtl -top ifec_lane [rtl_files $rtl_dir $top_only]
link_design ifec_lane

read_sdc -read_dir /opt/signoff constraints/ifec_lane_func.sdc

# Port budgets count from the registers' mean clock arrival, so a port must not gain the depth of
# the clock tree, which is what the estimate gives it by default. A given latency stops that, and
# above 0 it keeps the estimate of the tree behind the clock gates.
set_clock_latency 1 [all_clocks]

# clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

write_netlist $out_dir/ifec_lane.v
write_reports $out_dir ifec_lane
