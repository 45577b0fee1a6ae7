set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
source $flow/scan.tcl

# release 1.1 from the spliced DEF: the placed patch, every other net's
# wires as in release 1.0, and the ECO's nets as the routing session left
# them
set build $build/eco
set reports $build/reports/eco
set_thread_count $threads
set stage_corners {slow typ fast}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/eco_spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A DEF carries no global connection rules, so those of the power grid
# stage are given again for the fill.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# deliverables
# The same names as the release's final stage, so that the view and check
# rules read this folder as they read the release's.
write_db $build/8_final.odb
file copy -force $build/8_final.odb $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing
source $flow/rc.tcl
extract_corners final {slow 1.12 typ 1.0 fast 0.88}
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]
file delete $reports/final.rpt
corner_summary $reports/final.rpt "release 1.1, extracted"
report_corner_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# insertion of the new flops against the mean of the clk registers
# With both corners loaded, the late arrival is the slow corner's and the
# early arrival the fast corner's.
set new_pins [get_pins u_registers.amplitude_min*_reg/CLK]
if {[llength $new_pins] != 16} {
    error "eco: found [llength $new_pins] new flops, not 16"
}
set out [open $reports/insertion.rpt w]
puts $out "corner  new flops min  max  mean   clk registers mean"
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set sum [expr {$sum + [get_property $pin $property]}]
        incr count
    }
    set arrivals [lmap pin $new_pins {get_property $pin $property}]
    set new_sum 0.0
    foreach arrival $arrivals {
        set new_sum [expr {$new_sum + $arrival}]
    }
    puts $out [format "%-6s  %6.3f  %6.3f  %6.3f   %6.3f" $corner [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [expr {$new_sum / [llength $arrivals]}] [expr {$sum / $count}]]
}
close $out

proc count_lines {file} {
    set in [open $file]
    set text [string trim [read $in]]
    close $in
    return [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
set out [open $reports/final.rpt a]
puts $out "nets routed [expr {[count_lines $build/eco_nets.txt] + [count_lines $reports/displaced.rpt]}],\
    of which [count_lines $reports/displaced.rpt] displaced from new pins"
puts $out "antenna violations $antennas"
close $out
puts [read [open $reports/final.rpt]]
if {$antennas > 0} {
    error "eco: $antennas antenna violations"
}
