# Clock arrivals behind the top's lane port budgets, one level and one corner a session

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

set root [file normalize [file dirname [info script]]/..]
set level [setting ARRIVAL_LEVEL]
set corner [setting ARRIVAL_CORNER]
if {$level ni {top lane}} {
    error "ARRIVAL_LEVEL is top or lane, not $level"
}
if {$corner ni {SS FF}} {
    error "ARRIVAL_CORNER is SS or FF, not $corner"
}
set netlist [input_file ARRIVAL_NETLIST]
set spef [input_file ARRIVAL_SPEF]
set sdc [input_file ARRIVAL_SDC]
set out [file normalize [setting ARRIVAL_OUT]]
file mkdir [file dirname $out]
set lane_clocks {clk_core clk_hrx clk_lrx clk_htx}

# libraries
# Sign-off reads the kit's clock gates without the condition on their clock arc, so we read a
# copy without it too.
set copies [file rootname $out].liberty
file mkdir $copies
foreach library [setting ARRIVAL_LIBRARIES] {
    if {![file isfile $library]} {
        error "no Liberty file at $library"
    }
    if {[string match *_SEQ_* [file tail $library]]} {
        set source [open $library]
        set text [read $source]
        close $source
        set library $copies/[file tail $library]
        set target [open $library w]
        puts -nonewline $target [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {}]
        close $target
    }
    read_liberty $library
}

# netlist and parasitics
read_verilog $netlist
link_design ifec_$level
read_spef $spef

# Drivers without parasitics are allowed only where nothing is loaded, such as unused carry outputs,
# and on tie cells.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: [string range $annotation 0 300]"
}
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
    if {$net in {"" NULL}} continue
    # A tie cell drives a constant, whose wire times nothing; the extraction may
    # leave out a tie that abuts its load.
    if {[llength [get_cells -quiet -of_objects $pin -filter "ref_name =~ TIE*"]]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "[get_full_name $pin] drives a load without parasitics"
    }
}

# constraints
# The top reads its functional SDC as sign-off does, for the drivers on its clock ports and the
# derates. That SDC sources the table that these sessions make, whose virtual clocks reach no pin
# measured here. The lane reads the SDC of its timing views, which leaves its ports undriven as the
# top sees them.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
set ::clock_tree_built 1
set session_dir [pwd]
cd $root
source $sdc
cd $session_dir
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        error "no $property at [get_full_name $pin]"
    }
    return $value
}

# top: the arrival at each lane clock pin and its slew
# The arrival is taken midway between early and late, as sign-off takes its mean.
set rows {}
if {$level eq "top"} {
    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ifec_lane" *] { get_full_name $cell }]]
    if {![llength $lanes]} {
        error "ifec_top holds no ifec_lane"
    }
    foreach lane $lanes {
        foreach clock $lane_clocks {
            set pin [get_pins $lane/$clock]
            set arrival [expr {([pin_value $pin arrival_min_rise] + [pin_value $pin arrival_max_rise]) / 2.0}]
            set slews [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} { pin_value $pin $property }]
            lappend rows [list $corner $lane $clock $arrival {*}$slews]
        }
    }
    set header "corner,lane,clock,pin_ps,rise_min_slew_ps,rise_max_slew_ps,fall_min_slew_ps,fall_max_slew_ps"
}

# lane: the mean arrival at each clock's registers, from an edge at the clock pin
# The mean is sign-off's own, over the registers that its port budgets count from, and it is taken
# once for every lane pin with the slew that the top gives that pin.
if {$level eq "lane"} {
    # A driving cell on a clock port would silently override the slew set below.
    write_sdc -no_timestamp $copies/constraints.sdc
    set source [open $copies/constraints.sdc]
    set constraints [read $source]
    close $source
    foreach clock $lane_clocks {
        if {[regexp "set_driving_cell\[^\n\]*get_ports \\{$clock\\}" $constraints]} {
            error "$sdc drives the port $clock, whose slew must come from the top"
        }
    }

    set pins [open [input_file ARRIVAL_PINS]]
    set header [gets $pins]
    if {$header ne "corner,lane,clock,pin_ps,rise_min_slew_ps,rise_max_slew_ps,fall_min_slew_ps,fall_max_slew_ps"} {
        error "unexpected header in [setting ARRIVAL_PINS]: $header"
    }
    while {[gets $pins line] >= 0} {
        lassign [split $line ,] pin_corner lane clock pin_arrival rise_min rise_max fall_min fall_max
        if {$pin_corner ne $corner} {
            error "[setting ARRIVAL_PINS] holds corner $pin_corner, not $corner"
        }
        set port [get_ports $clock]
        set_input_transition -rise -min $rise_min $port
        set_input_transition -rise -max $rise_max $port
        set_input_transition -fall -min $fall_min $port
        set_input_transition -fall -max $fall_max $port
        set mean [mean_clock_arrival $clock]
        if {$mean <= 0} {
            error "$clock reaches no register"
        }
        lappend rows [list $corner $lane $clock $pin_arrival $mean [expr {$pin_arrival + $mean}]]
    }
    close $pins
    if {![llength $rows]} {
        error "no lane pin in [setting ARRIVAL_PINS]"
    }
    set header "corner,lane,clock,pin_ps,lane_ps,arrival_ps"
}

# The file appears only once the session has ended well.
set target [open $out.part w]
puts $target $header
foreach row $rows {
    puts $target [join [lmap value $row { if {[string is double -strict $value]} { format %.2f $value } else { set value } }] ,]
}
close $target
file rename -force $out.part $out
puts "$level at $corner: [llength $rows] rows, $unannotated drivers without parasitics"
