set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
open_stage 7_eco 6_route.odb {slow fast}

source $flow/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_dont_use $::env(SYNTH_DONT_USE)

file delete $reports/summary.rpt $reports/drc.rpt

# timing on extracted wires
# The parasitics are those that 6_route extracted, because extracting here
# would alter the wires (DRT-1010) before the router runs again.
remove_fillers
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]
corner_summary $reports/summary.rpt "routed"

set worst 0.0
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [expr {min($worst, [sta::worst_slack_scene $corner $side])}]
    }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set out [open $reports/summary.rpt a]
puts $out "slew and load violations $electrical"
close $out

# state before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set terms [dict create]
foreach net [$block getNets] {
    dict set terms [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
}
set touched [dict create]

# repair
# Changed nets are estimated from placement, and the others keep their
# extracted parasitics. Pin swaps are left out, so that every change shows
# in the cells or the pin counts.
est::set_parasitics_src placement
if {$electrical > 0} {
    unset_case_analysis [get_ports {scan_enable scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {scan_enable scan_mode}]
}

# long routed nets
# repair_design judges a net by its placed length, so a net that the router
# took round a macro row keeps its extracted slew. Each net still over a
# slew or load limit gets a buffer beside its driver.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set long_nets [dict create]
foreach line [split $violations "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]]
    dict set long_nets [$net getName] $net
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0 && [dict size $long_nets] == 0} {
    error "eco: $electrical slew or load violations, none read from the report"
}
set long_buffers 0
dict for {name net} $long_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: net $name over its limit has no driving cell"
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_long_$long_buffers
    incr long_buffers
}
set out [open $reports/summary.rpt a]
puts $out "long nets buffered $long_buffers"
close $out

# On a routed database repair_timing would update each net that it changes
# from a global route, which a net with wires does not have (RSZ-0074). The
# nets of the failing endpoints lose their wires first, so that the
# database no longer counts as routed.
set failing 0
if {$worst < 0} {
    foreach corner {slow fast} {
        foreach side {max min} {
            foreach path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                -group_path_count 10000 -endpoint_path_count 1] {
                set net [sta::sta_to_db_net [get_nets -of_objects [$path_end pin]]]
                dict set touched [$net getName] $net
                incr failing
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap
    unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
    unset_case_analysis [get_ports scan_enable]
    set hold_margin 0.03
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
    set_case_analysis 0 [get_ports scan_enable]
    set_dont_use $::env(SYNTH_DONT_USE)
}
set out [open $reports/summary.rpt a]
puts $out "failing endpoints $failing"
close $out
corner_summary $reports/summary.rpt "repaired, changed nets estimated"

# placement of new and resized cells
# Unchanged cells are locked, so that only the repaired cells move and the
# other wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# nets to reroute
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    set count [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $terms $name] || [dict get $terms $name] != $count)} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set out [open $reports/summary.rpt a]
puts $out "cells added or changed $changed, nets rerouted [dict size $touched]"
close $out

# reroute
# Global routing takes only the nets without wires, around the others.
set diode sg13g2_antennanp
if {[dict size $touched] > 0} {
    global_route -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1
    for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
        repair_antennas $diode -ratio_margin 30
        global_connect
        detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1
    }
}

# fill
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
global_connect
check_placement -verbose

# antennas on the layout
# The SRAM's view carries no antenna values and its input gates are tiny,
# so the router's check passes wires that the kit's deck flags in the GDS
# once the driver's diffusion is not counted (the deck of check-antenna).
# The deck is run on this stage's layout, and each net of a flagged gate
# gets a diode beside the pin, outside the macro's halo.
set antenna_dir $build/reports/7_eco/antenna
file mkdir $antenna_dir
write_def $antenna_dir/layout.def
exec klayout -zz -rd in_def=$antenna_dir/layout.def -rd out_gds=$antenna_dir/layout.gds -rd top=tof_ranging \
    -r $flow/gds.py > $antenna_dir/gds.log 2>@1
set decks $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
set deck [read [open $decks/antenna.drc]]
set edits [list {area(d) > 0.16 ? 1 : 0} 0 "{ var =>" "{ \"d\" => diode, var =>"]
set deck [string map $edits $deck]
set count [regsub -all {area\(#\{var\}\)} $deck {area(d) > 0.16 ? 0 : &} deck]
set count [expr {$count + [regsub -line {^ *script_dir = .*$} $deck "script_dir = '$decks'" deck]}]
if {$count != 2 || [string first {area(d) > 0.16 ? 1 : 0} $deck] >= 0} {
    error "eco: the kit's antenna deck no longer matches the edit"
}
set out [open $antenna_dir/strict.drc w]
puts -nonewline $out $deck
close $out
exec klayout -b -r $antenna_dir/strict.drc -rd input=[file normalize $antenna_dir/layout.gds] -rd topcell=tof_ranging \
    -rd threads=$threads -rd report=[file normalize $antenna_dir/markers.lyrdb] > $antenna_dir/deck.log 2>@1
set markers [read [open $antenna_dir/markers.lyrdb]]
if {[string first "Ant." $markers] < 0} {
    error "eco: $antenna_dir/markers.lyrdb lists no antenna rule"
}

set flagged [dict create]
foreach {match points} [regexp -all -inline {<value>polygon: \(([^)]*)\)</value>} $markers] {
    set xs {}
    set ys {}
    foreach point [split $points ";"] {
        lassign [split $point ","] px py
        lappend xs $px
        lappend ys $py
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 * $dbu)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 * $dbu)}]
    set owner ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set owner $inst
            break
        }
    }
    if {$owner eq ""} {
        error "eco: antenna marker at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] lies in no cell"
    }
    # An SRAM gate is taken as that of each input pin within 2 um in x.
    set pins {}
    foreach iterm [$owner getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {![[$owner getMaster] isBlock] || abs($pin_x - $x) <= 2 * $dbu} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        error "eco: antenna marker at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] in [$owner getName] has no input pin"
    }
    foreach iterm $pins {
        dict set flagged [[$iterm getNet] getName] $iterm
    }
}

set diodes 0
dict for {name iterm} $flagged {
    set owner [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$owner getMaster] isBlock]} {
        set box [$owner getBBox]
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + int(12 * $dbu) : [$box yMin] - int(16 * $dbu)}]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $diode] "eco_antenna_$diodes"]
    [$cell findITerm A] connect [$iterm getNet]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr diodes
}
if {$diodes > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match eco_antenna_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    dict for {name iterm} $flagged {
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_report_file $reports/congestion_antenna.rpt
    detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1
    filler_placement $fillers
    global_connect
    check_placement -verbose
}
set out [open $reports/summary.rpt a]
puts $out "deck antenna markers [regexp -all {<item>} $markers], nets given a diode $diodes"
close $out
write_db $build/7_eco.odb

# timing after the repair
# Capacitance is taken 12% up at the slow corner and 12% down at the fast
# one, as at sign-off.
extract_corners 7_eco {slow 1.12 fast 0.88}
corner_summary $reports/summary.rpt "final, extracted"
report_corner_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set drc 0
if {[file exists $reports/drc.rpt]} {
    set drc [regexp -all -line {^\s*violation type} [read [open $reports/drc.rpt]]]
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
set out [open $reports/summary.rpt a]
puts $out "router violations $drc"
puts $out "antenna violations $antennas"
close $out
puts [read [open $reports/summary.rpt]]

if {$drc > 0} {
    error "eco: $drc router violations"
}
