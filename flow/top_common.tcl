source [file join [file dirname [info script]] common.tcl]

proc load_corners {name {tree_built 0}} {
    global results CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
    define_corners {*}[string tolower $CORNERS]
    foreach corner $CORNERS {
        foreach file [liberty_files $corner] {
            read_liberty -corner [string tolower $corner] $file
        }
    }
    read_db $results/$name.odb

    # the port budgets count from the mean arrival at the registers once a tree stands
    set ::clock_tree_built $tree_built
    apply_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

proc report_corners {file} {
    global CORNERS
    foreach corner [string tolower $CORNERS] {
        report_to $file [list report_checks -path_delay max -scenes $corner -format slack_only -digits 1]
        report_to $file [list report_checks -path_delay min -scenes $corner -format slack_only -digits 1]
    }
    report_to $file {report_tns -max -digits 1}
    report_to $file {report_tns -min -digits 1}
    report_to $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_to $file report_design_area
}

# At FF the lanes' registers are clocked about 33 ps after the hub's, because the tree is balanced at SS.
# Flat timing takes the port budgets from the mean arrival of every register, the lanes' included, so the
# hub's outputs in core_clk are repaired for hold as if the outside needed FLAT_OUTPUT_HOLD of hold time
# (a negative minimum output delay).
proc hold_outputs_for_flat_timing {} {
    global FLAT_OUTPUT_HOLD
    set adc_scan_out "scan_out\[[expr {[llength [get_ports {scan_out[*]}]] - 1}]\]"
    set outputs {}
    foreach port [get_ports -filter "direction == output" {s_axis_tready m_axis_* tdo scan_out*}] {
        if {[get_full_name $port] ne $adc_scan_out} {
            lappend outputs $port
        }
    }
    set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$FLAT_OUTPUT_HOLD}] $outputs
    puts "flow: [llength $outputs] outputs held for hold repair at $FLAT_OUTPUT_HOLD ps"
}
