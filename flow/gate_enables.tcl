set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set_thread_count $threads

set design $::env(GATE_ODB)
set sdc $::env(GATE_SDC)
set report $::env(GATE_REPORT)
set lead [expr {[info exists ::env(GATE_LEAD)] ? $::env(GATE_LEAD) : 0.74}]
set required [expr {[info exists ::env(GATE_SLACK)] ? $::env(GATE_SLACK) : 0.35}]
set added_pattern [expr {[info exists ::env(GATE_NEW)] ? $::env(GATE_NEW) : ""}]

define_corners slow
read_liberty -corner slow $cell_lib(slow)
read_liberty -corner slow $sram_lib(slow)
read_db $design
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gates [string map {\\ ""} [$inst getName]]
    }
}
if {[llength $gates] == 0} {
    error "gate_enables: no clock gates in $design"
}

# Without a tree, each gate's clock pin is set early by the lead that its
# own branch gives it after the tree, which ideal clocks cannot show.
source $flow/tree_clocks.tcl
set buffered [read_sdc_for_tree $block $sdc]
source $flow/rc.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$buffered} {
    set basis "propagated clocks"
} else {
    foreach gate $gates {
        set_clock_latency -[format %.3f $lead] [get_pins $gate/CLK]
    }
    set basis "ideal clocks, gate clock pins $lead ns early"
}
if {[info exists ::env(GATE_SPEF)]} {
    read_spef $::env(GATE_SPEF)
    append basis ", extracted wires"
} else {
    estimate_parasitics -placement
    append basis ", placement estimates"
}

# enable slack of each gate
set rows {}
set failures 0
foreach gate $gates {
    set pin [get_pins $gate/GATE]
    set slack ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        if {$slack eq "" || [get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
        }
    }
    if {$slack eq ""} {
        error "gate_enables: no timed path to $gate/GATE"
    }
    set added [expr {$added_pattern ne "" && [regexp $added_pattern $gate]}]
    if {$added && $slack < $required} {
        incr failures
    }
    lappend rows [list $slack $gate $added $start]
}

set out [open $report w]
puts $out "clock gate enables, slow corner, $basis"
puts $out [format "%-52s %-4s %8s  %s" gate new slack from]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack gate added start
    puts $out [format "%-52s %-4s %8.3f  %s" $gate [expr {$added ? "yes" : ""}] $slack $start]
}
puts $out "new gates under $required ns: $failures"
close $out
if {$failures > 0} {
    error "gate_enables: $failures new gate enables under $required ns, see $report"
}
