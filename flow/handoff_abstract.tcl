source [file join [file dirname [info script]] common.tcl]

set output $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_FLOORPLAN)

set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set abstract $results/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# power pins, each pad's footprint on its own net's M9 straps
set half [expr {$BUMP_PAD / 2.0}]
set pads {}
foreach bump $bumps {
    lassign $bump net_name x y
    set left [ord::microns_to_dbu [expr {$x - $half}]]
    set bottom [ord::microns_to_dbu [expr {$y - $half}]]
    set right [ord::microns_to_dbu [expr {$x + $half}]]
    set top [ord::microns_to_dbu [expr {$y + $half}]]
    set rects {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set piece [list [expr {max([$box xMin], $left)}] [expr {max([$box yMin], $bottom)}] \
                [expr {min([$box xMax], $right)}] [expr {min([$box yMax], $top)}]]
            if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
                lappend rects $piece
            }
        }
    }
    if {![llength $rects]} {
        error "handoff: no $net_name strap under the pad at $x $y"
    }
    lappend pads [list $net_name $rects]
}

# M9 outside the pads stays an obstruction
proc subtract {rect hole} {
    lassign $rect x1 y1 x2 y2
    lassign $hole h1 v1 h2 v2
    if {$h1 >= $x2 || $h2 <= $x1 || $v1 >= $y2 || $v2 <= $y1} {
        return [list $rect]
    }
    set pieces {}
    set low [expr {max($y1, $v1)}]
    set high [expr {min($y2, $v2)}]
    if {$v1 > $y1} { lappend pieces [list $x1 $y1 $x2 $v1] }
    if {$v2 < $y2} { lappend pieces [list $x1 $v2 $x2 $y2] }
    if {$h1 > $x1} { lappend pieces [list $x1 $low $h1 $high] }
    if {$h2 < $x2} { lappend pieces [list $h2 $low $x2 $high] }
    return $pieces
}

set blocked {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach pad $pads {
    foreach hole [lindex $pad 1] {
        set remaining {}
        foreach rect $blocked {
            lappend remaining {*}[subtract $rect $hole]
        }
        set blocked $remaining
    }
}

proc lef_rect {rect} {
    format "RECT %s %s %s %s ;" {*}[lmap value $rect {ord::dbu_to_microns $value}]
}

# The abstract keeps its signal pins and its obstructions on M1 to M8. Its power pins span the
# whole grid and go, with the vias only they used.
set stream [open $abstract]
set lines [split [read $stream] \n]
close $stream

set supplies {VDD VDD_L1 VSS}
set head {}
set macro {}
set signal_pins {}
set obstructions {}
set section head
set layer ""
foreach line $lines {
    switch -regexp -matchvar words -- $line {
        {^VIA (\S+)} { set section via }
        {^END (\S+)$} {
            if {$section eq "via"} {
                set section head
                continue
            }
        }
        {^MACRO } { set section macro }
        {^  PIN (\S+)} {
            set section [expr {[lindex $words 1] in $supplies ? "power" : "signal"}]
        }
        {^  OBS} { set section obs; continue }
    }
    switch $section {
        head {
            if {$line ne "" || [lindex $head end] ne ""} {
                lappend head $line
            }
        }
        macro {
            if {![string match "END *" $line]} {
                lappend macro $line
            }
        }
        signal { lappend signal_pins $line }
        obs {
            if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
                continue
            }
            if {[regexp {^\s+RECT } $line] && [regexp {^M[1-8]$} $layer]} {
                lappend obstructions [list $layer [string trim $line]]
            }
        }
    }
}

set placed [llength [lsearch -all -regexp $signal_pins {^  PIN }]]
set ports [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {$placed != $ports} {
    error "handoff: the abstract has $placed signal pins for $ports ports"
}

set stream [open $output w]
puts $stream [join $head \n]
puts $stream [join $macro \n]
puts $stream [join $signal_pins \n]
foreach net_name $supplies {
    puts $stream "  PIN $net_name"
    puts $stream "    DIRECTION INOUT ;"
    puts $stream "    USE [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}] ;"
    foreach pad $pads {
        lassign $pad name rects
        if {$name ne $net_name} {
            continue
        }
        puts $stream "    PORT"
        puts $stream "      LAYER M9 ;"
        foreach rect $rects {
            puts $stream "        [lef_rect $rect]"
        }
        puts $stream "    END"
    }
    puts $stream "  END $net_name"
}
puts $stream "  OBS"
set current ""
foreach item $obstructions {
    lassign $item layer rect
    if {$layer ne $current} {
        puts $stream "    LAYER $layer ;"
        set current $layer
    }
    puts $stream "      $rect"
}
puts $stream "    LAYER M9 ;"
foreach rect $blocked {
    puts $stream "      [lef_rect $rect]"
}
puts $stream "  END"
puts $stream "END $DESIGN_NAME"
puts $stream "END LIBRARY"
close $stream
puts "handoff: wrote $output with $placed signal pins, [llength $pads] pads and [llength $blocked] M9 obstructions"

# The same pads as pins of the database, so that the GDS carries their shapes and labels.
foreach pad $pads {
    lassign $pad net_name rects
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $rects {
        odb::dbBox_create $bpin $m9 {*}$rect
    }
    $bpin setPlacementStatus FIRM
}
write_def $::env(HANDOFF_DEF)
puts "handoff: wrote $::env(HANDOFF_DEF)"
