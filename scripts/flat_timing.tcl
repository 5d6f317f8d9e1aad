# Flat timing of the top with every lane copy, one mode and one corner a session

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_file {name} {
    set path [file normalize [setting $name]]
    if {![file isfile $path] || [file size $path] == 0} {
        error "$name: no file at $path"
    }
    return $path
}

proc parse {pattern text what} {
    if {![regexp $pattern $text -> value]} {
        error "no $what in: [string range $text 0 300]"
    }
    return $value
}

set root [file normalize [file dirname [info script]]/..]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [input_file FLAT_SDC]
set lane_sdc [input_file FLAT_LANE_SDC]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set lane_spef [input_file FLAT_LANE_SPEF]
set top_design [setting FLAT_TOP]
set lane_design [setting FLAT_LANE]
set path_count [setting FLAT_PATHS]
set out [file normalize [setting FLAT_OUT]]
file mkdir $out
set started [clock seconds]

# libraries
# The kit's clock gates carry a condition on their clock arc, and the timer passes no edge through
# a gate whose enables hold it open. Sign-off reads the gates without that condition, so we read a
# copy without it too.
set libraries [setting FLAT_LIBRARIES]
if {[llength $libraries] < 4} {
    error "FLAT_LIBRARIES names [llength $libraries] files"
}
file mkdir $out/liberty
foreach library $libraries {
    if {![file isfile $library]} {
        error "no Liberty file at $library"
    }
    if {[string match *_SEQ_* [file tail $library]]} {
        set source [open $library]
        set text [read $source]
        close $source
        set copy $out/liberty/[file tail $library]
        set target [open $copy w]
        puts -nonewline $target [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {}]
        close $target
        set library $copy
    }
    read_liberty $library
}

# netlists and parasitics
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top_design

set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == $lane_design" *] { get_full_name $cell }]]
if {![llength $lanes]} {
    error "$top_design holds no instance of $lane_design"
}
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}
read_spef $top_spef

# Drivers without parasitics are allowed only where nothing is loaded, such as the adders' unused
# carry outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [parse {Found (\d+) unannotated drivers} $annotation "count of unannotated drivers"]
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "unparsed line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    # A tie cell drives a constant, whose wire times nothing.
    if {[llength [get_cells -quiet -of_objects $pin -filter "ref_name =~ TIE*"]]} continue
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}
puts "$unannotated drivers without parasitics, none of them loaded"

# constraints
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![info exists ::lane_pin_bound]} {
    error "$sdc sets no lane_pin_bound"
}

# lane exceptions
# The top times each lane by its timing view, so the lane's own exceptions are missing from the
# top's constraints. We replay them on every lane instance. Its cells are named under the instance,
# and a clock becomes the lane's own registers on the top's clock at that pin, because in the flat
# netlist the clock also captures the top's ports behind the lane (scan_out in mode shift).
# A bound from a lane pin (enables, resets) becomes a bound through that pin from the top's source.
# The top's bound to the pin already counts both levels' shares, so it binds the whole path. The
# lane's status outputs need nothing here, since the top bounds those paths through the lane pins.
set source [open $lane_sdc]
set lane_text [read $source]
close $source
set replayed 0
foreach line [split $lane_text \n] {
    if {![regexp {^\s*(set_max_delay|set_false_path)\s} $line]} continue
    if {[string match {*-to $status_outputs*} $line]} continue
    if {[string match {*$*} $line]} {
        error "unparsed line of $lane_sdc: $line"
    }
    set through [regexp {\-from \[get_ports (\w+)\]} $line]
    foreach lane $lanes {
        set command $line
        foreach {match clock} [regexp -all -inline {\[get_clocks (\w+)\]} $command] {
            set top_clock [get_property [get_pins $lane/$clock] clocks]
            if {[llength $top_clock] != 1} {
                error "$lane/$clock is reached by [llength $top_clock] clocks"
            }
            set key $lane/$clock
            if {![info exists lane_registers($key)]} {
                set lane_registers($key) {}
                foreach pin [all_registers -data_pins -rise_clock $top_clock -edge_triggered] {
                    if {[string match $lane/* [get_full_name $pin]]} {
                        lappend lane_registers($key) $pin
                    }
                }
            }
            set command [string map [list $match "\$lane_registers($key)"] $command]
        }
        set command [regsub -all {\[get_cells (\S+)\]} $command "\[get_cells $lane/\\1\]"]
        set command [regsub -all {\-from \[get_ports (\w+)\]} $command "-through \[get_pins $lane/\\1\]"]
        if {[string match *get_ports* $command]} {
            error "unparsed line of $lane_sdc: $line"
        }
        if {$through && [string match set_max_delay* $command]} {
            set command [regsub {^(\s*set_max_delay\s+)\S+} $command "\\1$::lane_pin_bound"]
        }
        eval $command
    }
    incr replayed
}
if {!$replayed} {
    error "no exception read from $lane_sdc"
}
puts "replayed $replayed exceptions of $lane_sdc on [llength $lanes] lanes"

# figures
# Setup counts at the slow corner only, hold at every corner.
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set figures [open $out/figures.part w]
puts $figures "mode,corner,check,scope,slack_ps,tns_ps,startpoint,endpoint"

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set found {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} continue
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

proc record {check scope found tns} {
    lassign $found slack start end
    puts $::figures [join [list $::mode $::corner $check $scope [format %.2f $slack] $tns $start $end] ,]
    puts [format "%-6s %-3s %-5s %-10s %9.2f ps  %s -> %s" $::mode $::corner $check $scope $slack $start $end]
}

set report $out/paths.rpt
set boundary $out/boundary.rpt
file delete $report $boundary
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    set slack [parse {worst slack \w+ (-?[\d.]+)} $text "worst slack"]
    with_output_to_variable text { report_tns -$side -digits 3 }
    set tns [parse {tns \w+ (-?[\d.]+)} $text "total negative slack"]
    set found [worst $side]
    if {![llength $found]} {
        error "no $check path found"
    }
    if {abs([lindex $found 0] - $slack) > 0.01} {
        error "$check: worst path slack [lindex $found 0] differs from the design's $slack"
    }
    record $check design $found [format %.2f $tns]

    # worst paths
    report_checks -path_delay $side -group_path_count $path_count -format end >> $report
    report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance fanout} >> $report

    # paths across each lane's edge
    foreach lane $lanes {
        foreach direction {input output} {
            set pins [get_pins -filter "direction == $direction" $lane/*]
            set found [worst $side -through $pins]
            if {![llength $found]} {
                error "$check: no path through the ${direction}s of $lane"
            }
            record $check $lane/${direction}s $found ""
            report_checks -path_delay $side -through $pins -group_path_count 1 -format end >> $boundary
        }
    }
}
close $figures

# register and macro clock arrivals, for the insertion, skew and offset targets
# A macro counts with the lane that takes its read data.
set memory_pins {}
set partner {}
foreach memory [get_cells -quiet -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            dict lappend memory_pins [get_name $clock] $pin
        }
    }
    foreach pin [get_pins -of_objects $memory -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            set owner [lindex [split [get_full_name $load] /] 0]
            if {$owner in $lanes} {
                dict set partner [get_full_name $memory] $owner
                break
            }
        }
        if {[dict exists $partner [get_full_name $memory]]} break
    }
    if {![dict exists $partner [get_full_name $memory]]} {
        error "[get_full_name $memory] drives no lane"
    }
}
set arrivals [open $out/arrivals.part w]
puts $arrivals "clock,pin,kind,lane,early_ps,late_ps"
set count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
    if {[dict exists $memory_pins $name]} {
        lappend pins {*}[dict get $memory_pins $name]
    }
    foreach pin [lsort -unique $pins] {
        set cell [get_cells -of_objects $pin]
        set full [get_full_name $pin]
        if {[get_property $cell is_memory]} {
            set kind macro
            set lane [dict get $partner [get_full_name $cell]]
        } else {
            set kind register
            set lane [lindex [split $full /] 0]
            if {$lane ni $lanes} {
                set lane ""
            }
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at $full"
        }
        puts $arrivals [join [list $name $full $kind $lane [format %.2f $early] [format %.2f $late]] ,]
        incr count
    }
}
close $arrivals
if {!$count} {
    error "no register clock pin found"
}

# Both files appear together only once the session has ended well.
file rename -force $out/arrivals.part $out/arrivals.csv
file rename -force $out/figures.part $out/figures.csv

puts "flat timing of $mode at $corner took [expr {[clock seconds] - $started}] s"
