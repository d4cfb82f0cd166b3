source [file join [file dirname [info script]] handoff_common.tcl]

read_top $corner

# Port drivers are left out, because the model would carry them into every arc.
set model_sdc $results/model_[file rootname [file tail $output]].sdc
set input [open $sdc_file]
set stream [open $model_sdc w]
set driver_lines {}
foreach line [split [read $input] \n] {
    if {[string match "set_driving_cell*" [string trim $line]]} {
        lappend driver_lines [string trim $line]
    } else {
        puts $stream $line
    }
}
close $input
close $stream

set ::clock_tree_built 1
set SIGNOFF_MODE $mode
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $signoff_dir/parasitics/$corner.spef
if {[info exists ::env(HANDOFF_TIMER_SETTINGS)] && $::env(HANDOFF_TIMER_SETTINGS) ne ""} {
    source $::env(HANDOFF_TIMER_SETTINGS)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name [file rootname [file tail $output]] -cell_name $DESIGN_NAME $output
puts "handoff: wrote $output"

# input wires on the setup and hold paths
# The model gives each input the whole net's capacitance and also times its arcs through the net's wire.
# The SoC's timer drives that capacitance as one lump, so part of the wire is counted twice. Each path is
# timed to the output of its first cell from an ideal step at the pin, and again behind the constraints'
# own driver on the routed net. input_arcs.py sets both against that driver on the lump.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

set input_paths {}
foreach port $data_inputs {
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
                error "handoff: clock [get_full_name $clock] has no single port as its source"
            }
            set points [get_property [lindex $ends 0] points]
            set load [get_property [lindex $points 1] pin]
            set reference $load
            if {[llength $points] > 2} {
                set next [get_property [lindex $points 2] pin]
                if {[get_full_name [get_cells -of_objects $next]] eq [get_full_name [get_cells -of_objects $load]]} {
                    set reference $next
                }
            }
            lappend input_paths [list $port [get_full_name $sources] $check $side $reference [get_full_name $clock]]
        }
    }
}

# arrivals at the pin and at the path's first cell, rise and fall
proc arrivals {} {
    global input_paths
    set times {}
    foreach entry $input_paths {
        lassign $entry port clock_port check side reference
        set key [list [get_full_name $port] $clock_port $check]
        foreach pin [list $port $reference] {
            foreach edge {rise fall} {
                dict lappend times $key [get_property $pin arrival_${side}_$edge]
            }
        }
    }
    return $times
}

set_input_transition 0 $data_inputs
set steps [arrivals]

# the constraints' drivers on the data inputs alone, so that the clocks keep their ideal steps
set data_names {}
foreach port $data_inputs {
    lappend data_names [get_full_name $port]
}
foreach line $driver_lines {
    if {![regexp {^set_driving_cell\s+(.*\S)\s+(\[[^\]]*\])$} $line -> options objects]} {
        error "handoff: cannot read '$line'"
    }
    set driven {}
    foreach object [subst $objects] {
        if {[get_full_name $object] in $data_names} {
            lappend driven $object
        }
    }
    set_driving_cell {*}$options $driven
}
set routed [arrivals]

# worst slack from each edge at the pin
proc slacks {} {
    global input_paths
    set found {}
    foreach entry $input_paths {
        lassign $entry port clock_port check side reference clock
        set key [list [get_full_name $port] $clock_port $check]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                          -group_path_count 1]
            dict lappend found $key [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
        }
    }
    return $found
}

# The timer writes the input checks with every output at its model pin's max_capacitance. An input path
# whose gate also reads an output's net (s_axis_tvalid at the NAND2 with s_axis_tready) then takes that
# net's slow edge into its own slew, so each path is timed again at those loads and input_arcs.py takes
# the difference back to the constraints' loads.
set stream [open $output]
set model_text [read $stream]
close $stream
set model_loads {}
foreach {- name load} [regexp -all -inline \
        {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;[^\}]*?max_capacitance\s*:\s*([-0-9.eE+]+);} $model_text] {
    dict set model_loads $name $load
}
if {[dict size $model_loads] != [llength [all_outputs]]} {
    error "handoff: [dict size $model_loads] of [llength [all_outputs]] outputs have a max_capacitance in $output"
}
set constrained [slacks]
dict for {name load} $model_loads {
    set_load $load [get_ports $name]
}
set loaded [slacks]

# Both count from the port's external delay, which the step shows at the pin.
set stream [open $::env(HANDOFF_PATHS) w]
puts $stream "port\tclock\tcheck\treference\tstep_rise\tstep_fall\trouted_rise\trouted_fall\tloaded_rise\tloaded_fall"
foreach entry $input_paths {
    lassign $entry port clock_port check side reference
    set key [list [get_full_name $port] $clock_port $check]
    lassign [dict get $steps $key] start_rise start_fall step_rise step_fall
    lassign [dict get $routed $key] - - routed_rise routed_fall
    lassign [dict get $constrained $key] constrained_rise constrained_fall
    lassign [dict get $loaded $key] loaded_rise loaded_fall
    set line [list {*}$key [get_full_name $reference]]
    foreach value [list [expr {$step_rise - $start_rise}] [expr {$step_fall - $start_fall}] \
                       [expr {$routed_rise - $start_rise}] [expr {$routed_fall - $start_fall}] \
                       [expr {$constrained_rise - $loaded_rise}] [expr {$constrained_fall - $loaded_fall}]] {
        lappend line [format %.4f $value]
    }
    puts $stream [join $line \t]
}
close $stream
puts "handoff: [llength $input_paths] setup and hold paths of [llength $data_inputs] inputs in $::env(HANDOFF_PATHS)"
