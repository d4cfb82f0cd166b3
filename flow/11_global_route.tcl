source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set ::clock_tree_built 1
set corners [list $CORNER_SLOW $CORNER_FAST]
load_corners 10_cts $corners

# M5 is closed over the macros' pin columns, so every pin is reached on M4
# from outside. A via dropped into a pin from M5 needs M4 metal that reaches
# the macro's supply stripes 0.024 um behind the pin.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $MACRO_PIN_COVER_LAYER]
set reach [ord::microns_to_dbu $MACRO_PIN_COVER_REACH]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [$box xMax]
    set right [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            set left [expr {min($left, [$pin xMin])}]
            set right [expr {max($right, [$pin xMax])}]
        }
    }
    odb::dbObstruction_create $block $layer [expr {max([$box xMin], $left - $reach)}] [$box yMin] \
        [expr {min([$box xMax], $right + $reach)}] [$box yMax]
}

global_route -congestion_report_file $results/reports/congestion_global.rpt -verbose
estimate_parasitics -global_routing
report_to global_route.rpt {puts "after global route"}
report_corners global_route.rpt $corners

# Repair on the routes, then route the whole lane again. The second route
# takes a few seconds and, unlike an incremental one, reports its overflow.
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Setup repair rebuffers without the margin, and its inverter chains on scan_en read 1.6 ps over the slew
# limit at sign-off, so the design repair runs again on what it built.
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $results/reports/congestion_global.rpt -verbose

estimate_parasitics -global_routing
report_to global_route.rpt {puts "\nafter repair"}
report_corners global_route.rpt $corners
report_to global_route.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
report_to global_route.rpt {report_checks -path_delay min -format full_clock_expanded -digits 1}
report_to global_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to global_route.rpt report_design_area

save_stage 11_global_route
