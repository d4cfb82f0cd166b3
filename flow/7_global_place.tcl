source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_swap
set block [ord::get_db_block]

# nets that no later step may buffer, timing-driven placement included
if {[info exists DONT_TOUCH_PINS]} {
    set_dont_touch [get_nets -of_objects [get_pins $DONT_TOUCH_PINS]]
}

global_placement -timing_driven -density $PLACE_DENSITY -pad_left $CELL_PAD -pad_right $CELL_PAD

estimate_parasitics -placement
report_to global_place.rpt {report_worst_slack -max}
report_to global_place.rpt report_design_area

# untimed endpoints other than unstitched scan inputs
# check_setup also lists synchronizer inputs that only a set_max_delay from an asynchronous port bounds, so an
# endpoint with a setup slack counts as timed.
tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set faults {}
foreach line [split $setup_text \n] {
    set item [string trim $line]
    # spare flops take their data from a tie cell until an ECO uses them
    if {[string match "*/*" $item] && ![string match "*/SI" $item] && ![string match "spare*/D" $item]} {
        set pins [get_pins -quiet $item]
        if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
            continue
        }
        lappend faults $item
    }
}

# macros fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net $SUPPLY_NETS {
    check_power_grid -net $net -floorplanning {*}$PDN_CHECK_OPTIONS
}

report_to global_place.rpt [list puts "faults [llength $faults]\n[join $faults \n]"]
if {[llength $faults]} {
    error "flow: [llength $faults] faults after global placement, first [lindex $faults 0]"
}
save_stage 7_global_place
