# Cell fill of each floorplan region of a placed database, by cell origin,
# over the row area inside the region.
set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] $box
    }
}
set macro_rows [lsort -integer -decreasing [dict keys $rows]]
if {[llength $macro_rows] != 4} {
    error "region fill: found [llength $macro_rows] macro rows, not 4"
}
lassign [lsort -integer -index 0 [lmap box [dict get $rows [lindex $macro_rows 0]] {list [$box xMin] [$box xMax]}]] west east
set macro_height [[lindex [dict get $rows [lindex $macro_rows 0]] 0] getDY]
set x0 [$core xMin]
set x1 [$core xMax]
lassign $macro_rows row1 row2 row3 row4
set regions [list \
    "west strip"  $x0 [$core yMin] [lindex $west 0] [$core yMax] \
    "channel N"   [lindex $west 0] [expr {$row2 + $macro_height}] [lindex $east 1] $row1 \
    "centre band" [lindex $west 0] [expr {$row3 + $macro_height}] [lindex $east 1] $row2 \
    "channel S"   [lindex $west 0] [expr {$row4 + $macro_height}] [lindex $east 1] $row3 \
    "east region" [lindex $east 1] [$core yMin] $x1 [$core yMax]]

set out [open $::env(REGION_REPORT) w]
puts $out [format "%-12s %9s %9s %9s %11s %6s" region x0 y0 x1 y1 fill]
foreach {name rx0 ry0 rx1 ry1} $regions {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $rx1) - max([$box xMin], $rx0)}]
        set dy [expr {min([$box yMax], $ry1) - max([$box yMin], $ry0)}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + double($dx) * $dy}]
        }
    }
    puts $out [format "%-12s %9.2f %9.2f %9.2f %11.2f %5.1f%%" $name [expr {double($rx0) / $dbu}] \
        [expr {double($ry0) / $dbu}] [expr {double($rx1) / $dbu}] [expr {double($ry1) / $dbu}] \
        [expr {$row_area > 0 ? 100 * $cells / $row_area : 0}]]
}
close $out
puts [read [open $::env(REGION_REPORT)]]
