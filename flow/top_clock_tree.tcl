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

# The lanes' clock pins are sinks like the hub's flops. The tree builder reads each lane's insertion delay
# from the max_clock_tree_path arc of its timing view, so the lane pins are reached that much earlier.
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
detailed_placement

# Port delays are read again, now from the tree's mean arrival. This also sources the platform's wire
# values, so the clock wire estimate is set once more.
set ::clock_tree_built 1
apply_constraints
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_propagated_clock [all_clocks]
hold_outputs_for_flat_timing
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
