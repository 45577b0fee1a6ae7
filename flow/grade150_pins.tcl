set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set_thread_count $threads
read_db $build/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports/4_place

# release 1.3's pins
# The pin placer puts the pins of each edge by the placement, so a new
# netlist moves them within their edges. The grade keeps release 1.3's
# positions, which the SoC has routed to, and each pin is set back on its
# shape of release 1.3 once the cells are placed.
set positions [file join [file dirname $flow] grade150 pins.txt]
set in [open $positions]
set moved 0
set kept 0
set names {}
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 6} {
        error "pins: cannot read '$line' in $positions"
    }
    lassign $line name layer_name x0 y0 x1 y1
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "pins: $name of $positions is not a port of the block"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: no layer $layer_name for $name"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pins: $name has [llength $pins] pins, not one with one shape"
    }
    set old [lindex [[lindex $pins 0] getBoxes] 0]
    if {[list [$old xMin] [$old yMin] [$old xMax] [$old yMax]] eq $box && [[$old getTechLayer] getName] eq $layer_name} {
        incr kept
    } else {
        odb::dbBPin_destroy [lindex $pins 0]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus PLACED
        incr moved
    }
    lappend names $name
}
close $in

# every signal port must have a position
set missing {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $names} {
        lappend missing [$term getName]
    }
}
if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports without a position in $positions: [lrange $missing 0 4]"
}

write_db $build/4_place.odb
set out [open $reports/pins.rpt w]
puts $out "pins set to release 1.3's shapes: $moved moved, $kept already there, [llength $names] in all"
close $out
puts "pins: $moved moved, $kept already there"
