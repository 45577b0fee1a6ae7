set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/scan.tcl
source $flow/stage.tcl
set reports $build/reports/4_place
file mkdir $reports
set_thread_count $threads

define_corners slow
read_liberty -corner slow $cell_lib(slow)
read_liberty -corner slow $sram_lib(slow)
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# A constraint that matches nothing stops the stage.
set sdc [expr {[info exists ::env(PLACE_SDC)] ? $::env(PLACE_SDC) : "[file dirname $flow]/constraints/func.sdc"}]
tee -file $reports/sdc.log [list read_sdc $sdc]
set sdc_log [read [open $reports/sdc.log]]
if {[regexp -line {^.*(WARNING|ERROR) STA.*$} $sdc_log message]} {
    error "place: $sdc: $message"
}
source $flow/rc.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.55}]

# first placement, pins free
global_placement -skip_io -density $density

# shared ties
# Each tie keeps at most eight loads, cut from a walk over their placed
# locations. SRAM pins share a tie only within 20 um, because a tie is weak
# and a wider group breaks their 0.6 ns slew limit.
set reach [expr {int(20 * $dbu)}]
set tie_count 0
foreach tie [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$tie getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set row [expr {$y / $reach}]
            set key [expr {$row * 100000000 + ($row % 2 ? -$x : $x)}]
            lappend loads [list $key $x $y $iterm]
        }
    }
    set group_net ""
    set group_size 8
    foreach load [lsort -integer -index 0 $loads] {
        lassign $load key x y iterm
        if {$group_size == 8
            || ([[$iterm getInst] isBlock] && abs($x - $group_x) + abs($y - $group_y) > $reach)} {
            if {$group_net eq ""} {
                set group_net [[$tie getFirstOutput] getNet]
                $tie setLocation $x $y
            } else {
                set copy [odb::dbInst_create $block [$tie getMaster] [$block makeNewInstName]]
                set group_net [odb::dbNet_create $block [$block makeNewNetName]]
                [$copy getFirstOutput] connect $group_net
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                incr tie_count
            }
            set group_x $x
            set group_y $y
            set group_size 0
        }
        $iterm disconnect
        $iterm connect $group_net
        incr group_size
    }
}
puts "ties added: $tie_count"

# scan chains
set lockups [scan::stitch $reports/scan_chains.rpt]
puts "scan lockup latches: $lockups"
global_connect

# pins
# Reference samples enter beside the channel of their banks, target samples,
# strobe, clock and reset beside the centre band. Scan pins stay clear of the
# south macro row.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram
        && [regexp {g_bank\[(\d+)\][./]u_(target|reference)_bank} [string map {\\ ""} [$inst getName]] -> bank path]} {
        dict set rows "$path $bank" [$inst getBBox]
    }
}
proc span {low high} {
    return [format "%.2f-%.2f" [expr {$low / $::dbu}] [expr {$high / $::dbu}]]
}
set north [span [[dict get $rows "target 0"] yMax] [[dict get $rows "reference 0"] yMin]]
set south [span [[dict get $rows "reference 2"] yMax] [[dict get $rows "target 2"] yMin]]
set centre [span [[dict get $rows "target 2"] yMax] [[dict get $rows "target 0"] yMin]]
set scan_edge [span [expr {[[dict get $rows "reference 3"] xMax] + 20 * $dbu}] [[$block getCoreArea] xMax]]

set reference_north {}
set reference_south {}
for {set i 0} {$i < 24} {incr i} {
    lappend reference_north "smp_reference\[$i\]"
    lappend reference_south "smp_reference\[[expr {$i + 24}]\]"
}
set_io_pin_constraint -pin_names $reference_north -region left:$north
set_io_pin_constraint -pin_names $reference_south -region left:$south
set_io_pin_constraint -pin_names [get_ports {smp_target* smp_strobe clk rst_n}] -region left:$centre
set_io_pin_constraint -pin_names [get_ports {res_* reg_* cfg_clk cfg_rst_n}] -region right:*
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:$scan_edge
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# global placement
global_placement -timing_driven -routability_driven -density $density

# electrical repair
# The functional constraints hold scan_enable and scan_mode at 0, which hides
# their loads from repair, so the case analysis is lifted meanwhile.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_enable scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable scan_mode}]

# setup repair on placed wires
# Minimum-size drivers left by synthesis carry long placed nets, so gates
# are sized and buffered here rather than left to the clock tree stage.
set setup_margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? $::env(PLACE_SETUP_MARGIN) : 0.1}]
repair_timing -setup -setup_margin $setup_margin
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb

# supply and endpoint checks
# A floating supply pin or an unconstrained endpoint stops the stage once
# the reports are written.
set problems {}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    lappend problems "$floating supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/$net.rpt} message]} {
        lappend problems "$net: $message"
    }
}
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
if {[file size $reports/unconstrained.rpt] > 0} {
    lappend problems "unconstrained endpoints in $reports/unconstrained.rpt"
}

# timing at the slow corner
estimate_parasitics -placement
set accumulate [accumulate_registers]
if {[llength $accumulate] == 0} {
    error "place: no accumulator registers found in the lanes"
}

tee -file $reports/timing.rpt {report_worst_slack -max -digits 3}
tee -file $reports/timing.rpt -append {report_tns -digits 3}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $reports/timing.rpt
report_checks -path_delay max -from $accumulate -to $accumulate -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/accumulate_loop.rpt
tee -file $reports/area.rpt {report_design_area}
set counts {}
set areas {}
foreach kind {logic buf tiehi tielo} {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    regexp {^sg13g2_([a-z]+)} [$master getName] -> kind
    set kind [expr {$kind in {buf tiehi tielo} ? $kind : "logic"}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set area_report [open $reports/area.rpt a]
foreach kind {logic buf tiehi tielo} {
    puts $area_report [format "%-6s %7d cells %10.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $area_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# congestion estimate
# The clock nets wait for the tree and are left out.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
    -congestion_report_file $reports/congestion.rpt

# pictures
set box [$block getDieArea]
set die [list 0 0 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [subst {
    gui::set_display_controls * visible false
    gui::set_display_controls Layers/* visible true
    gui::set_display_controls Instances/* visible true
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls {Shape Types/Routing/*} visible false
    save_image -area {$die} -width 1600 $reports/placement.png
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area {$die} -width 1600 $reports/congestion.png
}] false

if {[llength $problems] > 0} {
    error "place: [join $problems {; }]"
}
