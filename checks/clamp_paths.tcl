set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set delay $::env(CHECK_DELAY)
set top_dir $::env(CHECK_TOP)
set report $::env(CHECK_REPORT)
file delete $report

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
read_liberty $::env(CHECK_LANE_LIB)

read_verilog $top_dir/layout/final.v
link_design demod

set spef $top_dir/parasitics/$corner.spef
if {![file exists $spef]} {
    error "check: no parasitics $spef"
}
read_spef $spef
report_parasitic_annotation

# clamp enables
set enables [get_pins -quiet $::env(CHECK_CLAMPS)/B]
if {![llength $enables]} {
    error "check: no clamp enable pin matches $::env(CHECK_CLAMPS)/B"
}
puts "ENABLES [llength $enables]"

# Case analysis stops the fanin and fanout walks, so the registers and endpoints
# around the enables are found before the constraints are read.
set sources {}
set ports {}
foreach pin [get_fanin -to $enables -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        puts "SOURCE port $name"
        lappend ports $pin
        continue
    }
    set name [get_full_name [$pin instance]]
    if {[string match $::env(CHECK_ISO) $name]} {
        set kind iso
    } elseif {[string match $::env(CHECK_RESET) $name]} {
        set kind reset
    } else {
        set kind other
    }
    puts "SOURCE $kind $name"
    dict lappend sources $kind [get_cells $name]
}
foreach kind {iso reset} {
    if {![dict exists $sources $kind]} {
        error "check: no $kind register drives the clamp enables"
    }
}

set endpoints [get_fanout -from $enables -endpoints_only -flat]
set groups {}
set targets {}
foreach pin $endpoints {
    if {[get_property $pin is_port]} {
        set group port
    } elseif {[get_property [get_cells [get_full_name [$pin instance]]] is_sequential]} {
        set group flop
    } else {
        set group other
    }
    dict set groups [get_full_name $pin] $group
    dict lappend targets $group $pin
}

set ::clock_tree_built 1
set SIGNOFF_MODE $mode
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# values held by case analysis
foreach pin $ports {
    puts "VALUE source [get_full_name $pin] [sta::pin_sim_logic_value $pin]"
}
foreach pin $enables {
    puts "VALUE enable [get_full_name $pin] [sta::pin_sim_logic_value $pin]"
}
foreach pin $endpoints {
    set name [get_full_name $pin]
    puts "VALUE [dict get $groups $name] $name [sta::pin_sim_logic_value $pin] [get_property $pin slack_$delay]"
}

# source to each enable pin
dict for {kind cells} $sources {
    foreach pin $enables {
        set name [get_full_name $pin]
        foreach end [find_timing_paths -from $cells -through $pin -path_delay $delay -group_path_count 1] {
            puts "ENABLE $kind $name [get_property $end slack]"
        }
    }
}

# through the enables to the registers and ports beyond
set limit [expr {[llength $endpoints] + 1}]
dict for {kind cells} $sources {
    set found [find_timing_paths -from $cells -through $enables -path_delay $delay \
        -group_path_count $limit -endpoint_path_count 1]
    foreach end $found {
        set name [get_full_name [get_property $end endpoint]]
        set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : "other"}]
        puts "ENDPOINT $group $kind $name [get_property $end slack]"
    }
}

# worst full paths from each source, to registers and to ports
dict for {kind cells} $sources {
    foreach group {flop port} {
        if {![dict exists $targets $group]} {
            continue
        }
        set stream [open $report a]
        puts $stream "\n==== $mode $corner $delay: $kind register, through the clamp enables, to a $group\n"
        close $stream
        report_checks -from $cells -through $enables -to [dict get $targets $group] -path_delay $delay \
            -group_path_count $::env(CHECK_LISTED) -endpoint_path_count 1 -format full_clock \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}
puts "DONE"
