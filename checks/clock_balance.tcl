set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set lane_dir $::env(CHECK_LANE)
set top_dir $::env(CHECK_TOP)

# the oldest library of each group, as layout and sign-off read
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set matches [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
        read_liberty [lindex $matches 0]
    }
}
foreach lib [lsort [glob $platform/lib/NLDM/fakeregfile_*.lib]] {
    read_liberty $lib
}

read_verilog $lane_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design demod

proc read_parasitics {file args} {
    if {![file exists $file]} {
        error "check: no parasitics $file"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider ne "/" && [info commands sta::set_path_divider] ne ""} {
        sta::set_path_divider $divider
    }
    read_spef {*}$args $file
    if {[info commands sta::set_path_divider] ne ""} {
        sta::set_path_divider /
    }
}
read_parasitics $top_dir/parasitics/$corner.spef
set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "demod_lane"} {
        lappend lanes [get_full_name $cell]
    }
}
if {[llength $lanes] != 2} {
    error "check: [llength $lanes] copies of demod_lane in the top"
}
foreach lane $lanes {
    read_parasitics $lane_dir/parasitics/$corner.spef -path $lane
}

set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc group_of {name} {
    foreach lane $::lanes {
        if {[string match "$lane/*" $name]} {
            return $lane
        }
    }
    return hub
}

proc report_sink {kind pin} {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts "sink [group_of $name] $kind $name $early $late"
}

# flip-flops on the rising edge of core_clk, clock gates aside
set flops [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set count 0
foreach pin $flops {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match fakeregfile_* $ref]} {
        continue
    }
    report_sink flop $pin
    incr count
}

# register files, reported apart
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match *clk [get_property $pin lib_pin_name]]} {
                report_sink macro $pin
            }
        }
    }
}
puts "flops $count"
