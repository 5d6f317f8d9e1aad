# ifec_top, constraints shared by both modes and sourced after the clocks

# margins
# The SRAMs have a typical view only, so they take 10% each way on top of the design's 5%.
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# host and line words, lane by lane
foreach lane {0 1 2 3 4 5 6 7} {
    set hrx_clock [at_mean_arrival clk_hrx$lane]
    set_input_delay {*}$hrx_clock -max 380 [get_ports hrx${lane}_*]
    set_input_delay {*}$hrx_clock -min 0 [get_ports hrx${lane}_*]

    set core_clock [at_mean_arrival clk_core]
    set_output_delay {*}$core_clock -max 400 [get_ports ltx${lane}_*]
    set_output_delay {*}$core_clock -min 0 [get_ports ltx${lane}_*]

    set lrx_clock [at_mean_arrival clk_lrx$lane]
    set_input_delay {*}$lrx_clock -max 360 [get_ports lrx${lane}_*]
    set_input_delay {*}$lrx_clock -min 0 [get_ports lrx${lane}_*]

    set htx_clock [at_mean_arrival clk_htx$lane]
    set_output_delay {*}$htx_clock -max 380 [get_ports htx${lane}_*]
    set_output_delay {*}$htx_clock -min 0 [get_ports htx${lane}_*]
}

# clk_cfg: AXI4-Lite
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 950 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$cfg_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$cfg_clock -max 950 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$cfg_clock -min 0 [get_ports s_axi_* -filter "direction == output"]

# reset pins
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay 0 -clock clk_hrx$lane [get_ports rst_hrx_n\[$lane\]]
    set_input_delay 0 -clock clk_lrx$lane [get_ports rst_lrx_n\[$lane\]]
    set_input_delay 0 -clock clk_htx$lane [get_ports rst_htx_n\[$lane\]]
}

# Every reset is asynchronous and enters its domain through a two-flop reset synchronizer, in the
# lane or here. From the port to a lane pin it may take 500 ps, and the lane spends another 300 ps
# inside, less than one clk_core period in all. The synchronizer takes either value, so there is
# no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_cells u_cfg_reset_sync.stages*]
set_false_path -hold -from [get_ports rst_cfg_n] -to [get_cells u_cfg_reset_sync.stages*]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_core_n rst_hrx_n* rst_htx_n*}] -to [get_pins {u_lane*/rst_core_n u_lane*/rst_hrx_n u_lane*/rst_htx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_hrx_n* rst_htx_n*}] -to [get_pins {u_lane*/rst_core_n u_lane*/rst_hrx_n u_lane*/rst_htx_n}]

# A lane's clk_lrx reset is also watched on clk_cfg, so that the register file holds that lane's
# counters while it lasts. Same bound and reason as for the other resets.
set lrx_reset_ends [concat [get_pins u_lane*/rst_lrx_n] [get_cells u_regs.g_lane*.u_status_sync.u_lrx_reset_sync.first_stage*]]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_lrx_n*] -to $lrx_reset_ends
set_false_path -hold -from [get_ports rst_lrx_n*] -to $lrx_reset_ends

# lane enables
# Each enable is a quasi-static level on clk_cfg, caught by a two-flop synchronizer in the lane.
# The flat 700 ps from the enable register to the first stage is split 400 ps here, up to the
# lane pin, and 300 ps inside the lane. The synchronizer takes either value, so no hold check.
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_regs.tx_enable* u_regs.rx_enable*}] -to [get_pins {u_lane*/tx_enable u_lane*/rx_enable}]
set_false_path -hold -from [get_cells {u_regs.tx_enable* u_regs.rx_enable*}] -to [get_pins {u_lane*/tx_enable u_lane*/rx_enable}]

# lane status
# Locks, FIFO error toggles and the Gray event counts reach their first synchronizer stage on
# clk_cfg within a flat 700 ps, less than any clock's period, so that a count sample is never two
# steps off. The lane spends 300 ps of it and this level 400 ps. The lane's timing view starts these
# paths at its clock pin, so its own clock tree (planned at 300 ps) is inside the arc, and the
# bound here is 300 + 300 + 400 ps. The synchronizers take either value, so no hold check.
set lane_status [get_pins {u_lane*/tx_lock u_lane*/rx_lock u_lane*/*_toggle u_lane*/rx_*_gray*}]
set status_first_stages [get_cells {u_regs.g_lane*.u_status_sync.u_lock_sync.first_stage* u_regs.g_lane*.u_status_sync.u_toggle_sync.first_stage* u_regs.g_lane*.u_status_sync.u_count_sync.first_stage*}]
set_max_delay 1000 -ignore_clock_latency -through $lane_status -to $status_first_stages
set_false_path -hold -through $lane_status -to $status_first_stages
