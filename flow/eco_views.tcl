source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# one corner a session: with several loaded, the model takes the slow clock-to-output at each
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]

# no port drivers: the top would count them into every arc
set views_sdc $results/views_$suffix.sdc
set input [open $sdc_file]
set output [open $views_sdc w]
foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $output $line
    }
}
close $input
close $output
set sdc_file $views_sdc

set ::clock_tree_built 1
load_corners 14_eco [list $corner]
extract_corners 14_eco_$suffix [list $corner]

if {$corner eq $CORNER_SLOW} {
    write_abstract_lef -bloat_occupied_layers $results/$DESIGN_NAME.lef
}
write_timing_model -library_name ${DESIGN_NAME}_$suffix $results/${DESIGN_NAME}_$suffix.lib
report_to views_$suffix.rpt {report_checks -path_delay min_max -format slack_only -digits 1}
report_to views_$suffix.rpt {report_clock_latency -digits 1}
