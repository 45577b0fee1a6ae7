set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# release 1.1 with the cells that the ECO added highlighted, over the whole
# die and over the patch's area
read_db $build/eco/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/eco/reports/eco

set added {}
set in [open $reports/cells.rpt]
while {[gets $in line] >= 0} {
    lappend added [lindex $line 0]
}
close $in
if {[llength $added] == 0} {
    error "eco picture: $reports/cells.rpt lists no cell"
}

set box [$block getDieArea]
set die [list 0 0 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
set low_x [$box xMax]
set low_y [$box yMax]
set high_x 0
set high_y 0
foreach name $added {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco picture: $name is not in the layout"
    }
    set cell [$inst getBBox]
    set low_x [expr {min($low_x, [$cell xMin])}]
    set low_y [expr {min($low_y, [$cell yMin])}]
    set high_x [expr {max($high_x, [$cell xMax])}]
    set high_y [expr {max($high_y, [$cell yMax])}]
}
set margin [expr {20 * $dbu}]
set patch_area [list [expr {($low_x - $margin) / $dbu}] [expr {($low_y - $margin) / $dbu}] \
    [expr {($high_x + $margin) / $dbu}] [expr {($high_y + $margin) / $dbu}]]

# Names are glob patterns to select, so a bit index is matched by a
# wildcard. Clock buffers take the second highlight colour.
set selections {}
foreach name $added {
    set group [expr {[string match clkbuf_eco_* $name] ? 1 : 0}]
    append selections "select -type Inst -name {[string map {[ * ] *} $name]} -highlight $group\n"
}
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [subst {
    gui::set_display_controls {Misc/Instances/Names} visible false
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    $selections
    save_image -area {$die} -width 800 $reports/layout.png
    save_image -area {$patch_area} -width 800 $reports/patch.png
}] false
