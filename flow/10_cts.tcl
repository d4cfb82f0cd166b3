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

# Rows end at a register file's halo, so their rails beside it reach the grid from one side only. A large
# clock buffer at such a rail end read 3.6 mV of drop against the lane's 3.5 mV, so these stand off by a
# strap pitch, where the rails are fed from both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($MACRO_ROWS_HALO_X + $PDN_STRAP_PITCH) * $dbu)}]
set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box xMax] [expr {[$box yMin] - $halo_y}] [expr {[$box yMax] + $halo_y}]]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set large 0
    foreach pattern $IR_STANDOFF_CELLS {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set large 1
        }
    }
    if {!$large} {
        continue
    }
    foreach macro $macro_boxes {
        lassign $macro left right bottom top
        set box [$inst getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        if {[$box xMax] > $left - $reach && [$box xMin] < $left} {
            $inst setLocation [expr {$left - $reach - [$box getDX]}] [$box yMin]
            incr moved
        } elseif {[$box xMin] < $right + $reach && [$box xMax] > $right} {
            $inst setLocation [expr {$right + $reach}] [$box yMin]
            incr moved
        }
    }
}
puts "flow: $moved clock buffers moved off the rail ends beside the register files"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# write clocks

proc late_arrival {pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return nan
}

proc launch_mean {gate corner} {
    set arrivals {}
    foreach pin [dict get $gate launch] {
        lappend arrivals [late_arrival $pin $corner]
    }
    if {![llength $arrivals] || "nan" in $arrivals} {
        return nan
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc offset {write_clock mean} {
    if {$write_clock eq "nan" || $mean eq "nan"} {
        return nan
    }
    return [format %.1f [expr {$write_clock - $mean}]]
}

# distance outside a window, 1000 where the timer gave no arrival
proc outside {value window} {
    lassign $window low high
    if {$value eq "nan"} {
        return 1000.0
    }
    return [expr {max(0.0, $low - $value, $value - $high)}]
}

proc set_write_clock {gate level gate_cell buffer_cell} {
    set clock [[dict get $gate inst] findITerm CLK]
    $clock disconnect
    $clock connect [dict get $gate $level]
    [dict get $gate inst] swapMaster [[ord::get_db] findMaster $gate_cell]
    [dict get $gate buffer] swapMaster [[ord::get_db] findMaster $buffer_cell]
}

# Every candidate is tried on the named gates together, and each gate keeps the one that puts its clock
# nearest the middle of the fast window while both windows hold.
proc choose_write_clocks {gates wrappers candidates} {
    global CORNER_SLOW CORNER_FAST
    set means {}
    foreach wrapper $wrappers {
        foreach corner [list $CORNER_SLOW $CORNER_FAST] {
            dict set means $wrapper $corner [launch_mean [dict get $gates $wrapper] $corner]
        }
    }
    set best {}
    foreach candidate $candidates {
        foreach wrapper $wrappers {
            set_write_clock [dict get $gates $wrapper] {*}$candidate
        }
        estimate_parasitics -placement
        set line [format "flow: %-5s %-18s %-20s" {*}$candidate]
        foreach wrapper $wrappers {
            set score [write_clock_score $wrapper [dict get $means $wrapper]]
            append line " [lindex $score 1] [lindex $score 2]"
            if {![dict exists $best $wrapper] || [lindex $score 0] < [lindex [dict get $best $wrapper] 0]} {
                dict set best $wrapper [list [lindex $score 0] $candidate]
            }
        }
        puts $line
    }
    foreach wrapper $wrappers {
        set_write_clock [dict get $gates $wrapper] {*}[lindex [dict get $best $wrapper] 1]
    }
    estimate_parasitics -placement
    return $best
}

# distance from the middle of the fast window, over 1000 where a window is missed
proc write_clock_score {wrapper means} {
    global CORNER_SLOW CORNER_FAST WRITE_CLOCK_OFFSET_SS WRITE_CLOCK_OFFSET_FF
    set centre [expr {([lindex $WRITE_CLOCK_OFFSET_FF 0] + [lindex $WRITE_CLOCK_OFFSET_FF 1]) / 2.0}]
    set pin [get_pins $wrapper.g_macro.u_macro/wclk]
    set slow [offset [late_arrival $pin $CORNER_SLOW] [dict get $means $CORNER_SLOW]]
    set fast [offset [late_arrival $pin $CORNER_FAST] [dict get $means $CORNER_FAST]]
    set miss [expr {[outside $slow $WRITE_CLOCK_OFFSET_SS] + [outside $fast $WRITE_CLOCK_OFFSET_FF]}]
    return [list [expr {$miss > 0 ? 1000.0 + $miss : abs($fast - $centre)}] $slow $fast]
}

proc report_write_clocks {gates title} {
    global CORNER_SLOW CORNER_FAST WRITE_CLOCK_OFFSET_SS WRITE_CLOCK_OFFSET_FF
    set missed {}
    report_to cts.rpt [list puts "\nwrite clocks against their launching registers $title (late arrival, ps)"]
    report_to cts.rpt [list puts [format "%-14s %-6s %8s %12s %8s %14s" gate corner wclk "launch mean" offset window]]
    foreach corner [list $CORNER_SLOW $CORNER_FAST] window [list $WRITE_CLOCK_OFFSET_SS $WRITE_CLOCK_OFFSET_FF] {
        dict for {wrapper gate} $gates {
            set write_clock [late_arrival [get_pins $wrapper.g_macro.u_macro/wclk] $corner]
            set mean [launch_mean $gate $corner]
            set value [offset $write_clock $mean]
            set verdict met
            if {[outside $value $window] > 0} {
                set verdict MISSED
                lappend missed "$wrapper at $corner"
            }
            if {$mean ne "nan"} {
                set mean [format %.1f $mean]
            }
            report_to cts.rpt [list puts [format "%-14s %-6s %8s %12s %8s %6s to %3s  %s" $wrapper $corner \
                $write_clock $mean $value {*}$window $verdict]]
        }
    }
    return $missed
}

set block [ord::get_db_block]
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set write_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regsub {\.g_macro\.u_macro$} [$inst getName] {} wrapper
    set gate [$block findInst $wrapper.u_write_gate.u_icg]
    if {$gate eq "NULL"} {
        error "flow: no write gate for [$inst getName]"
    }
    set driver [[[$inst findITerm wclk] getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $gate} {
        insert_buffer -load_pins [get_pins [$inst getName]/wclk] -buffer_cell [lindex $CTS_BUFFERS end] \
            -buffer_name ${wrapper}_write_clock -net_name ${wrapper}_write_clock
        set driver [[[$inst findITerm wclk] getNet] getFirstOutput]
    }
    set buffer [$driver getInst]
    if {[[$buffer findITerm A] getNet] ne [[$gate findITerm GCLK] getNet]} {
        error "flow: the write clock of [$inst getName] passes more than one buffer"
    }

    # the net one level up feeds the leaf buffer that drives the gate
    set leaf [[$gate findITerm CLK] getNet]
    set up $leaf
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver ne "NULL" && [[$leaf_driver getInst] findITerm A] ne "NULL"} {
        set up [[[$leaf_driver getInst] findITerm A] getNet]
    }

    set inputs {}
    foreach name {wen_in waddr_in* wdata_in* wmask_in*} {
        lappend inputs {*}[get_pins [$inst getName]/$name]
    }
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[dict exists $register_clocks [get_full_name $pin]]} {
            lappend launch $pin
        }
    }
    dict set write_gates $wrapper [dict create inst $gate buffer $buffer leaf $leaf up $up launch $launch]
}
if {![dict size $write_gates]} {
    error "flow: no write gate found"
}

# The tree builder balances each write gate with the registers, which leaves the register files' 50 ps of
# hold to buffers at every write input. Each gate may hang on the net above its leaf instead, and it and the
# buffer behind it are sized, so that the macro's clock lands in the settings' window. A second round tries
# each gate alone that the first left off the middle, because gates on one net load each other.
set candidates {}
foreach level {leaf up} {
    foreach {limit gate_cell} $CLOCK_GATE_SIZES {
        foreach buffer_cell $WRITE_CLOCK_BUFFERS {
            lappend candidates [list $level $gate_cell $buffer_cell]
        }
    }
}
set chosen [choose_write_clocks $write_gates [dict keys $write_gates] $candidates]

# A gate chosen late in a round can move one chosen before it, so rounds go on until none changes.
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {wrapper gate} $write_gates {
        set means [dict create]
        foreach corner [list $CORNER_SLOW $CORNER_FAST] {
            dict set means $corner [launch_mean $gate $corner]
        }
        if {[lindex [write_clock_score $wrapper $means] 0] > 1.0} {
            set before [lindex [dict get $chosen $wrapper] 1]
            dict set chosen $wrapper [dict get [choose_write_clocks $write_gates [list $wrapper] $candidates] $wrapper]
            if {[lindex [dict get $chosen $wrapper] 1] ne $before} {
                set changed 1
            }
        }
    }
    if {!$changed} {
        break
    }
}
dict for {wrapper gate} $write_gates {
    set_dont_touch [list [get_cells [[dict get $gate inst] getName]] [get_cells [[dict get $gate buffer] getName]]]
    report_to cts.rpt [list puts "write gate $wrapper: [lindex [dict get $chosen $wrapper] 1]"]
}
detailed_placement
estimate_parasitics -placement
report_to cts.rpt {puts "\nbefore repair"}
report_write_clocks $write_gates "before repair"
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

set missed [report_write_clocks $write_gates "after repair"]
if {[llength $missed]} {
    error "flow: write clocks outside their window: [join $missed {, }]"
}
report_to cts.rpt {report_checks -path_delay max -format full_clock_expanded -digits 1}
report_to cts.rpt {report_checks -path_delay min -format full_clock_expanded -digits 1}
report_to cts.rpt report_design_area

save_stage 10_cts
