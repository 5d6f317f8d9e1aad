# Top level synthesis, with the lane as a black box. Run from the project root:
#   gatesyn tools/synth_top.tcl [RTL_DIR] [OUT_DIR]

set rtl_dir [lindex [concat $argv rtl] 0]
set out_dir [lindex [concat [lrange $argv 1 end] build/top/synth] 0]
file mkdir $out_dir

source tools/synth_setup.tcl

# interleaver SRAMs
# Their Liberty is in ns, so it comes after the cells, whose first file sets the units.
foreach size {64x64 128x64} {
    read_liberty $library_dir/fakeregfile_$size.lib
    read_lef $platform/lef/fakeregfile_$size.lef
}

# design
# The lane is read for its ports alone and stays an instance.
read_rtl -top ifec_top -blackbox ifec_lane [rtl_files $rtl_dir {}]
link_design ifec_top

read_sdc -read_dir /opt/signoff constraints/ifec_top_func.sdc

# Port budgets count from the registers' mean clock arrival, so a port must not gain the depth of
# the clock tree, which is what the estimate gives it by default. A given latency stops that, and
# above 0 it keeps the estimate of the tree behind the clock gates.
set_clock_latency 1 [all_clocks]

# clock gates and SRAMs stay as instantiated
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_macro]

synthesize -stages $out_dir/stages

write_netlist $out_dir/ifec_top.v
write_reports $out_dir ifec_top
