source [file join [file dirname [info script]] top_common.tcl]

load_corners 9_detail_place
set block [ord::get_db_block]

# A buffer stands between each port and the logic it meets, clock ports aside. Buffers that placement
# already put there are kept too, because repair would otherwise take some out again on paths with slack
# to spare.
set buffered 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $CLOCK_PORTS || $net eq "NULL"} {
        continue
    }
    set buffers {}
    set bare 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        } else {
            set bare 1
        }
    }
    if {$bare} {
        set_dont_touch [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [$net getName]] -buffer_name port_buf]
        incr buffered
    } else {
        foreach buffer $buffers {
            $buffer setDoNotTouch 1
            incr kept
        }
    }
}
puts "flow: $buffered ports buffered, $kept port buffers kept"
detailed_placement

size_clock_gates

# The lanes' clock branch is kept off the clock net while the tree is built, so that the tree builder
# balances the hub's registers alone. With the lanes as sinks it balanced them at SS only, from the max clock
# tree path of their views, and the lanes ran 23 ps behind the hub at FF.
set clock_net [$block findNet core_clk]
set lane_iterms [lmap pin $LANE_BRANCH_PINS {$block findITerm $pin}]
foreach iterm $lane_iterms {
    $iterm disconnect
}
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER

# lanes' branch from the clock port, with a buffer beside lane 1's gate to drive the way to its lane
set hub_pins [lmap iterm [$clock_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
foreach iterm $lane_iterms {
    $iterm connect $clock_net
}
set lane_buffer [insert_buffer -buffer_cell $LANE_CLOCK_BUFFER -load_pins [get_pins $LANE_BRANCH_PINS] \
    -buffer_name lane_clock -net_name lane_clock]
set micron [$block getDbUnitsPerMicron]
foreach pin $LANE_CLOCK_PINS {
    if {$pin ni $LANE_BRANCH_PINS} {
        set gate [[[$block findITerm $pin] getNet] getFirstOutput]
        set location [lmap value [[$gate getInst] getLocation] {expr {double($value) / $micron}}]
        insert_buffer -buffer_cell $LANE_CLOCK_BUFFER -load_pins [get_pins $pin] -location $location \
            -buffer_name lane_clock -net_name lane_clock
    }
}

# Port delays are read again, now from the tree's mean arrival. This also sources the platform's wire
# values, so the clock wire estimate is set once more.
set ::clock_tree_built 1
apply_constraints
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lanes against each other, then against the hub, at both corners
lassign $LANE_CLOCK_PINS lane0 lane1
lassign [balance_branches [list pin_offsets $lane1 $lane0] $lane1 $lane0] added offsets
puts "flow: lane 1 minus lane 0 [dict map {corner value} $offsets {format %.1f $value}] ps with $added delay buffers"
puts "flow: lanes minus hub [dict map {corner value} [lane_clock_offsets] {format %.1f $value}] ps before balancing"
lassign [balance_branches lane_clock_offsets [list [get_full_name $lane_buffer]/A] $hub_pins] added offsets
puts "flow: lanes minus hub [dict map {corner value} $offsets {format %.1f $value}] ps with $added delay buffers"
detailed_placement

# port delays again, from the balanced tree
apply_constraints
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_to clock_tree.rpt {report_clock_latency}
report_to clock_tree.rpt {report_clock_skew -setup}
report_to clock_tree.rpt {report_clock_skew -hold}
report_corners clock_tree.rpt

# slew and load, then setup and hold
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners clock_tree.rpt
report_to clock_tree.rpt {report_clock_skew -setup}
save_stage 10_clock_tree
