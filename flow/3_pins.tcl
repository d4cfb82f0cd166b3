source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros

# pin order from the floorplan, one port a row
set order [open $results/pins.csv]
set header [gets $order]
if {$header ne "name,edge,layer,order,x,y"} {
    error "flow: $results/pins.csv starts with '$header'"
}
set placed 0
while {[gets $order line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        error "flow: pins.csv row '$line' has [llength $fields] fields"
    }
    lassign $fields name edge layer position x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
}
close $order
puts "flow: $placed pins placed from pins.csv"

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced
    }
}
if {$unplaced} {
    error "flow: $unplaced ports have no pin"
}

save_stage 3_pins
