source [file join [file dirname [info script]] handoff_common.tcl]

read_top $corner

set ::clock_tree_built 1
set SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The SDC asks for arrivals before its loads are set, so the parasitics are read again.
read_spef $signoff_dir/parasitics/$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set raw $results/[file tail $output].raw
write_sdc -no_timestamp -digits 6 $raw

# rising-edge clock arrival at a pin, early and late
proc arrival {pin clock side} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: no $clock arrival at [get_full_name $pin]"
    }
    return [expr {$side eq "min" ? $early : $late}]
}

# The budgets count from a register's clock pin, which the Liberty model hides, so each is written
# against the clock at the port, with that register's arrival at this corner added.
proc resolve_reference {line} {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
              $line -> command value options pin_name rest]} {
        error "handoff: cannot read '$line'"
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
        error "handoff: '$line' is on no rising clock"
    }
    if {[regexp {\-(min|max)( |$)} $options -> side] == 0} {
        error "handoff: '$line' sets min and max at once"
    }
    set latency [arrival [get_pins $pin_name] $clock $side]
    set value [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
    return [format "%s %.3f %s%s" $command $value $options $rest]
}

# The model folds the capture clock's latency into its setup arcs, where -ignore_clock_latency cannot
# take it out again. Each bound is shortened by that latency instead, port by port. The latency counts
# from the clock port's load, because the SoC's timer ignores its own clock driver on these paths too.
proc resolve_bound {line} {
    regexp {(\S+)$} $line -> value
    set lines {}
    foreach port_name [regexp -all -inline {get_ports \{[^\}]*\}} $line] {
        set port [get_ports [lindex $port_name 1]]
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            error "handoff: no timed path from [get_full_name $port]"
        }
        set end [lindex $ends 0]
        set clock [get_name [get_property $end endpoint_clock]]
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        set clock_pin [get_property $end endpoint_clock_pin]
        # capture clock path, register first
        set clock_path [[$end target_clk_path] pins]
        if {[get_full_name [lindex $clock_path end]] ne [get_full_name $source]} {
            error "handoff: the capture clock path of [get_full_name $port] starts at no clock port"
        }
        set entry [lindex $clock_path end-1]
        set latency [expr {[arrival $clock_pin $clock min] - [arrival $entry $clock min]}]
        lappend lines [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] %.3f" \
            [get_full_name $port] [expr {$value - $latency}]]
    }
    return [join $lines \n]
}

set stream [open $raw]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

set kept {}
set dropped 0
foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string match "*-reference_pin*" $line]} {
        set line [resolve_reference $line]
    } elseif {[string match "set_max_delay -ignore_clock_latency *" $line]} {
        set line [resolve_bound $line]
    } elseif {[string match "*get_pins*" $line]} {
        # inner case analysis (lane 1 off) is held in the mode's model
        if {![string match "set_case_analysis *" $line]} {
            error "handoff: '$line' names an inner pin"
        }
        incr dropped
        continue
    }
    lappend kept $line
}

set stream [open $output w]
puts $stream [join $kept \n]
close $stream
puts "handoff: wrote $output, $dropped inner case settings left to the model"
