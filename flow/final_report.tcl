set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set root [file dirname $flow]
set_thread_count $threads

read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_db $build/final.odb
set block [ord::get_db_block]
set spef $build/views/tof_ranging_slow_1p08V_125C.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# A set_load after the first read is timed only once the SPEF is read again.
read_spef $spef

# accumulators of the correlator lanes
set accumulators {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.acc\[\d+\]_reg$} [string map {\\ ""} [$inst getName]]]} {
        lappend accumulators [get_cells [$inst getName]]
    }
}
set lanes [expr {[llength $accumulators] / 40}]
if {$lanes == 0 || [llength $accumulators] != 40 * $lanes} {
    error "final report: found [llength $accumulators] accumulator bits, not 40 for each lane"
}

set report [expr {[info exists ::env(LOOP_REPORT)] ? $::env(LOOP_REPORT) : "$root/runs/accumulate_loop.rpt"}]
set out [open $report w]
puts $out "Accumulate loop of the correlator lanes at the slow corner (1.08 V, 125 C)"
puts $out "Written by flow/final_report.tcl from final.odb, constraints/func.sdc and extracted parasitics."
puts $out ""
close $out

tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_latency -digits 3}

set paths [find_timing_paths -path_delay max -from $accumulators -to $accumulators \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "final report: no path from accumulator to accumulator"
}
set worst [get_property [lindex $paths 0] slack]
set out [open $report a]
puts $out [format "%d accumulator bits in %d lanes, the 20 worst endpoints, worst slack %.3f ns" \
    [llength $accumulators] $lanes $worst]
puts $out ""
close $out
report_checks -path_delay max -from $accumulators -to $accumulators -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report

if {$worst < 0} {
    error [format "final report: the accumulate loop misses setup by %.3f ns, see %s" [expr {-$worst}] $report]
}
puts [format "accumulate loop: worst slack %.3f ns" $worst]
