set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set role $::env(VIEW_ROLE)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEW_BLOCK_LEF)

# The ICGs' clock arcs lose their when condition, as sign-off reads them, or OpenSTA stops lane 1's
# clock where test_mode holds SE at 1.
proc read_cells {file} {
    if {[string match "*_SEQ_*.lib" [file tail $file]]} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text "" text]} {
            error "check: no ICG clock arc with a when condition in $file"
        }
        set file $::env(VIEW_WORK)/[file tail $file]
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $file
}
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
        if {![llength $found]} {
            error "check: no $group $vt Liberty at $corner"
        }
        read_cells [lindex $found 0]
    }
}
read_liberty $::env(VIEW_BLOCK_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

if {$role eq "flat"} {
    # the top as sign-off times it: its own netlist and parasitics, the lane by its view
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    set SIGNOFF_MODE $::env(VIEW_MODE)
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $::env(VIEW_SPEF)
} else {
    # the wrapper around the model, with the standalone constraints as they are
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# worst setup and hold slack through each port
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(VIEW_TABLE) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
        continue
    }
    foreach {side check} {max setup min hold} {
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -sort_by_slack]
        set slack -
        if {[llength $ends]} {
            set slack [format %.2f [get_property [lindex $ends 0] slack]]
        }
        puts $table "$name\t$direction\t$check\t$slack"
    }
}
close $table
puts "check: wrote $::env(VIEW_TABLE)"
