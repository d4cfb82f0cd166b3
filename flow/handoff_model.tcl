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
