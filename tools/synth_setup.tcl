# Libraries and settings shared by the lane and top synthesis scripts

set platform $env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

set_thread_count 4

# slow corner, LVT and RVT ahead of SLVT
foreach flavor {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# cells the flow cannot take
# Flops map to DFFHQN only, which the scan step swaps for SDFH. DFFHQx4 has no scan twin, and the
# platform bars the xp cells for pin access. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# registers as written
# The sign-off RTL check pairs registers by name and cannot follow dropped or merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

proc rtl_files {rtl_dir skip} {
    set files [list $rtl_dir/ifec_pkg.sv]
    foreach file [lsort [glob $rtl_dir/*.sv]] {
        if {[file tail $file] in [concat ifec_pkg.sv $skip]} continue
        lappend files $file
    }
    return $files
}

# Share of SLVT cells among all cells of the netlist
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_* $name]} continue
        incr total
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

proc write_reports {out_dir top} {
    report_results > $out_dir/$top.results.txt
    report_cell_usage > $out_dir/$top.cells.txt
    report_estimate -path_count 4 > $out_dir/$top.estimate.txt
    report_checks -path_count 40 -format end > $out_dir/$top.endpoints.txt
    report_checks -path_count 5 > $out_dir/$top.paths.txt
    lassign [slvt_share] slvt total
    set share [format %.1f [expr {100.0 * $slvt / max($total, 1)}]]
    set summary [open $out_dir/$top.vt.txt w]
    puts $summary "standard cells $total"
    puts $summary "SLVT cells $slvt"
    puts $summary "SLVT share $share %"
    close $summary
    puts "SLVT share: $slvt of $total standard cells ($share %)"
}
