set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
open_stage 5_cts 5_cts.odb {slow fast}

set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]
source $flow/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach scene [sta::scenes] {
    set_wire_rc -corner $scene -clock -layer Metal4
}
set_dont_use $::env(SYNTH_DONT_USE)
estimate_parasitics -placement

set summary $reports/power_recovery.rpt
file delete $summary
corner_summary $summary "timing closed"
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set area_before [sta::format_area [rsz::design_area] 0]

# downsizing
# Cells are made smaller only where the path keeps the margin, because
# extraction read long nets with weak drivers up to 0.37 ns slower than the
# placement estimate (run r21).
set margin [expr {[info exists ::env(POWER_RECOVERY_MARGIN)] ? $::env(POWER_RECOVERY_MARGIN) : 0.6}]
repair_timing -recover_power 100 -setup_margin $margin -skip_pin_swap
corner_summary $summary "cells downsized, setup margin $margin ns"

# hold held
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
set_case_analysis 0 [get_ports scan_enable]
set_dont_use $::env(SYNTH_DONT_USE)

detailed_placement
check_placement -verbose
write_db $build/5_cts.odb

estimate_parasitics -placement
corner_summary $summary "legalized"
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set out [open $summary a]
puts $out "cells resized $resized, added $added"
puts $out "design area $area_before um2 before, [sta::format_area [rsz::design_area] 0] um2 after"
close $out
puts [read [open $summary]]
