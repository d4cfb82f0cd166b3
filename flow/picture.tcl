set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform_dir/lef/fakeregfile_*.lef] [split $::env(PICTURE_LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# spare islands drawn as M9 obstructions, in this session only
set islands [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare\d+)_} [$inst getName] -> island]} {
        set box [$inst getBBox]
        dict lappend islands $island [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
dict for {island coordinates} $islands {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $coordinates {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set margin [ord::microns_to_dbu 1.0]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M9] [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

# After an ECO, only the rerouted nets keep their wires and each used spare or new cell gets a box on M8, so
# the change can be seen against the whole layout (this session only).
if {[info exists ::env(PICTURE_PATCH)] && $::env(PICTURE_PATCH) ne ""} {
    set used [dict create]
    set touched [dict create]
    set patch [open $::env(PICTURE_PATCH)]
    while {[gets $patch line] >= 0} {
        if {[regexp {^eco_connect \{(spare[^\}]*)\}} $line -> name] || [regexp {^eco_cell \{([^\}]*)\}} $line -> name]} {
            dict set used $name 1
        } elseif {[regexp {^eco_touched \{([^\}]*)\}} $line -> name]} {
            dict set touched $name 1
        }
    }
    close $patch
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set margin [ord::microns_to_dbu 2.0]
    set missing 0
    foreach name [dict keys $used] {
        set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
        if {$inst eq "NULL"} {
            incr missing
            continue
        }
        set box [$inst getBBox]
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M8] [expr {[$box xMin] - $margin}] \
            [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
    puts "picture: [dict size $used] used spares or new cells ($missing of them no longer in the layout), [dict size $touched] rerouted nets"
}

save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
