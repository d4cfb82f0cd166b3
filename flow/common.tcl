set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow_dir/settings/$design.tcl

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr/$design"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$design.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/$PLATFORM
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
file mkdir $results/reports

proc liberty_files {corner} {
    global platform_dir VT_LIST MACRO_CELLS BLOCK_LIBS results
    set files {}
    foreach vt $VT_LIST {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set matches [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
            lappend files [lindex $matches 0]
        }
    }
    foreach cell $MACRO_CELLS {
        lappend files $platform_dir/lib/NLDM/$cell.lib
    }
    foreach file $BLOCK_LIBS {
        lappend files [string map [list CORNER [string tolower $corner]] [subst $file]]
    }
    return $files
}

proc read_physical {} {
    global platform_dir VT_LIST MACRO_CELLS BLOCK_LEFS results
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $VT_LIST {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell $MACRO_CELLS {
        read_lef $platform_dir/lef/$cell.lef
    }
    foreach file $BLOCK_LEFS {
        read_lef [subst $file]
    }
}

proc read_timing {corner} {
    foreach file [liberty_files $corner] {
        if {[file exists $file]} {
            read_liberty $file
        } else {
            puts "flow: no timing view $file"
        }
    }
}

proc apply_constraints {} {
    global sdc_file platform_dir DONT_USE_CELLS
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    if {[info exists ::EXTRA_LAYER_RC]} {
        foreach {layer resistance} $::EXTRA_LAYER_RC {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
    set_dont_use $DONT_USE_CELLS
}

proc load_stage {name} {
    global results CORNER_SLOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    read_db $results/$name.odb
    read_timing $CORNER_SLOW
    apply_constraints
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "flow: saved $name"
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$pattern*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

set report_files {}

proc report_to {file command} {
    global results report_files
    set path $results/reports/$file
    if {$path ni $report_files} {
        close [open $path w]
        lappend report_files $path
    }
    tee -file $path -append $command
}

# Clock gates are sized by the flops behind them, so that a gate drives its bank as a leaf buffer would.
proc size_clock_gates {} {
    global CLOCK_GATE_SIZES
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        foreach {limit cell} $CLOCK_GATE_SIZES {
            if {$sinks <= $limit} {
                if {$cell ne [[$inst getMaster] getName]} {
                    $inst swapMaster [[ord::get_db] findMaster $cell]
                    incr sized
                }
                break
            }
        }
    }
    puts "flow: $sized clock gates sized"
}
