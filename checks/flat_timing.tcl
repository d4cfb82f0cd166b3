set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set lane_dir $::env(CHECK_LANE)
set top_dir $::env(CHECK_TOP)

# The kit holds two SIMPLE_RVT_FF libraries; the oldest of each group is the one that layout and sign-off read.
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

# one file for the top, then the lane's own under each of its copies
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
set SIGNOFF_MODE $mode
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock arrival at the registers on port paths, of the top and of each lane
proc report_registers {group cells keep} {
    global seen
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $seen "$group $name"] || ![{*}$keep $name]} {
            continue
        }
        dict set seen "$group $name" 1
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne ""} {
            puts "REGISTER $group $name"
            report_arrival -digits 2 $pin
        }
    }
}
proc anywhere {name} { return 1 }
proc inside {lane name} { string match "$lane/*" $name }
proc outside {lane name} { expr {![string match "$lane/*" $name]} }

# Case analysis does not stop these walks, so ports and lane pins held constant in a
# mode are left out by name: the test controls always, the scan ports outside shift.
set constant {^(core_clk|adc_clk|scan_en|test_mode)$}
if {$mode ne "shift"} {
    set constant {^(core_clk|adc_clk|scan_en|test_mode|scan_in.*|scan_out.*)$}
}
proc live {pins} {
    global constant
    lsearch -all -inline -not -regexp $pins $constant
}

set seen {}
set inputs [get_ports [live [lmap port [all_inputs] {get_name $port}]]]
set outputs [get_ports [live [lmap port [all_outputs] {get_name $port}]]]
report_registers top [get_fanout -from $inputs -endpoints_only -flat -only_cells] anywhere
report_registers top [get_fanin -to $outputs -startpoints_only -flat -only_cells] anywhere
foreach lane $lanes {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $lane/*] {
        if {[regexp $constant [get_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    report_registers $lane [get_fanout -from $inputs -endpoints_only -flat -only_cells] [list inside $lane]
    report_registers $lane [get_fanin -to $outputs -startpoints_only -flat -only_cells] [list inside $lane]
    report_registers $lane.hub [get_fanin -to $inputs -startpoints_only -flat -only_cells] [list outside $lane]
    report_registers $lane.hub [get_fanout -from $outputs -endpoints_only -flat -only_cells] [list outside $lane]
}
