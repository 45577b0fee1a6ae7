set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set root [file dirname $flow]
set_thread_count $threads

read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $build/views/tof_ranging_slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/tof_ranging_slow_1p08V_125C.spef

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "risk figures: [$net getName] has no wire"
    }
    return [expr {double([tcl::mathop::+ {*}[drt::route_layer_lengths $wire]]) / $::dbu}]
}

set out [open $root/runs/risk_figures.rpt w]
puts $out "Risk figures of the layout at the slow corner (1.08 V, 125 C)"
puts $out "Written by flow/risk_figures.tcl from final.odb and the slow SPEF view."
puts $out ""

# accumulate loop
set accumulators {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.acc\[\d+\]_reg$} [string map {\\ ""} [$inst getName]]]} {
        lappend accumulators [get_cells [$inst getName]]
    }
}
if {[llength $accumulators] == 0} {
    error "risk figures: no accumulator registers"
}
set path [lindex [find_timing_paths -path_delay max -from $accumulators -to $accumulators -sort_by_slack] 0]
set length 0.0
set stages 0
foreach pin [[$path path] pins] {
    if {[get_property $pin direction] eq "output"} {
        set length [expr {$length + [wire_length [sta::sta_to_db_net [get_nets -of_objects $pin]]]}]
        incr stages
    }
}
puts $out [format "accumulate loop: worst slack %.3f ns, %d stages, %.0f um of wire on the worst path" \
    [get_property $path slack] $stages $length]

# broadcast from the read-back to the lanes
set longest 0.0
set total 0.0
set nets 0
foreach inst [$block getInsts] {
    if {![regexp {^u_readback\.window\[\d+\]_reg$} [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    set length [wire_length $net]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    incr nets
}
if {$nets == 0} {
    error "risk figures: no window registers in the read-back"
}
set lane_inputs [get_pins -quiet {g_lane*.u_lane.sample*/D}]
if {[llength $lane_inputs] == 0} {
    error "risk figures: no sample registers in the lanes"
}
set worst 1e9
foreach pin $lane_inputs {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
}
puts $out [format "broadcast: %d window nets, %.0f um of wire, longest %.0f um; worst setup slack at the lane sample registers %.3f ns" \
    $nets $total $longest $worst]

# cell density beside the SRAM rows, over the width of the macro columns
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rows [$inst getBBox]
    }
}
set bottoms [lsort -unique -integer [lmap box $rows {$box yMin}]]
set tops [lsort -unique -integer [lmap box $rows {$box yMax}]]
set left [lindex [lsort -integer [lmap box $rows {$box xMin}]] 0]
set right [lindex [lsort -integer [lmap box $rows {$box xMax}]] end]
set bands [list \
    "channel N" [lindex $tops 2] [lindex $bottoms 3] \
    "centre band" [lindex $tops 1] [lindex $bottoms 2] \
    "channel S" [lindex $tops 0] [lindex $bottoms 1]]
foreach {name low high} $bands {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] >= $left && [$box xMax] <= $right} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set span [expr {double($high - $low) * ($right - $left)}]
    puts $out [format "%-12s %6.1f um high, cells %5.1f%% of its area" $name \
        [expr {double($high - $low) / $dbu}] [expr {100.0 * $area / $span}]]
}
close $out
puts [read [open $root/runs/risk_figures.rpt]]
