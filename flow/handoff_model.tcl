source [file join [file dirname [info script]] handoff_common.tcl]

read_top $corner

# Port drivers are left out, because the model would carry them into every arc.
set model_sdc $results/model_[file rootname [file tail $output]].sdc
set input [open $sdc_file]
set stream [open $model_sdc w]
foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name [file rootname [file tail $output]] -cell_name $DESIGN_NAME $output
puts "handoff: wrote $output"

# input wire delays on the hold paths
# The model gives each input the whole net's capacitance and also times its arcs through the net's wire,
# so the SoC's driver would count the wire twice. hold_arcs.py adds these delays to the hold constraints.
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

set hold_loads {}
foreach port $data_inputs {
    foreach clock [all_clocks] {
        set ends [find_timing_paths -from $port -to $clock -path_delay min -group_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set sources [get_property $clock sources]
        if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
            error "handoff: clock [get_full_name $clock] has no single port as its source"
        }
        set load [get_property [lindex [get_property [lindex $ends 0] points] 1] pin]
        lappend hold_loads [list $port [get_full_name $sources] $load]
    }
}

set wires $::env(HANDOFF_WIRES)
set stream [open $wires w]
puts $stream "port\tclock\tload\tslew\trise\tfall"
foreach slew {0 5 10 20 40 80 160 320 640} {
    set_input_transition $slew $data_inputs
    foreach entry $hold_loads {
        lassign $entry port clock_port load
        set line [list [get_full_name $port] $clock_port [get_full_name $load] $slew]
        foreach edge {rise fall} {
            set delay [expr {[get_property $load arrival_min_$edge] - [get_property $port arrival_min_$edge]}]
            lappend line [format %.4f $delay]
        }
        puts $stream [join $line \t]
    }
}
close $stream
puts "handoff: [llength $hold_loads] hold loads of [llength $data_inputs] inputs in $wires"
