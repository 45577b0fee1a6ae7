set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
open_stage 6_route 5_cts.odb {slow fast}

# TopMetal2 belongs to the SoC, so no signal goes above TopMetal1.
source $flow/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(SYNTH_DONT_USE)

file delete $reports/summary.rpt

# global route
# Metal2 and Metal3 are kept loose because crowding them slows the
# detailed router more than it shortens the wires. Overflow stops the stage.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
corner_summary $reports/summary.rpt "global route"

# repair on routed lengths
# A net between two channels crosses a macro row on TopMetal1, the only
# vertical layer above the macros, or goes around it, and comes out longer
# than placement estimated. Drivers are sized and buffered for that here.
# The detailed router takes longer ways still, so slew and load keep a
# fifth in hand.
global_route -start_incremental
unset_case_analysis [get_ports {scan_enable scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing

# The estimate on global routes still reads the worst paths about 0.35 ns
# better than their extraction (runs/rc_correlation.rst), because long
# Metal4 and Metal5 runs couple more than a value per layer shows, so setup
# is repaired with that much in hand.
global_route -start_incremental
repair_timing -setup -setup_margin 0.35
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_enable]
set_dont_use $::env(SYNTH_DONT_USE)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
global_connect
estimate_parasitics -global_routing
corner_summary $reports/summary.rpt "global route, repaired"

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/antenna_global.rpt

# fill
# Plain fill only, since decap cells break Metal1 spacing.
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 10 -verbose 1

# Each round of diodes needs room between the fill and another pass of the
# router.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
    remove_fillers
    repair_antennas $diode -ratio_margin 30
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1
}

# unrouted nets
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr open_nets
    }
}

# The extraction drops the router's patches, so the database is written first.
write_db $build/6_route.odb

# extracted timing
# The rules are nominal. Sign-off takes their capacitance 12% up at the slow
# corner and 12% down at the fast one, and so does each SPEF here.
extract_corners 6_route {slow 1.12 fast 0.88}
corner_summary $reports/summary.rpt "detailed route, extracted"
file delete $reports/clock_tree.rpt
report_clock_tree $reports/clock_tree.rpt "detailed route, extracted"

report_corner_paths
report_clock_skew -setup > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set drc 0
if {[file exists $reports/drc.rpt]} {
    set drc [regexp -all -line {^\s*violation type} [read [open $reports/drc.rpt]]]
}
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode} {
        incr diodes
    }
}
set out [open $reports/summary.rpt a]
puts $out "router violations $drc"
puts $out "antenna diodes $diodes"
puts $out "nets without wires $open_nets"
close $out
puts [read [open $reports/summary.rpt]]

set box [$block getDieArea]
set die [list 0 0 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "save_image -area {$die} -width 1600 $reports/route.png" false

if {$drc > 0 || $open_nets > 0} {
    error "route: $drc router violations, $open_nets nets without wires"
}
