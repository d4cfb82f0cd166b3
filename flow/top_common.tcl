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

# A lane's mean clock insertion is taken midway between the min and max clock tree paths of its view, at the
# slew that reaches its clock pin.
proc lane_insertion {corner slew} {
    global BLOCK_LIBS
    set file [string map [list CORNER [string tolower $corner]] [subst [lindex $BLOCK_LIBS 0]]]
    set stream [open $file]
    set library [read $stream]
    close $stream
    set pin [string range $library [string first {pin("core_clk")} $library] end]
    set total 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set arc [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        set table {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}
        if {![regexp $arc $pin -> template values]
            || ![regexp [string map [list TEMPLATE $template] $table] $library -> slews]} {
            error "flow: no $type table at core_clk in $file"
        }
        set slews [split $slews ,]
        set values [split $values ,]
        set index 0
        while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
            incr index
        }
        lassign [lrange $slews $index [expr {$index + 1}]] low high
        lassign [lrange $values $index [expr {$index + 1}]] start end
        set total [expr {$total + $start + ($end - $start) * ($slew - $low) / ($high - $low)}]
    }
    return [expr {$total / 2}]
}

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "flow: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# lanes' mean register clock arrival minus the hub's, at each corner
proc lane_clock_offsets {} {
    global CORNERS LANE_CLOCK_PINS
    set offsets {}
    foreach corner [string tolower $CORNERS] {
        set sum 0.0
        foreach pin [get_pins $LANE_CLOCK_PINS] {
            set slew [get_property $pin slew_max_rise]
            set sum [expr {$sum + [clock_arrival $pin $corner] + [lane_insertion $corner $slew]}]
        }
        set mean [expr {$sum / [llength $LANE_CLOCK_PINS]}]
        dict set offsets $corner [expr {$mean - [mean_clock_arrival core_clk $corner]}]
    }
    return $offsets
}

# clock arrival at one pin minus another, at each corner
proc pin_offsets {late early} {
    global CORNERS
    set offsets {}
    foreach corner [string tolower $CORNERS] {
        set lead [expr {[clock_arrival [get_pins $late] $corner] - [clock_arrival [get_pins $early] $corner]}]
        dict set offsets $corner $lead
    }
    return $offsets
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]
}

# Delay buffers go in one at a time ahead of the early branch's pins, while the worse corner improves. Each
# step takes whichever of CLOCK_DELAY_BUFFERS brings the worse corner nearest. The measure gives the first
# branch's lead at each corner.
proc balance_branches {measure first second} {
    global CLOCK_DELAY_BUFFERS
    set offsets [{*}$measure]
    set added 0
    while {1} {
        set pins [expr {[tcl::mathop::+ {*}[dict values $offsets]] > 0 ? $second : $first}]
        set best ""
        set best_offsets $offsets
        foreach cell $CLOCK_DELAY_BUFFERS {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clock_delay -net_name clock_delay
            estimate_parasitics -placement
            set trial [{*}$measure]
            end_trial -undo
            if {[worst_offset $trial] < [worst_offset $best_offsets]} {
                set best $cell
                set best_offsets $trial
            }
        }
        if {$best eq ""} {
            return [list $added $offsets]
        }
        insert_buffer -buffer_cell $best -load_pins [get_pins $pins] -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        set offsets [{*}$measure]
        incr added
    }
}
