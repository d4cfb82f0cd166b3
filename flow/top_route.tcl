source [file join [file dirname [info script]] top_common.tcl]

load_corners 10_clock_tree 1

# global route, then repair on its wires
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_report_file $results/reports/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_corners route.rpt

global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners route.rpt

# signals on M2 to M7 only, so M8 and M9 keep the supply alone
detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTER_ITERATIONS -verbose 1
save_stage 11_route
