source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set corners [list $CORNER_SLOW $CORNER_FAST]
load_corners 9_detail_place $corners

# every switching port gets its own buffer beside the pin
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# Buffers on the test controls, which case analysis holds and buffer_ports
# passes over, are kept from the repairs, which would take them out again.
foreach port $HELD_PORTS {
    set_dont_touch [insert_buffer -net $port -buffer_cell $PORT_BUFFER -buffer_name ${port}_port_buffer \
        -net_name ${port}_buffered]
}
detailed_placement

size_clock_gates

# The macros' port clocks leave the wrappers' clock gates, whose CLK pins are
# sinks of the register tree, so the macros are balanced with the flops.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_to cts.rpt {puts "before repair"}
report_corners cts.rpt $corners

repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_to cts.rpt {puts "\nafter repair"}
report_corners cts.rpt $corners
report_macro_clocks cts.rpt $corners
report_to cts.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
report_to cts.rpt {report_checks -path_delay min -format full_clock_expanded -digits 1}
report_to cts.rpt report_design_area

save_stage 10_cts
