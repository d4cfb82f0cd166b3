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

save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
