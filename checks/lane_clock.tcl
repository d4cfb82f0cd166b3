set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set lane_dir $::env(CHECK_LANE)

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
link_design demod_lane
set spef $lane_dir/parasitics/$corner.spef
if {![file exists $spef]} {
    error "check: no parasitics $spef"
}
read_spef $spef

# Port drivers are left out, so that arrivals count from the clock pin, as in the lane's timing views.
set sdc $::env(CHECK_WORK)/func_$corner.sdc
set input [open $::env(CHECK_SDC)]
set output [open $sdc w]
foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock arrival at every register and macro clock pin, from the lane's clock pin
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match *clk [get_property $pin lib_pin_name]]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}
puts "sinks [dict size $sinks]"
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        puts "sink $name [format %.2f $arrival]"
    }
}
