# failing ends, the worst path to each, at both corners
set misses [dict create]
foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        if {$slack >= 0} {
            continue
        }
        if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 0]} {
            dict set misses $name [list $slack $corner $pin [get_property $end points]]
        }
    }
}

# free spares: inputs on their island's tie nets and outputs open
proc free_spares {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare(\\d+)_${kind}\\d+\$" [$inst getName] -> island]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list spare${island}_lo spare${island}_hi])} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest {candidates point taken reach count} {
    lassign $point x y
    set ranked {}
    foreach inst $candidates {
        if {[$inst getName] in $taken} {
            continue
        }
        lassign [centre_of $inst] spare_x spare_y
        set far [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$far <= $reach} {
            lappend ranked [list $far $inst]
        }
    }
    return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Each stage in front of a failing pin (a spare buffer or two spare inverters) with its detour costs up to
# about 30 ps of setup at the slow corner, so an end takes a chain only where setup has that room for each stage.
set setup_cost 30.0

# stages an end needs: one in the first round, then as many as the gain of the round before says
proc stages_needed {slack before} {
    if {![llength $before]} {
        return 1
    }
    lassign $before slack_before count_before
    set gain [expr {($slack - $slack_before) / $count_before}]
    if {$gain <= 1.0} {
        return 0
    }
    return [expr {int(ceil((1.0 - $slack) / $gain))}]
}

set gains [dict create]
if {[file exists $last_round]} {
    set channel [open $last_round]
    foreach line [split [string trim [read $channel]] "\n"] {
        dict set gains [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
}

set free_buffers [free_spares buf]
set free_inverters [free_spares inv]
set next_round [expr {$hold_round + 1}]
set commands {}
set taken {}
set ends {}
set spare_lines {}
set lacking {}
set report_lines [list "round $next_round: [dict size $misses] ends miss hold (worst $hold_misses ps),\
    free buffers [llength $free_buffers], inverters [llength $free_inverters]"]
foreach name [dict keys $misses] {
    lassign [dict get $misses $name] slack corner pin points
    set where "$name ([format %.1f $slack] ps at $corner)"
    set ours 0
    foreach point $points {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne "" && [get_full_name $net] in $touched_names} {
            set ours 1
        }
    }
    if {!$ours} {
        error "eco: hold miss at $where lies on no net that the change touched: stop"
    }
    set before [expr {[dict exists $gains $name] ? [dict get $gains $name] : {}}]
    set count [stages_needed $slack $before]
    if {$count == 0} {
        error "eco: hold miss at $where gained nothing from the spares of round $hold_round: stop"
    }
    set setup [end_slack max $slow_corner -to $pin]
    if {$setup eq "none" || $setup < $count * $setup_cost} {
        error "eco: hold miss at $where needs $count stages, which $setup ps of setup at $slow_corner cannot carry: stop"
    }
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL"} {
        error "eco: hold miss at $where, which is no cell pin: stop"
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set point [centre_of $inst]

    # the nearest stage each time: a spare buffer, or a pair of spare inverters as near as it
    set chain {}
    set stages 0
    while {$stages < $count} {
        set buffer [nearest $free_buffers $point $taken $hold_reach 1]
        set pair [nearest $free_inverters $point $taken $hold_reach 2]
        if {[llength $pair] < 2} {
            set pair {}
        }
        if {[llength $buffer] && (![llength $pair] || [lindex $buffer 0 0] <= [lindex $pair end 0])} {
            set stage [list [list buf {*}[lindex $buffer 0]]]
        } elseif {[llength $pair]} {
            set stage [lmap item $pair {list inv {*}$item}]
        } else {
            break
        }
        foreach item $stage {
            lappend chain $item
            lappend taken [[lindex $item 2] getName]
        }
        incr stages
    }
    if {$stages < $count} {
        lappend lacking "$where needs $count, finds $stages"
        continue
    }

    # the chain from the failing net to the pin, the nearest spare last; its inverters come in pairs, so it
    # keeps the polarity
    set from [$net getName]
    lappend commands [list eco_touched $from]
    set index 0
    foreach item [lsort -real -decreasing -index 1 $chain] {
        lassign $item kind far spare
        set spare_name [$spare getName]
        set to eco_hold_${next_round}_[llength $ends]_$index
        foreach spare_pin [$spare getITerms] {
            if {[$spare_pin isInputSignal] && [$spare_pin getNet] ne "NULL"} {
                lappend commands [list eco_touched [[$spare_pin getNet] getName]]
                lappend commands [list eco_connect $spare_name [[$spare_pin getMTerm] getName] $from]
            }
        }
        lappend commands [list eco_net $to] [list eco_connect $spare_name Y $to] [list eco_touched $to]
        lappend spare_lines "$next_round $spare_name $kind $name [format %.1f $far]"
        lappend report_lines "  [format %-40s $name] [format %6.1f $slack] ps at $corner, setup $setup ps at\
            $slow_corner: $spare_name ([format %.1f $far] um) on $from"
        set from $to
        incr index
    }
    lappend commands [list eco_connect [$inst getName] [[$iterm getMTerm] getName] $from]
    lappend ends [list $name $slack $stages]
}
if {[llength $lacking]} {
    error "eco: too few free spare buffers or inverter pairs within $hold_reach um of the ends that miss hold:\
        [join [lrange $lacking 0 4] {; }]: stop"
}

# the next round's patch, laid onto this layout by the same script
set channel [open $hold_report a]
puts $channel [join $report_lines "\n"]
close $channel
set channel [open $hold_spares a]
puts $channel [join $spare_lines "\n"]
close $channel
set channel [open $results/hold_$next_round.tcl w]
puts $channel [join $commands "\n"]
close $channel
set channel [open $results/hold_$next_round.ends w]
puts $channel [join $ends "\n"]
close $channel
puts "eco: hold round $next_round: [llength $ends] ends to repair with [llength $taken] spares\
    ([join [lmap item $ends {format "%s %.1f ps" [lindex $item 0] [lindex $item 1]}] {, }])"
