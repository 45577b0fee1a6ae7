set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc result {rule ok message} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $message]
    if {!$ok} {
        incr ::failures
    }
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    return [[[$net getFirstOutput] getInst] getMaster]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# input port behind buffers
proc port_behind {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [plain [$port getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return ""
}

# spare cells by island
set islands {}
set others 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
        dict lappend islands $island $inst
    } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] && [$inst isPlaced]} {
        incr others
    }
}
set gates {}
set flops {}
set ties {}
dict for {island members} $islands {
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
            lappend ties $inst
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        } else {
            lappend gates $inst
        }
    }
}

# islands
set spare_count [expr {[llength $gates] + [llength $flops]}]
set share [expr {$others > 0 ? 100.0 * $spare_count / $others : 0}]
result spare_islands [expr {[dict size $islands] > 0 && $share >= 0.8 && $share <= 1.3}] \
    [format "%d islands, %d spare cells, %.2f%% of %d other placed cells (0.8%% to 1.3%% allowed)" \
    [dict size $islands] $spare_count $share $others]

# regions
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros [$inst getBBox]
    }
}
set bottoms [lsort -integer -unique [lmap box $macros {$box yMin}]]
if {[llength $macros] != 8 || [llength $bottoms] != 4} {
    error "spare check: found [llength $macros] SRAMs in [llength $bottoms] rows, not 8 in 4"
}
set tops {}
foreach box $macros {
    dict set tops [$box yMin] [$box yMax]
}
set west [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
set regions [list "west strip" [list [$core xMin] [$core yMin] $west [$core yMax]]]
foreach name {"channel S" "centre band" "channel N"} lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
    lappend regions $name [list $west [dict get $tops $lower] $east $upper]
}
lappend regions "east region" [list $east [$core yMin] [$core xMax] [$core yMax]]

proc region_at {x y} {
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# grid
# The grid is the one that the spare cell script kept on the block. It must
# run through the middle of the west strip and of channel S, its pitch must
# divide the distance between channels S and N, and each of its points
# holds one island, whose gates and ties centre within 20 um in x and y.
set tolerance [expr {20 * $dbu}]
set kept {}
foreach name {spare_grid_pitch spare_grid_x spare_grid_y} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property ne "NULL" && $property ne ""} {
        dict set kept $name [$property getValue]
    }
}
if {[dict size $kept] != 3} {
    result spare_grid 0 "the database keeps no spare grid"
} else {
    set pitch [dict get $kept spare_grid_pitch]
    set origin_x [dict get $kept spare_grid_x]
    set origin_y [dict get $kept spare_grid_y]
    lassign [dict get $regions "channel S"] x0 south_y0 x1 south_y1
    lassign [dict get $regions "channel N"] x0 north_y0 x1 north_y1
    set steps [expr {(($north_y0 + $north_y1) - ($south_y0 + $south_y1)) / 2.0 / $pitch}]
    set anchored [expr {abs($origin_x - ([$core xMin] + $west) / 2.0) <= $dbu
        && abs($origin_y - ($south_y0 + $south_y1) / 2.0) <= $dbu
        && $steps >= 1 && abs($steps - round($steps)) < 0.01}]

    set half [expr {$pitch / 2.0}]
    set points {}
    for {set i [expr {int(ceil(([$core xMin] - $origin_x) / $half))}]} {$origin_x + $i * $half < [$core xMax]} {incr i} {
        for {set j [expr {int(ceil(([$core yMin] - $origin_y) / $half))}]} {$origin_y + $j * $half < [$core yMax]} {incr j} {
            set x [expr {$origin_x + $i * $half}]
            set y [expr {$origin_y + $j * $half}]
            set region [region_at $x $y]
            if {$region eq "east region" || ($region ne "" && $i % 2 == 0 && $j % 2 == 0)} {
                lappend points [list $x $y $region]
            }
        }
    }

    set centres {}
    dict for {island members} $islands {
        set boxes {}
        foreach inst $members {
            if {[$inst findITerm SCD] eq "NULL"} {
                lappend boxes [$inst getBBox]
            }
        }
        set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
        dict set centres $island [list $x $y]
    }
    set matched {}
    set empty 0
    set per_region {}
    foreach point $points {
        lassign $point x y region
        set found {}
        dict for {island at} $centres {
            if {abs([lindex $at 0] - $x) <= $tolerance && abs([lindex $at 1] - $y) <= $tolerance} {
                lappend found $island
            }
        }
        if {[llength $found] == 1} {
            dict lappend matched [lindex $found 0] $point
            dict incr per_region $region
        } else {
            incr empty
        }
    }
    set astray 0
    dict for {island at} $centres {
        if {![dict exists $matched $island] || [llength [dict get $matched $island]] != 1} {
            incr astray
        }
    }

    # islands per mm2 of row area, east against the rest
    set east_area 0.0
    set rest_area 0.0
    lassign [dict get $regions "east region"] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu / 1e6}]
        set inside [expr {max(0.0, double(min([$box xMax], $x1) - max([$box xMin], $x0))) * [$box dy] / $dbu / $dbu / 1e6}]
        set east_area [expr {$east_area + $inside}]
        set rest_area [expr {$rest_area + $area - $inside}]
    }
    set east_count [expr {[dict exists $per_region "east region"] ? [dict get $per_region "east region"] : 0}]
    set east_density [expr {$east_count / $east_area}]
    set rest_density [expr {([llength $points] - $empty - $east_count) / $rest_area}]
    result spare_grid [expr {$anchored && [llength $points] > 0 && $empty == 0 && $astray == 0
        && $east_density >= 2 * $rest_density}] \
        [format "pitch %.2f um, %.2f steps between the channels, %d points, %d without an island, %d islands off the grid; east %.1f islands per mm2, elsewhere %.1f" \
        [expr {$pitch / $dbu}] $steps [llength $points] $empty $astray $east_density $rest_density]
}

# cells
set mix {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1
    sg13g2_xor2_1 1 sg13g2_buf_1 1 sg13g2_sdfrbpq_1 1
}
set odd {}
dict for {island members} $islands {
    set held {}
    set unplaced 0
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_tie(lo|hi)$} $master]} {
            dict incr held $master
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set same [expr {$unplaced == 0 && [dict size $held] == [dict size $mix]}]
    dict for {master count} $mix {
        set same [expr {$same && [dict exists $held $master] && [dict get $held $master] == $count}]
    }
    if {!$same} {
        lappend odd $island
    }
}
result spare_cells [expr {[dict size $islands] > 0 && [llength $odd] == 0}] \
    "[dict size $islands] placed islands of [join [lmap {master count} $mix {format "%d %s" $count [string map {sg13g2_ ""} $master]}] {, }], [llength $odd] differ [lrange $odd 0 4]"

# ties, dont_touch and open outputs
set inputs 0
set untied {}
set crowded 0
set untouched {}
set driving {}
foreach inst $gates {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
            set master [driver_of [$iterm getNet]]
            if {$master eq "" || ![regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} {
                lappend untied [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            lappend driving [plain [$inst getName]]
        }
    }
    if {![$inst isDoNotTouch]} {
        lappend untouched [plain [$inst getName]]
    }
}
foreach tie $ties {
    set net [[$tie getFirstOutput] getNet]
    if {$net ne "NULL" && [loads $net] > 8} {
        incr crowded
    }
}
result spare_ties [expr {$inputs > 0 && [llength $untied] == 0 && $crowded == 0}] \
    "$inputs gate inputs, [llength $untied] off a tie [lrange $untied 0 4], [llength $ties] ties, $crowded over 8 loads"

set held_flops {}
foreach inst $flops {
    if {[$inst isDoNotTouch]} {
        lappend held_flops [plain [$inst getName]]
    }
}
result spare_dont_touch [expr {[llength $gates] > 0 && [llength $untouched] == 0 && [llength $held_flops] == 0}] \
    "[llength $gates] gates, [llength $untouched] without dont_touch [lrange $untouched 0 4], [llength $held_flops] flops with it"
result spare_outputs [expr {[llength $gates] > 0 && [llength $driving] == 0}] \
    "[llength $gates] gate outputs, [llength $driving] driving a load [lrange $driving 0 4]"

# flops
# A spare flop must also stand within the box of the other cells whose
# clock pin clk drives through buffers alone, flops and clock gates, which
# are the tree builder's sinks: one beyond it reshapes the clock tree.
set boxes {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![string match spare_* [$inst getName]]
        && [port_behind [$clock_pin getNet]] eq "clk"} {
        lappend boxes [$inst getBBox]
    }
}
set clocked [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
set wrong {}
foreach inst $flops {
    set pins {}
    foreach {pin want} {D sg13g2_tielo RESET_B sg13g2_tiehi} {
        set master [driver_of [[$inst findITerm $pin] getNet]]
        if {$master eq "" || [$master getName] ne $want} {
            lappend pins $pin
        }
    }
    if {[port_behind [[$inst findITerm CLK] getNet]] ne "clk"} {
        lappend pins CLK
    }
    if {[port_behind [[$inst findITerm SCE] getNet]] ne "scan_enable"} {
        lappend pins SCE
    }
    set box [$inst getBBox]
    lassign $clocked x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        lappend pins place
    }
    if {[llength $pins] > 0} {
        lappend wrong "[plain [$inst getName]] [join $pins /]"
    }
}
result spare_flops [expr {[llength $flops] > 0 && [llength $wrong] == 0}] \
    "[llength $flops] flops, [llength $wrong] off clk, scan_enable, their ties or the clocked area [lrange $wrong 0 2]"

# chains
# A spare must sit on a clk chain between two flops that clk drives through
# buffers alone, so never at either end nor beside a lockup latch or a
# gated branch.
proc scan_sinks {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [plain [$port getName]]]} {
            lappend found [list port [plain [$port getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" && $pin eq "D"} {
            lappend found [list lockup $inst]
        } elseif {[is_buffer $inst]} {
            lappend found {*}[scan_sinks [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

set clk_chains {0 1 2 3 4 5 6}
set placed_on {}
set misplaced {}
set problems {}
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set chain {}
    while 1 {
        set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net]}]
        if {[llength $sinks] != 1} {
            lappend problems "chain $index reaches [llength $sinks] scan sinks after [llength $chain] cells"
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                lappend problems "chain $index ends at $object"
            }
            break
        }
        lappend chain [list $kind $object]
        set net [[$object findITerm Q] getNet]
    }
    foreach previous [concat {{}} [lrange $chain 0 end-1]] link $chain next [concat [lrange $chain 1 end] {{}}] {
        lassign $link kind inst
        if {$kind ne "flop" || ![string match spare_* [$inst getName]]} {
            continue
        }
        set name [plain [$inst getName]]
        if {[dict exists $placed_on $name]} {
            lappend problems "$name is on two chains"
        }
        dict set placed_on $name $index
        set between 1
        foreach neighbour [list $previous $next] {
            lassign $neighbour neighbour_kind neighbour_inst
            set between [expr {$between && $neighbour_kind eq "flop"
                && [port_behind [[$neighbour_inst findITerm CLK] getNet]] eq "clk"}]
        }
        if {!$between || $index ni $clk_chains} {
            lappend misplaced "$name on chain $index"
        }
    }
}
set off {}
foreach inst $flops {
    if {![dict exists $placed_on [plain [$inst getName]]]} {
        lappend off [plain [$inst getName]]
    }
}
set per_chain {}
dict for {name index} $placed_on {
    dict incr per_chain $index
}
result spare_chain [expr {[llength $flops] > 0 && [llength $off] == 0 && [llength $misplaced] == 0 && [llength $problems] == 0}] \
    [format "%d flops on chains (%s), %d on none %s, %d at an end or clock boundary %s %s" [dict size $placed_on] \
    [join [lmap index [lsort -integer [dict keys $per_chain]] {format "%d: %d" $index [dict get $per_chain $index]}] ", "] \
    [llength $off] [lrange $off 0 2] [llength $misplaced] [lrange $misplaced 0 2] [join [lrange $problems 0 2] "; "]]

if {$failures > 0} {
    puts "spare check: $failures failed"
    exit 1
}
puts "spare check: all passed"
