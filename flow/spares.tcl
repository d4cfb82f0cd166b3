# spare islands: the same mix of gates, a scan flop and tie cells on a grid over the level's cell area
set block [ord::get_db_block]
set db [ord::get_db]

# grid area: the core, or the hub strip at the top
if {$SPARE_AREA eq "hub"} {
    source $results/floorplan.tcl
    lassign $hub_area area_left area_bottom area_right area_top
} else {
    set core [$block getCoreArea]
    set area_left [ord::dbu_to_microns [$core xMin]]
    set area_bottom [ord::dbu_to_microns [$core yMin]]
    set area_right [ord::dbu_to_microns [$core xMax]]
    set area_top [ord::dbu_to_microns [$core yMax]]
}

# free spans by row, taps, macros and regions taken out
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
proc take {y left right} {
    dict lappend ::taken $y [list $left $right]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach row $rows {
        lassign $row y left right orient top
        if {$y < [$box yMax] && $top > [$box yMin]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach row $rows {
            lassign $row y left right orient top
            if {$y < [$box yMax] && $top > [$box yMin]} {
                take $y [$box xMin] [$box xMax]
            }
        }
    }
}

proc span_free {y left right} {
    foreach row $::rows {
        lassign $row row_y row_left row_right
        if {$row_y == $y && $left >= $row_left && $right <= $row_right} {
            if {[dict exists $::taken $y]} {
                foreach span [dict get $::taken $y] {
                    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                        return 0
                    }
                }
            }
            return 1
        }
    }
    return 0
}

proc row_orient {y} {
    foreach row $::rows {
        if {[lindex $row 0] == $y} {
            return [lindex $row 3]
        }
    }
}

# two rows an island: the flop and the larger gates below, small gates and ties above
set lower {}
set upper {}
foreach {kind master count} $SPARE_MIX {
    for {set index 0} {$index < $count} {incr index} {
        if {$kind in {flop aoi oai xor}} {
            lappend lower [list $kind$index $master]
        } else {
            lappend upper [list $kind$index $master]
        }
    }
}
lappend upper [list tiehi $SPARE_TIE_HIGH] [list tielo $SPARE_TIE_LOW]

proc width_of {cells} {
    set width 0
    foreach cell $cells {
        incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }
    return $width
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set island_width [expr {max([width_of $lower], [width_of $upper])}]

# first free pair of rows nearest the grid point
proc find_place {x y} {
    global rows site_width island_width row_height
    set start [expr {int(round(($x - $island_width / 2.0) / $site_width)) * $site_width}]
    set candidates {}
    foreach row $rows {
        set row_y [lindex $row 0]
        lappend candidates [list [expr {abs($row_y + $row_height - $y)}] $row_y]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row_y [lindex $candidate 1]
        set above [expr {$row_y + $row_height}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site_width}]
                set right [expr {$left + $island_width}]
                if {[span_free $row_y $left $right] && [span_free $above $left $right]} {
                    return [list $left $row_y]
                }
            }
        }
    }
    error "flow: no room for a spare island near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc connect_inputs {inst net} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
}

set clock_net [[$block findBTerm $SPARE_CLOCK_PORT] getNet]
set enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set report {}
set island 0
set columns [llength $SPARE_COLUMNS]
for {set row_index 0} {$row_index < $SPARE_ROWS} {incr row_index} {
    set y [expr {$area_bottom + ($row_index + 0.5) * ($area_top - $area_bottom) / $SPARE_ROWS}]
    foreach fraction $SPARE_COLUMNS {
        set x [expr {$area_left + $fraction * ($area_right - $area_left)}]
        set name [format "spare%02d" $island]
        lassign [find_place [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] left bottom

        # Repair would give each tied input a tie cell of its own, which a metal-only change could not use.
        set high [odb::dbNet_create $block ${name}_hi]
        set low [odb::dbNet_create $block ${name}_lo]
        foreach {cells place_y} [list $lower $bottom $upper [expr {$bottom + $row_height}]] {
            set cell_x $left
            foreach cell $cells {
                lassign $cell kind master
                set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
                $inst setOrient [row_orient $place_y]
                $inst setLocation $cell_x $place_y
                $inst setPlacementStatus LOCKED
                incr cell_x [[$inst getMaster] getWidth]
                switch -glob $kind {
                    tiehi {[$inst findITerm H] connect $high}
                    tielo {[$inst findITerm L] connect $low}
                    inv* - buf* {connect_inputs $inst $high}
                    flop* {
                        [$inst findITerm D] connect $low
                        [$inst findITerm SE] connect $enable_net
                        [$inst findITerm CLK] connect $clock_net
                    }
                    default {connect_inputs $inst $low}
                }
            }
            take $place_y $left [expr {$left + $island_width}]
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
        lappend report [format "%s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns $left] \
            [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [expr {$left + $island_width}]] \
            [ord::dbu_to_microns [expr {$bottom + 2 * $row_height}]]]
        incr island
    }
}

set channel [open $results/reports/spares.rpt w]
puts $channel "island left bottom right top"
puts $channel [join $report \n]
close $channel
puts "flow: $island spare islands placed"
