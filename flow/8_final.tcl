set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
# The typical corner is loaded for the reports, because the clock pin slew
# is judged there.
open_stage 8_final 7_eco.odb {slow typ fast}

# deliverables
# The DEF is written before extraction, which drops the router's patches.
write_db $build/8_final.odb
file copy -force $build/8_final.odb $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing
# The rules are nominal. Sign-off takes their capacitance 12% up at the slow
# corner and 12% down at the fast one, and so does each SPEF here.
source $flow/rc.tcl
extract_corners final {slow 1.12 typ 1.0 fast 0.88}
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]

file delete $reports/summary.rpt $reports/clock_tree.rpt
corner_summary $reports/summary.rpt "final, extracted"
report_clock_tree $reports/clock_tree.rpt "final, extracted"

file delete $reports/skew.rpt $reports/latency.rpt
report_corner_paths
foreach corner {slow typ fast} {
    report_clock_skew -setup -scenes $corner >> $reports/skew.rpt
    report_clock_latency -scenes $corner >> $reports/latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# clock pin slew at the typical corner
set typical [get_scenes typ]
set slews {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    lappend slews [list [$vertex slew_scenes_string rise $typical max 0 3] [get_full_name $pin]]
}
set slews [lsort -real -index 0 -decreasing $slews]
set out [open $reports/clock_slew.rpt w]
foreach entry [lrange $slews 0 9] {
    puts $out [format "%6.3f  %s" {*}$entry]
}
close $out

check_antennas -report_file $reports/antenna.rpt
check_placement -verbose
report_design_area > $reports/area.rpt

# picture
set box [$block getDieArea]
set die [list 0 0 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [subst {
    gui::set_display_controls {Misc/Instances/Names} visible false
    save_image -area {$die} -width 800 $reports/layout.png
}] false
