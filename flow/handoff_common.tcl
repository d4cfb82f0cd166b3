source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set output $::env(HANDOFF_OUT)

# OpenSTA passes no clock through an ICG whose ENA or SE is held at 1, which would stop lane 1 in
# shift. The ICGs' clock arcs are read without their when condition, from a copy, as sign-off reads them.
proc read_timing_views {corner} {
    global results
    file mkdir $results/liberty
    foreach file [liberty_files $corner] {
        if {[string match "*_SEQ_*.lib" [file tail $file]]} {
            set stream [open $file]
            set text [read $stream]
            close $stream
            set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text "" text]
            if {!$removed} {
                error "handoff: no ICG clock arc with a when condition in $file"
            }
            # sessions run side by side, so each writes its own copy and renames it into place
            set file $results/liberty/[file tail $file]
            set stream [open $file.[pid] w]
            puts -nonewline $stream $text
            close $stream
            file rename -force $file.[pid] $file
        }
        read_liberty $file
    }
}

# the top's final netlist with the lane's timing view, and its parasitics
proc read_top {corner} {
    global signoff_dir DESIGN_NAME
    read_physical
    read_timing_views $corner
    read_verilog $signoff_dir/layout/final.v
    link_design $DESIGN_NAME
    read_spef $signoff_dir/parasitics/$corner.spef
}
