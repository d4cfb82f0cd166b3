source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

foreach name {ECO_START ECO_PATCH ECO_LAYERS} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not set"
    }
}
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set hold_round [expr {[info exists ::env(ECO_HOLD_ROUND)] ? $::env(ECO_HOLD_ROUND) : 0}]
set hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 0}]
set hold_reach [expr {[info exists ::env(ECO_HOLD_REACH)] ? $::env(ECO_HOLD_REACH) : 40.0}]

# the signed-off layout, timed as after its final stage; the top names its corners in one list
set ::clock_tree_built 1
set corners [expr {[info exists CORNERS] ? $CORNERS : [list $CORNER_SLOW $CORNER_FAST]}]
read_db $::env(ECO_START)
define_corners {*}$corners
foreach corner $corners {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
apply_constraints
if {[info exists CLOCK_WIRE_LAYER]} {
    set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
}
set_routing_layers -signal $bottom_layer-$top_layer
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# the patch script's edits
set eco_touched {}

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        error "eco: cannot make net $name"
    }
}

proc eco_iterm {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

# Spares, their tie nets and the scan links are dont_touch, so that no repair uses them. The flag is
# lifted for each edit and set again after it.
proc held {objects script} {
    set lifted {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    uplevel 1 $script
    foreach object $lifted {
        $object setDoNotTouch 1
    }
}

proc eco_connect {name pin net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set iterm [eco_iterm $name $pin]
    held [list [$iterm getInst] [$iterm getNet] $net] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc eco_disconnect {name pin} {
    set iterm [eco_iterm $name $pin]
    held [list [$iterm getInst] [$iterm getNet]] {
        $iterm disconnect
    }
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

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

global_route -start_incremental
source $::env(ECO_PATCH)

# touched nets: empty ones go, the rest lose their wires
set rerouted {}
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted $net
}
destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt
puts "eco: [llength $rerouted] nets to route on $bottom_layer to $top_layer"

# Signal nets with a pin within this distance of a touched pin lose their wires too when the router
# stops on a pin without access (DRT-1231), because the new wires can close off such a pin.
set access_reach 3.0

proc nets_near {nets reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach * $units}] [expr {[$box yMin] - $reach * $units}] \
                [expr {[$box xMax] + $reach * $units}] [expr {[$box yMax] + $reach * $units}]]
        }
    }
    set found [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                        dict set found [$net getName] $net
                    }
                }
                break
            }
        }
    }
    return [dict values $found]
}

proc route_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^\s*violation type} $text]
}

set drc_file $results/reports/eco_route_drc.rpt
set route_rounds {}
for {set round 1} {$round <= 3} {incr round} {
    file delete -force $drc_file
    set failed [catch {
        detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    } message]
    set count [route_violations $drc_file]
    lappend route_rounds [expr {$failed ? "stopped" : $count}]
    puts "eco: detailed route round $round: [expr {$failed ? "stopped ($message)" : "$count violations"}]"
    if {!$failed && $count == 0} {
        break
    }
    set more [nets_near $rerouted $access_reach]
    destroy_wires $more
    set rerouted [lsort -unique [concat $rerouted $more]]
}
if {[lindex $route_rounds end] ne "0"} {
    error "eco: detailed route ends with [lindex $route_rounds end] violations: stop"
}

# no cell may be added, removed, moved, flipped or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco: base layers changed at [lrange $changed 0 9]: stop"
}

# saved before extraction, which drops the router's patches
save_stage 14_eco
write_verilog $results/14_eco.v

# worst slack over every clock group
proc worst_slacks {corners} {
    set slacks {}
    foreach corner $corners {
        foreach kind {max min} {
            tee -quiet -variable text [list report_checks -path_delay $kind -scenes $corner -format slack_only -digits 1]
            set values [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
            if {![llength $values]} {
                error "eco: no slack at $corner $kind"
            }
            dict set slacks "$corner $kind" [tcl::mathfunc::min {*}[lmap {line value} $values {set value}]]
        }
    }
    return $slacks
}

extract_corners 14_eco $corners
report_to eco.rpt {puts "after detailed route, extracted"}
report_corners eco.rpt $corners
report_to eco.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
report_to eco.rpt {report_checks -path_delay min -format full_clock_expanded -digits 1}
report_to eco.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set slacks [worst_slacks $corners]

# the touched nets' own paths
foreach net $rerouted {
    set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {[llength $pins]} {
        report_to eco_nets.rpt [list report_checks -through [lindex $pins 0] -path_delay min_max -format end -digits 1]
    }
}

# nets rerouted by the patch and by each round of hold repair before this one
set touched_file $results/touched.txt
if {$hold_round == 0} {
    set touched_before {}
} else {
    set channel [open $touched_file]
    set touched_before [split [string trim [read $channel]] "\n"]
    close $channel
}
set touched_names [lsort -unique [concat $touched_before [lmap net $rerouted {$net getName}]]]
set channel [open $touched_file w]
puts $channel [join $touched_names "\n"]
close $channel

set channel [open $results/reports/eco_route.rpt [expr {$hold_round == 0 ? "w" : "a"}]]
if {$hold_round > 0} {
    puts $channel "\nafter hold repair round $hold_round"
}
puts $channel "nets rerouted [llength $rerouted]"
puts $channel "route violations after each round $route_rounds"
puts $channel "worst slack extracted (corner, max or min, ps) $slacks"
close $channel
puts "eco: nets rerouted [llength $rerouted], route violations after each round $route_rounds"
puts "eco: worst slack extracted (corner, max or min, ps): $slacks"

# used spare flops: the slack at their data input and from their output
proc end_slack {kind corner args} {
    set ends [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

lassign $corners slow_corner fast_corner
foreach inst [$block getInsts] {
    if {![regexp {^spare(\d+)_flop\d+$} [$inst getName] -> island]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [$data getName] in [list spare${island}_lo spare${island}_hi]} {
        continue
    }
    set name [$inst getName]
    set line "[format %-16s $name] D setup $slow_corner [end_slack max $slow_corner -to $name/D],\
        hold $fast_corner [end_slack min $fast_corner -to $name/D];\
        QN setup $slow_corner [end_slack max $slow_corner -from $name/CLK], hold $fast_corner [end_slack min $fast_corner -from $name/CLK]"
    report_to eco_flops.rpt [list puts $line]
    puts "eco: spare flop $line"
}

foreach {key value} $slacks {
    if {[lindex $key 1] eq "max" && $value < 0} {
        error "eco: setup does not close with spares and routing alone ($key $value ps): stop"
    }
}

# hold repair
set hold_misses [dict filter $slacks script {key value} {expr {[lindex $key 1] eq "min" && $value < 0}}]
set hold_report $results/reports/eco_hold.rpt
set hold_spares $results/reports/eco_hold_spares.txt
if {$hold_round == 0} {
    close [open $hold_spares w]
    set channel [open $hold_report w]
    puts $channel "hold repair with spare buffers, at most $hold_rounds rounds within $hold_reach um"
    close $channel
}

# the ends repaired in the round before: setup and hold on the paths that their spares lengthen
set last_round $results/hold_$hold_round.ends
if {[file exists $last_round]} {
    set channel [open $last_round]
    set repaired [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin [lmap line $repaired {lindex $line 0}] {
        set line "round $hold_round [format %-40s $pin] setup $slow_corner [end_slack max $slow_corner -to $pin],\
            hold $fast_corner [end_slack min $fast_corner -to $pin], hold $slow_corner [end_slack min $slow_corner -to $pin]"
        set channel [open $hold_report a]
        puts $channel "  after $line"
        close $channel
        puts "eco: hold repaired, $line"
    }
}

if {![dict size $hold_misses]} {
    set channel [open $hold_report a]
    puts $channel "no hold miss after round $hold_round"
    close $channel
    puts "eco: no hold miss after round $hold_round"
} elseif {$hold_round >= $hold_rounds} {
    error "eco: hold misses ($hold_misses ps) remain after $hold_round of at most $hold_rounds rounds of repair\
        with spares: stop"
} else {
    source $flow_dir/eco_hold.tcl
}
