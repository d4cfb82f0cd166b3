source [file join [file dirname [info script]] handoff_common.tcl]

# The constraints' port drivers, each on its model pin's capacitance as one lump, as the SoC's timer
# sees them. The ports stand alone in a design of their own, named as in demod.
read_physical
read_timing_views $corner
read_liberty $::env(HANDOFF_MODEL)
set sink_cell BUFx2_ASAP7_75t_R

set stream [open $::env(HANDOFF_PATHS)]
gets $stream
set names {}
while {[gets $stream line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {$name ni $names} {
        lappend names $name
    }
}
close $stream

set loads {}
foreach pin [get_lib_pins */$DESIGN_NAME/*] {
    if {[get_name $pin] in $names} {
        dict set loads [get_name $pin] [get_property $pin capacitance]
    }
}
if {[dict size $loads] != [llength $names]} {
    error "handoff: [expr {[llength $names] - [dict size $loads]}] inputs have no pin in $::env(HANDOFF_MODEL)"
}

# buses as in demod, so that the constraints' port patterns still match
set buses {}
foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}
set declarations {}
dict for {base indices} $buses {
    if {[llength $indices]} {
        set indices [lsort -integer $indices]
        lappend declarations "  input \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    } else {
        lappend declarations "  input $base;"
    }
}

# Each port drives a buffer to an output of its own, because the timer gives an input without a timed
# path no driver delay.
set netlist $results/lumped_[file rootname [file tail $::env(HANDOFF_MODEL)]].v
set stream [open $netlist w]
puts $stream "module lumped_drivers ([join [dict keys $buses] {, }], sinks);"
puts $stream [join $declarations \n]
puts $stream "  output \[[expr {[llength $names] - 1}]:0\] sinks;"
set count 0
foreach name $names {
    puts $stream "  $sink_cell sink_$count (.A($name), .Y(sinks\[$count\]));"
    incr count
}
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design lumped_drivers

create_clock -name lumped -period 1000
set_input_delay 0 -clock lumped [all_inputs]
set stream [open $sdc_file]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[string match "set_timing_derate*" $line] || [string match "set_driving_cell*" $line]} {
        eval $line
    }
}
close $stream
set_output_delay 0 -clock lumped [all_outputs]
# the buffer's own pin is part of the lump
set sink_load [get_property [get_lib_pins */$sink_cell/A] capacitance]
dict for {name load} $loads {
    set_load [expr {$load - $sink_load}] [get_nets $name]
}

# The timer leaves the driver's delay out of the port's own arrival, so it is read at the buffer.
set stream [open $::env(HANDOFF_OUT) w]
puts $stream "port\tside\trise\tfall\trise_slew\tfall_slew"
set count 0
foreach name $names {
    set pin [get_pins sink_$count/A]
    incr count
    foreach side {max min} {
        set line [list $name $side]
        foreach edge {rise fall} {
            lappend line [format %.4f [get_property $pin arrival_${side}_$edge]]
        }
        foreach edge {rise fall} {
            lappend line [format %.4f [get_property $pin slew_${side}_$edge]]
        }
        puts $stream [join $line \t]
    }
}
close $stream
puts "handoff: lumped drivers of [llength $names] inputs in $::env(HANDOFF_OUT)"
