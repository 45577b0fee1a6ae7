set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set_thread_count $threads

set design $::env(CLASS_ODB)
set sdc $::env(CLASS_SDC)
set report $::env(CLASS_REPORT)
set threshold [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.35}]

define_corners slow
read_liberty -corner slow $cell_lib(slow)
read_liberty -corner slow $sram_lib(slow)
read_db $design

source $flow/tree_clocks.tcl
set block [ord::get_db_block]
set buffered [read_sdc_for_tree $block $sdc]
source $flow/rc.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# a routed database with its extraction, else placement estimates
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# register names without bit, lane and bank indices
proc register_class {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/[A-Z_]+(\[\d+\])?$} $name -> instance]} {
        set cell [get_cells $instance]
        set master [get_property $cell ref_name]
        if {[string match RM_* $master]} {
            regsub {\[\d+\]$} $name {*} name
            regsub -all {\[\d+\]} $name {[*]} name
            return $name
        }
        if {[string match sg13g2_slgcp* $master]} {
            regsub -all {\[\d+\]} $instance {[*]} instance
            return "$instance (clock gate)"
        }
        set name $instance
    }
    regsub {_reg$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\[\*\]$} $name {*} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $threshold -sort_by_slack]

set classes [dict create]
foreach path $paths {
    set start [register_class [get_property $path startpoint]]
    set end [register_class [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key [list $start $end]
    if {[dict exists $classes $key]} {
        dict with classes $key {
            incr count
            if {$slack < $worst} {
                set worst $slack
            }
        }
    } else {
        dict set classes $key [dict create count 1 worst $slack]
    }
}

set rows {}
dict for {key value} $classes {
    lappend rows [list {*}$key [dict get $value count] [dict get $value worst]]
}
set out [open $report w]
puts $out [format "endpoints under %.2f ns of slack at slow: %d in %d classes" $threshold [llength $paths] [llength $rows]]
puts $out [format "worst slack %.3f ns, clocks %s, %s" [expr {1e9 * [sta::worst_slack_cmd max]}] \
    [expr {$buffered ? "propagated" : "ideal"}] [expr {[info exists ::env(CLASS_SPEF)] ? "extracted" : "placement estimates"}]]
puts $out ""
puts $out [format "%-58s %-58s %6s %8s" start end count worst]
foreach row [lsort -real -index 3 $rows] {
    lassign $row start end count worst
    puts $out [format "%-58s %-58s %6d %8.3f" $start $end $count $worst]
}
close $out
