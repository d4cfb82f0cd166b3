source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

foreach name {ECO_START ECO_PATCH ECO_MAX_SHARE ECO_REROUTE} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not set"
    }
}
if {$::env(ECO_REROUTE) ni {touched all}} {
    error "eco: ECO_REROUTE is $::env(ECO_REROUTE), not touched or all"
}
# the signed-off lane, timed as after its final stage
set ::clock_tree_built 1
set corners [list $CORNER_SLOW $CORNER_FAST]
read_db $::env(ECO_START)
define_corners {*}$corners
foreach corner $corners {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
apply_constraints
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# the patch script's edits
set eco_cells {}
set eco_removed {}
set eco_touched {}

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        error "eco: cannot make net $name"
    }
}

proc eco_cell {name master x y} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master for $name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name ($master)"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $name
}

proc eco_remove {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
}

proc eco_connect {name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no cell $name or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_port {port net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$block findNet $net_name]
    if {$bterm eq "NULL" || $net eq "NULL"} {
        error "eco: no port $port or net $net_name"
    }
    $bterm disconnect
    $bterm connect $net
}

proc eco_touched {net_name} {
    lappend ::eco_touched $net_name
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

# touched nets: empty ones go, the rest are routed again
set rerouted {}
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted $net
}
global_connect
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed, [llength $rerouted] nets to route"

# only the new cells move; the rest are locked until fill
set fresh [dict create]
foreach name $eco_cells {
    dict set fresh $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

detailed_placement
check_placement -verbose
set reroute_all [expr {$::env(ECO_REROUTE) eq "all"}]
if {$reroute_all} {
    set rerouted [lsort -unique [concat $rerouted [signal_nets]]]
}
destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt

# timing on the global routes
proc worst_slacks {corners} {
    set slacks {}
    foreach corner $corners {
        foreach kind {max min} {
            tee -quiet -variable text [list report_checks -path_delay $kind -scenes $corner -format slack_only -digits 1]
            if {![regexp {core_clk\s+(-?[0-9.]+)} $text -> value]} {
                error "eco: no core_clk slack at $corner $kind"
            }
            dict set slacks "$corner $kind" $value
        }
    }
    return $slacks
}

estimate_parasitics -global_routing
report_to eco.rpt {puts "after global route"}
report_corners eco.rpt $corners
report_to eco.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
report_to eco.rpt {report_checks -path_delay min -format full_clock_expanded -digits 1}
set slacks [worst_slacks $corners]
puts "eco: worst slack after global route (corner, max or min, ps): $slacks"

set repair_cells {}
if {[dict get $slacks "$CORNER_SLOW max"] < 0 || [dict get $slacks "$CORNER_SLOW min"] < 0
        || [dict get $slacks "$CORNER_FAST min"] < 0} {
    puts "eco: repair on the patch's cells"
    # all else held
    set held_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $fresh [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set patch_nets [dict create]
    foreach name $eco_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set patch_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set names_before [dict create]
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $SETUP_MARGIN
    repair_timing -hold -hold_margin $HOLD_MARGIN
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend repair_cells [$inst getName]
        }
    }
    set eco_cells [concat $eco_cells $repair_cells]
    detailed_placement
    set more {}
    foreach name $repair_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend more [$iterm getNet]
            }
        }
    }
    set rerouted [lsort -unique [concat $rerouted $more]]
    destroy_wires $more
    global_connect
    global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt
    estimate_parasitics -global_routing
    report_to eco.rpt {puts "\nafter repair"}
    report_corners eco.rpt $corners
    report_to eco.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
    set slacks [worst_slacks $corners]
    puts "eco: worst slack after repair (corner, max or min, ps): $slacks"
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}

# share with repair
set lane_cells 0
dict for {name master} $masters_before {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr lane_cells
    }
}
set share [expr {100.0 * ([llength $eco_cells] + [llength $eco_removed]) / $lane_cells}]
puts [format "eco: the patch with its repair takes %.2f%% of the lane's %d cells" $share $lane_cells]
set max_share $::env(ECO_MAX_SHARE)
if {$share > $max_share} {
    error [format "eco: the patch takes %.2f%% of the lane's cells, over %s%%: stop, and lay the lane out again" \
        $share $max_share]
}

# cells that repair took out again
set kept {}
foreach name $eco_cells {
    if {[$block findInst $name] ne "NULL"} {
        lappend kept $name
    }
}
set eco_cells $kept

# cells that repair resized
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized "$name [dict get $masters_before $name] [[$inst getMaster] getName]"
    }
}

# detailed route, up to four rounds. after the first round with violations every signal net is
# routed again (unless ECO_REROUTE=all did so already), and after later ones only the nets at the
# violations. clock nets keep their wires.
proc route_violations {file} {
    if {![file exists $file]} {
        error "eco: detailed route wrote no $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        lappend nets $name
    }
    return [list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]]
}

set drc_file $results/reports/eco_route_drc.rpt
set route_rounds {}
for {set round 1} {$round <= 4} {incr round} {
    file delete -force $drc_file
    detailed_route -output_drc $drc_file -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    lassign [route_violations $drc_file] count nets
    lappend route_rounds $count
    puts "eco: detailed route round $round leaves $count violations on [llength $nets] nets"
    if {$count == 0} {
        break
    }
    set again {}
    if {!$reroute_all} {
        set again [signal_nets]
        set reroute_all 1
    } else {
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                lappend again $net
            }
        }
    }
    destroy_wires $again
    set rerouted [lsort -unique [concat $rerouted $again]]
}
report_to eco.rpt [list puts "\nantenna violations [check_antennas]"]

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
foreach net $SUPPLY_NETS {
    report_to eco.rpt [list check_power_grid -net $net {*}$PDN_CHECK_OPTIONS]
}

# saved before extraction, which drops the router's patches
save_stage 14_eco
write_verilog $results/14_eco.v

extract_corners 14_eco $corners
report_to eco.rpt {puts "\nafter detailed route, extracted"}
report_corners eco.rpt $corners
report_macro_clocks eco.rpt $corners
report_to eco.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
report_to eco.rpt {report_checks -path_delay min -format full_clock_expanded -digits 1}
report_to eco.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to eco.rpt report_design_area
set slacks [worst_slacks $corners]

# the patch in figures
set drc [lindex $route_rounds end]
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
    }
}
set channel [open $results/reports/eco_patch.rpt w]
puts $channel "cells added [llength $eco_cells] (repair [llength $repair_cells])"
puts $channel "cells removed [llength $eco_removed]"
puts $channel "cells resized [llength $resized]"
puts $channel "nets rerouted [llength $rerouted]"
puts $channel "cells after $cells"
puts $channel "route violations $drc (after each route: $route_rounds)"
puts $channel "worst slack extracted (corner, max or min, ps) $slacks"
puts $channel "\nadded"
foreach name $eco_cells {
    puts $channel "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $channel "\nremoved"
foreach name $eco_removed {
    puts $channel "  $name"
}
puts $channel "\nresized"
foreach item $resized {
    puts $channel "  $item"
}
close $channel
puts "eco: cells added [llength $eco_cells], removed [llength $eco_removed], resized [llength $resized],\
    nets rerouted [llength $rerouted], route violations $drc"
puts "eco: worst slack extracted (corner, max or min, ps): $slacks"
if {$drc > 0} {
    error "eco: $drc route violations are left: stop"
}
foreach {key value} $slacks {
    if {$value < 0} {
        error "eco: timing does not close in place ($key $value ps): stop"
    }
}
