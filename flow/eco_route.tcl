set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# routing of the ECO's nets alone, around the other nets' wires, which
# flow/eco_hold_wires.py turned into obstructions
set build $build/eco
set reports $build/reports/eco
file mkdir $reports
set_thread_count $threads
read_db $build/eco_held.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1

# Each round of antenna repair adds diodes, which the splice carries over.
# Every other cell is locked, so that only the diodes are legalized.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set diode sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_placement
    global_connect
    detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
set drc [regexp -all -line {^\s*violation type} [read [open $reports/drc.rpt]]]
if {$drc > 0 || $antennas > 0} {
    error "eco: $drc router violations and $antennas antenna violations on the ECO's nets"
}
write_def $build/eco_routed.def
