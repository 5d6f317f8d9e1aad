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

# lane port registers
# The registers behind the host and line ports sit inside the lanes, where the sign-off reference
# (the mean clock arrival at the registers) cannot see them: the lane's view gives only its clock
# pin. Each port is therefore timed against a virtual copy of its clock whose source latency is that
# mean arrival, the top's tree to the lane pin plus the lane's own tree. The table of these arrivals
# is measured on the routed lane and top by make lane-arrival, lane by lane, at FF and SS.
source constraints/ifec_top_lane_arrival.sdc

# A latency serves every corner of a session and is taken pessimistically at both ends of a path,
# so a pair of FF and SS values would put the SS arrival into the FF hold checks. Sign-off times one
# corner a session and takes that corner's value. The flow times both corners together and takes
# the mean of the two, which moves each check by half the spread between the corners, under 70 ps
# here and less than its margin.
set ::lane_register_clocks {}
proc lane_register_clock { lane_clock lane } {
    set name ${lane_clock}_lane$lane
    if {$name ni $::lane_register_clocks} {
        lappend ::lane_register_clocks $name
        set clock [expr {$lane_clock eq "clk_core" ? $lane_clock : "$lane_clock$lane"}]
        create_clock -name $name -period [get_property [get_clocks $clock] period]
        set_clock_uncertainty -setup 27 [get_clocks $name]
        set_clock_uncertainty -hold 8 [get_clocks $name]
        lassign [dict get $::lane_register_arrival $lane $lane_clock] fast slow
        set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
        if {$role eq "fast"} {
            set latency $fast
        } elseif {$role eq "slow"} {
            set latency $slow
        } else {
            set latency [expr {($fast + $slow) / 2.0}]
        }
        set_clock_latency -source $latency [get_clocks $name]
    }
    return $name
}

# host and line words, lane by lane
foreach lane {0 1 2 3 4 5 6 7} {
    set hrx_clock [lane_register_clock clk_hrx $lane]
    set_input_delay -clock $hrx_clock -max 380 [get_ports hrx${lane}_*]
    set_input_delay -clock $hrx_clock -min 0 [get_ports hrx${lane}_*]

    set core_clock [lane_register_clock clk_core $lane]
    set_output_delay -clock $core_clock -max 400 [get_ports ltx${lane}_*]
    set_output_delay -clock $core_clock -min 0 [get_ports ltx${lane}_*]

    set lrx_clock [lane_register_clock clk_lrx $lane]
    set_input_delay -clock $lrx_clock -max 360 [get_ports lrx${lane}_*]
    set_input_delay -clock $lrx_clock -min 0 [get_ports lrx${lane}_*]

    set htx_clock [lane_register_clock clk_htx $lane]
    set_output_delay -clock $htx_clock -max 380 [get_ports htx${lane}_*]
    set_output_delay -clock $htx_clock -min 0 [get_ports htx${lane}_*]
}

# scan chains
# Lane i carries chains 24i to 24i+23 in the lane's chain map (clk_hrx 5, clk_core 6, clk_lrx 12,
# clk_htx 1), and the top's own chains 192 to 194 are on clk_cfg. Each chain's ports are timed on
# its own clock, the lane's through the virtual copies above.
proc scan_chain_clock { chain } {
    if {$chain >= 192} {
        return [at_mean_arrival clk_cfg]
    }
    set lane [expr {$chain / 24}]
    set index [expr {$chain % 24}]
    if {$index < 5} {
        return [list -clock [lane_register_clock clk_hrx $lane]]
    } elseif {$index < 11} {
        return [list -clock [lane_register_clock clk_core $lane]]
    } elseif {$index < 23} {
        return [list -clock [lane_register_clock clk_lrx $lane]]
    }
    return [list -clock [lane_register_clock clk_htx $lane]]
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

# Resets and lane enables need no cycle bound. A reset is held for at least 16 ns and a lane enable
# is a quasi-static level, and each lands on a two-flop synchronizer, so a finite bound that the wire
# can meet is enough. Repeated wires in the placed top take 0.67 ps/um at SS, so one crossing of the
# 420 um die height costs 281 ps. With 90 ps for the launch (the enable register's clock to output,
# or the port's driver) and 100 ps for up to 150 um along the north strip, that makes 471 ps, and
# the top's share is 500 ps.
set crossing_share 500

# The lane keeps its own 300 ps from the pin to the synchronizer. Its timing view charges that part
# as the setup time of the pin, so a bound that ends on a lane pin is the sum of both shares.
set lane_share 300
set lane_pin_bound [expr {$crossing_share + $lane_share}]

# resets
# Every reset enters its domain through a two-flop reset synchronizer, in the lane or here, which
# takes either value, so there is no hold check.
set_max_delay $crossing_share -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_cells u_cfg_reset_sync.stages*]
set_false_path -hold -from [get_ports rst_cfg_n] -to [get_cells u_cfg_reset_sync.stages*]

# The lanes' resets are bounded to their pins.
set lane_reset_pins [get_pins {u_lane*/rst_core_n u_lane*/rst_hrx_n u_lane*/rst_lrx_n u_lane*/rst_htx_n}]
set_max_delay $lane_pin_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_hrx_n* rst_lrx_n* rst_htx_n*}] -to $lane_reset_pins
set_false_path -hold -from [get_ports {rst_core_n rst_hrx_n* rst_lrx_n* rst_htx_n*}] -to $lane_reset_pins

# The lane resets are also watched on clk_cfg: the register file holds a lane's counters during its
# clk_lrx reset and ignores each FIFO error toggle during its own domain's reset. The watch must see
# the reset before the lane's counts or toggles, which reach the comparison through four clk_cfg
# stages at the earliest, about 7 ns; the register file's unit test still passed with the watch
# 4.5 ns late. The watchers sit in the east end of each channel, up to 300 um from a west-edge reset
# pin, so they get 1500 ps rather than the 500 ps of the lane pins. rst_core_n is watched once.
set watched_reset_bound 1500
set core_reset_first_stages [get_cells u_regs.u_core_reset_sync.first_stage*]
set_max_delay $watched_reset_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_first_stages
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_first_stages

# Each lane's clk_hrx reset, watched for its TX overflow toggle, bounded as above
set hrx_reset_first_stages [get_cells u_regs.g_lane*.u_status_sync.u_hrx_reset_sync.first_stage*]
set_max_delay $watched_reset_bound -ignore_clock_latency -from [get_ports rst_hrx_n*] -to $hrx_reset_first_stages
set_false_path -hold -from [get_ports rst_hrx_n*] -to $hrx_reset_first_stages

# Each lane's clk_lrx reset, watched for its counts and RX overflow toggle, bounded as above
set lrx_reset_first_stages [get_cells u_regs.g_lane*.u_status_sync.u_lrx_reset_sync.first_stage*]
set_max_delay $watched_reset_bound -ignore_clock_latency -from [get_ports rst_lrx_n*] -to $lrx_reset_first_stages
set_false_path -hold -from [get_ports rst_lrx_n*] -to $lrx_reset_first_stages

# Each lane's clk_htx reset, watched for its RX underflow toggle, bounded as above
set htx_reset_first_stages [get_cells u_regs.g_lane*.u_status_sync.u_htx_reset_sync.first_stage*]
set_max_delay $watched_reset_bound -ignore_clock_latency -from [get_ports rst_htx_n*] -to $htx_reset_first_stages
set_false_path -hold -from [get_ports rst_htx_n*] -to $htx_reset_first_stages

# lane enables
# Each enable is a quasi-static level on clk_cfg, caught by a two-flop synchronizer in the lane, and
# gets the bound of the resets. The synchronizer takes either value, so there is no hold check.
set enable_registers [get_cells {u_regs.tx_enable* u_regs.rx_enable*}]
set_max_delay $lane_pin_bound -ignore_clock_latency -from $enable_registers -to [get_pins {u_lane*/tx_enable u_lane*/rx_enable}]
set_false_path -hold -from $enable_registers -to [get_pins {u_lane*/tx_enable u_lane*/rx_enable}]

# lane status
# Locks, FIFO error toggles and the Gray event counts reach their first synchronizer stage on
# clk_cfg within a flat 700 ps, less than any clock's period, so that a count sample is never two
# steps off. The lane spends up to 300 ps of it and this level 400 ps, from the lane pin to the
# synchronizer at the east end of the lane's channel. The synchronizers take either value, so no
# hold check.
set status_bound 700

# The lane's timing view starts these paths at its clock pin and carries the lane's own tree inside
# each arc, so each bound adds that tree at SS.
set lane_tree {clk_core 179 clk_hrx 173 clk_lrx 200 clk_htx 175}
set lane_status_pins {
    clk_core {tx_lock tx_underflow_toggle}
    clk_hrx  {tx_overflow_toggle}
    clk_lrx  {rx_lock rx_overflow_toggle rx_*_gray*}
    clk_htx  {rx_underflow_toggle}
}
set status_first_stages [get_cells {u_regs.g_lane*.u_status_sync.u_lock_sync.first_stage* u_regs.g_lane*.u_status_sync.u_toggle_sync.first_stage* u_regs.g_lane*.u_status_sync.u_count_sync.first_stage*}]
dict for {lane_clock pins} $lane_status_pins {
    set lane_status [get_pins [lmap pin $pins { string cat u_lane*/ $pin }]]
    # Status bits get the flat bound above from the lane's register to their first stage, and no
    # hold check, because each synchronizer takes either value.
    set_max_delay [expr {$status_bound + [dict get $lane_tree $lane_clock]}] -ignore_clock_latency -through $lane_status -to $status_first_stages
    set_false_path -hold -through $lane_status -to $status_first_stages
}
