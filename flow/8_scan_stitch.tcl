source [file join [file dirname [info script]] common.tcl]

load_stage 7_global_place
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port of a flop, through buffers and clock gates
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return [$inst getName]
        }
        set net [$next getNet]
    }
    return "none"
}

# synchronizer first stage: D from a port, directly or through buffers
proc is_first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands from south to north, walked in strips east and west. The flops of one clock gate in a band stand
# at their centroid, so that they follow each other in the chain. Neighbours behind different gates can be
# clocked tens of ps apart, and each such link needs hold buffers.
proc order_chains {flops count strip} {
    set sorted [lsort -integer -index 2 $flops]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set sums [dict create]
        foreach flop $band {
            lassign $flop inst x y gate
            if {$gate ne ""} {
                dict update sums $gate sum {
                    if {![info exists sum]} {
                        set sum {0 0 0}
                    }
                    lassign $sum sx sy n
                    set sum [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
                }
            }
        }
        set anchored {}
        foreach flop $band {
            lassign $flop inst x y gate
            set ax $x
            set ay $y
            if {$gate ne ""} {
                lassign [dict get $sums $gate] sx sy n
                set ax [expr {$sx / $n}]
                set ay [expr {$sy / $n}]
            }
            lappend anchored [list $inst $x $y $ax $ay]
        }
        set low [lindex [lsort -integer -index 4 $anchored] 0 4]
        set high [lindex [lsort -integer -index 4 $anchored] end 4]
        set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $strip))))}]
        set height [expr {max(1.0, double($high - $low + 1) / $strips)}]
        set order {}
        for {set index 0} {$index < $strips} {incr index} {
            set part {}
            foreach flop $anchored {
                set position [expr {min($strips - 1, int(([lindex $flop 4] - $low) / $height))}]
                if {$position == $index} {
                    lappend part $flop
                }
            }
            set direction [expr {$index % 2 == 0 ? "-decreasing" : "-increasing"}]
            set part [lsort -integer $direction -index 1 $part]
            set order [concat $order [lsort -integer $direction -index 3 $part]]
        }
        lappend chains $order
    }
    return $chains
}

# clock gate that drives a flop, or nothing
proc clock_gate {flop} {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

# scan flops by clock and power domain
set groups [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set region [$inst getRegion]
    set domain core
    if {$region ne "NULL" && [$region getName] in $POWER_DOMAIN_REGIONS} {
        set domain [$region getName]
    }
    lassign [center $inst] x y
    dict lappend groups "[clock_source $inst] $domain" [list $inst $x $y [clock_gate $inst]]
}

set strip [ord::microns_to_dbu $SCAN_STRIP]
set report {}
set stitched 0
foreach {clock count first_index} $SCAN_CHAINS {
    set key "$clock core"
    if {![dict exists $groups $key]} {
        error "flow: no scan flops on $clock"
    }
    set chains [order_chains [dict get $groups $key] $count $strip]
    dict unset groups $key
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops {}
        foreach item [lindex $chains $chain] {
            lappend flops [lindex $item 0]
        }
        if {[llength $flops] > $SCAN_MAX_LENGTH} {
            error "flow: chain [expr {$first_index + $chain}] holds [llength $flops] flops, over $SCAN_MAX_LENGTH"
        }
        set last [expr {[llength $flops] - 1}]
        for {set swap $last} {$swap > 0 && [is_first_stage [lindex $flops $swap]]} {incr swap -1} {}
        if {$swap != $last} {
            set end [lindex $flops $swap]
            set flops [lreplace $flops $swap $swap]
            lappend flops $end
        }

        set port [expr {$first_index + $chain}]
        set scan_in [[$block findBTerm "$SCAN_IN_PORT\[$port\]"] getNet]
        [[lindex $flops 0] findITerm SI] connect $scan_in
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set previous [lindex $flops [expr {$index - 1}]]
            set output [$previous findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$previous getName]"]
                $output connect $net
            }
            [[lindex $flops $index] findITerm SI] connect $net
        }

        # last flop to the port through a buffer, in place of the tie cell
        set tail [lindex $flops end]
        set tail_net [[$tail findITerm QN] getNet]
        if {$tail_net eq "NULL"} {
            set tail_net [odb::dbNet_create $block "scan_link_[$tail getName]"]
            [$tail findITerm QN] connect $tail_net
        }
        set out_term [$block findBTerm "$SCAN_OUT_PORT\[$port\]"]
        set old_net [$out_term getNet]
        $out_term disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$port"]
        $out_term connect $out_net
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $SCAN_OUT_BUFFER] "scan_out_buf_$port"]
        [$buffer findITerm A] connect $tail_net
        [$buffer findITerm Y] connect $out_net
        lassign [center $tail] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        incr stitched [llength $flops]
        lappend report [format "%2d %-10s %4d %s %s" $port $clock [llength $flops] \
            [[lindex $flops 0] getName] [$tail getName]]
    }
}

foreach key [dict keys $groups] {
    puts "flow: [llength [dict get $groups $key]] scan flops on $key belong to no chain"
}
if {[dict size $groups]} {
    error "flow: scan flops left out of the chains"
}
global_connect

set channel [open $results/reports/scan_chains.rpt w]
puts $channel "chain clock length first last"
puts $channel [join $report \n]
close $channel
puts "flow: $stitched flops stitched"
save_stage 8_scan_stitch
