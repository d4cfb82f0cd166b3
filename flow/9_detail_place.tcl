source [file join [file dirname [info script]] common.tcl]

load_stage 8_scan_stitch

# buffer tree for scan_en
set_max_fanout $SCAN_ENABLE_FANOUT [get_ports $SCAN_ENABLE_PORT]
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

# The clock gates' test inputs hang on a few nets that span the block. Case analysis holds them constant,
# so repair sees no slew there, and each net's gates are split into local groups behind buffers of their own.
set block [ord::get_db_block]
set gate_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        dict lappend gate_nets [[$iterm getNet] getName] $iterm
    }
}
set inserted 0
dict for {net iterms} $gate_nets {
    if {[llength $iterms] <= $TEST_GATE_GROUP} {
        continue
    }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set points [lsort -integer -index 1 $points]
    for {set first 0} {$first < [llength $points]} {incr first $TEST_GATE_GROUP} {
        set group [lrange $points $first [expr {$first + $TEST_GATE_GROUP - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point iterm x y
            lappend pins [get_pins [[$iterm getInst] getName]/SE]
            incr sum_x $x
            incr sum_y $y
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
        set_dont_touch [insert_buffer -buffer_cell $TEST_GATE_BUFFER -net [get_nets $net] -load_pins $pins \
            -location [list $x $y] -buffer_name test_gate_buffer]
        incr inserted
    }
}
puts "flow: $inserted buffers on the clock gates' test inputs"
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement
check_placement -verbose
foreach net $SUPPLY_NETS {
    report_to placement.rpt [list check_power_grid -net $net {*}$PDN_CHECK_OPTIONS]
}

estimate_parasitics -placement
report_to placement.rpt {report_worst_slack -max -digits 1}
report_to placement.rpt {report_tns -digits 1}
report_to placement.rpt {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1}
report_to placement.rpt report_design_area
report_to placement.rpt [list check_routability -report_file $results/reports/congestion.rpt]

save_stage 9_detail_place
