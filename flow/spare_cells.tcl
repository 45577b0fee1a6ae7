set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/scan.tcl
source $flow/stage.tcl
open_stage 4_place 4_place.odb slow
set db [ord::get_db]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare cells: $build/4_place.odb already holds [$inst getName]"
    }
}

# regions
# The floorplan sets no odb region or group, so the regions are read from
# the spaces that the SRAM rows and columns leave.
if {[llength [$block getRegions]] > 0 || [llength [$block getGroups]] > 0} {
    error "spare cells: the database holds placement regions or groups, which the islands do not honour"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros [$inst getBBox]
    }
}
set bottoms [lsort -integer -unique [lmap box $macros {$box yMin}]]
if {[llength $macros] != 8 || [llength $bottoms] != 4} {
    error "spare cells: found [llength $macros] SRAMs in [llength $bottoms] rows, not 8 in 4"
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

proc middle {box} {
    return [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
}

# island contents
set island_cells {
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    inv   sg13g2_inv_1     2
    mux2  sg13g2_mux2_1    1
    a21oi sg13g2_a21oi_1   1
    xor2  sg13g2_xor2_1    1
    buf   sg13g2_buf_1     1
    flop  sg13g2_sdfrbpq_1 1
}
set island_size 0
foreach {kind master count} $island_cells {
    incr island_size $count
}

# grid
# The grid is square, with lines through the middle of the west strip and
# of channels S and N, so that each of those holds islands however thin.
# Its pitch is the whole fraction of the distance between the channels
# whose island count comes nearest 1% of the placed cells. The east region
# also takes the points midway between the lines, four islands to the area
# of one elsewhere.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr placed
    }
}
set target [expr {int(ceil(0.01 * $placed / $island_size))}]
set origin_x [expr {round(([$core xMin] + $west) / 2.0)}]
set origin_y [expr {round([middle [dict get $regions "channel S"]])}]
set span [expr {[middle [dict get $regions "channel N"]] - $origin_y}]

proc grid_points {pitch} {
    global core origin_x origin_y
    set half [expr {$pitch / 2.0}]
    set points {}
    for {set i [expr {int(ceil(([$core xMin] - $origin_x) / $half))}]} {$origin_x + $i * $half < [$core xMax]} {incr i} {
        for {set j [expr {int(ceil(([$core yMin] - $origin_y) / $half))}]} {$origin_y + $j * $half < [$core yMax]} {incr j} {
            set x [expr {round($origin_x + $i * $half)}]
            set y [expr {round($origin_y + $j * $half)}]
            set region [region_at $x $y]
            if {$region eq "east region" || ($region ne "" && $i % 2 == 0 && $j % 2 == 0)} {
                lappend points [list $x $y $region]
            }
        }
    }
    return $points
}

set miss ""
for {set steps 1} {$steps <= 8} {incr steps} {
    set points [grid_points [expr {$span / $steps}]]
    if {$miss eq "" || abs([llength $points] - $target) < $miss} {
        set miss [expr {abs([llength $points] - $target)}]
        set pitch [expr {$span / $steps}]
        set grid $points
    }
}
puts [format "spare grid: pitch %.2f um, %d islands for a target of %d" [expr {$pitch / $dbu}] [llength $grid] $target]

# The check holds the islands to the grid kept here.
odb::dbDoubleProperty_create $block spare_grid_pitch $pitch
odb::dbDoubleProperty_create $block spare_grid_x $origin_x
odb::dbDoubleProperty_create $block spare_grid_y $origin_y

# free sites
# The soft blockages of the streets count as taken.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
        set y [[$row getBBox] yMin]
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# the free site run within reach of a point, and within bounds, that fits a
# cell nearest to it
proc free_spot {width x y reach bounds} {
    global rows taken row_height site_width
    lassign $bounds x0 y0 x1 y1
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach
            || $row_y < $y0 || $row_y + $row_height > $y1} {
            continue
        }
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set start [$box xMin]
        foreach span [lsort -integer -index 0 [concat $spans [list [list [$box xMax] [$box xMax]]]]] {
            lassign $span low high
            if {$high <= $start && $low < [$box xMax]} {
                continue
            }
            set left [expr {[$box xMin] + (max($start, $x0) - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
            set right [expr {[$box xMin] + (min($low, [$box xMax], $x1) - $width - [$box xMin]) / $site_width * $site_width}]
            if {$left <= $right} {
                set want [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site_width) * $site_width}]
                set spot [expr {min(max($want, $left), $right)}]
                set distance [expr {abs($spot + $width / 2 - $x) + $dy}]
                if {abs($spot + $width / 2 - $x) <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                    set best [list $row $spot $distance]
                }
            }
            if {$high >= [$box xMax]} {
                break
            }
            set start [expr {max($start, $high)}]
        }
    }
    return $best
}

proc place_near {inst x y bounds} {
    global taken dbu
    set width [[$inst getMaster] getWidth]
    for {set reach [expr {20 * $dbu}]} {$reach <= 160 * $dbu} {set reach [expr {2 * $reach}]} {
        set spot [free_spot $width $x $y $reach $bounds]
        if {$spot ne ""} {
            lassign $spot row left
            set row_y [[$row getBBox] yMin]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            dict lappend taken $row_y [list $left [expr {$left + $width}]]
            return
        }
    }
    error [format "spare cells: no free sites for %s within 160 um of %.2f %.2f um" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clocked area
# A spare flop stays within the box of the cells that clk drives directly.
# One beyond it stretches the tree builder's grid: on release 1.3's
# placement the flops of the six islands at the east region's ends did so,
# and release 1.2's SRAM clocks then found no early branch with room, only
# 0.15 ns ahead of their leaves instead of 0.8 ns, for 340 more hold cells.
set clock_net [[scan::port clk] getNet]
set boxes {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend boxes [[$iterm getInst] getBBox]
    }
}
set clocked [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]

# islands
set islands {}
set gates {}
set flops {}
set ties 0
set island 0
foreach point $grid {
    lassign $point x y region
    incr island
    set tag [format %02d $island]
    set members {}
    set low_pins {}
    foreach {kind master count} $island_cells {
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${tag}_${kind}_$n]
            lappend members $inst
            if {$kind eq "flop"} {
                set flop $inst
                lappend flops [list $inst $tag]
                lappend low_pins [$inst findITerm D]
                continue
            }
            lappend gates $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
    }

    # ties, eight loads each at most
    for {set n 1} {($n - 1) * 8 < [llength $low_pins]} {incr n} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${tag}_tielo_$n]
        set net [odb::dbNet_create $block spare_${tag}_low_$n]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins [expr {($n - 1) * 8}] [expr {$n * 8 - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        incr ties
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${tag}_tiehi_1]
    set net [odb::dbNet_create $block spare_${tag}_high]
    [$tie findITerm L_HI] connect $net
    [$flop findITerm RESET_B] connect $net
    [$flop findITerm CLK] connect $clock_net
    lappend members $tie
    incr ties

    # placement, widest first
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
        if {$inst ne $flop} {
            place_near $inst $x $y [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
            continue
        }
        lassign $clocked x0 y0 x1 y1
        place_near $flop [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}] $clocked
    }
    lappend islands [list $tag $region $x $y $members]
}

# scan enable
# Most nets of the scan enable tree carry the fanout limit of 8 already, so
# each spare flop joins the net of the nearest scan flop that has room.
set enable_nets {}
foreach inst [scan::flops] {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && ![string match spare_* [$inst getName]]} {
        lappend enable_nets [list {*}[centre $inst] $net]
    }
}
foreach entry $flops {
    set flop [lindex $entry 0]
    lassign [centre $flop] x y
    set best ""
    foreach candidate $enable_nets {
        lassign $candidate net_x net_y net
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {($best eq "" || $distance < $best_distance) && [scan::loads $net] < 8} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare cells: no scan enable net with room for [$flop getName]"
    }
    [$flop findITerm SCE] connect $best
}

# chains in the database
# Repair has put buffers on some scan paths, which the trace looks through.
proc scan_sinks {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [scan::plain [$port getName]]]} {
            lappend found [list port [scan::plain [$port getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {$master eq $scan::lockup && $pin eq "D"} {
            lappend found [list lockup $inst]
        } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} {
            lappend found {*}[scan_sinks [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

proc trace_chain {index} {
    set net [[scan::port "scan_in\[$index\]"] getNet]
    set chain {}
    while 1 {
        set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net]}]
        if {[llength $sinks] != 1} {
            error "spare cells: chain $index reaches [llength $sinks] scan sinks after [llength $chain] cells"
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                error "spare cells: chain $index ends at $object"
            }
            return $chain
        }
        lappend chain [list $kind $object]
        set net [[$object findITerm Q] getNet]
    }
}

# stitching
# A spare flop's D is tied, which scan::stitch reads as a synchronizer's
# first stage, and that must never end a chain. So each spare goes next to
# the nearest flop of a clk chain, on the side of it that the spare
# lengthens least, and only between two flops on the clk net with no lockup
# latch between them.
set chains {}
foreach index [dict get $scan::chains clk] {
    dict set chains $index [trace_chain $index]
}

proc on_clock {link} {
    lassign $link kind inst
    return [expr {$kind eq "flop" && [[$inst findITerm CLK] getNet] eq $::clock_net}]
}

proc detour {inst from to} {
    lassign [centre $inst] x y
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    return [expr {abs($from_x - $x) + abs($from_y - $y) + abs($to_x - $x) + abs($to_y - $y)
        - abs($from_x - $to_x) - abs($from_y - $to_y)}]
}

set spliced {}
foreach entry $flops {
    lassign $entry spare tag
    lassign [centre $spare] x y
    set best ""
    dict for {index chain} $chains {
        set last [expr {[llength $chain] - 1}]
        for {set position 0} {$position <= $last} {incr position} {
            set link [lindex $chain $position]
            set inst [lindex $link 1]
            if {![on_clock $link] || [string match spare_* [$inst getName]]} {
                continue
            }
            lassign [centre $inst] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} {
                continue
            }
            set sides {}
            if {$position > 0 && [on_clock [lindex $chain $position-1]]} {
                lappend sides [list [detour $spare [lindex $chain $position-1 1] $inst] $position]
            }
            if {$position < $last && [on_clock [lindex $chain $position+1]]} {
                lappend sides [list [detour $spare $inst [lindex $chain $position+1 1]] [expr {$position + 1}]]
            }
            if {[llength $sides] > 0} {
                set best [list $distance $index [lindex [lsort -real -index 0 $sides] 0 1]]
            }
        }
    }
    if {$best eq ""} {
        error "spare cells: no clk chain link for [$spare getName]"
    }

    # splice
    lassign $best distance index position
    set next [lindex [dict get $chains $index] $position 1]
    set sink [$next findITerm SCD]
    set net [$sink getNet]
    $sink disconnect
    [$spare findITerm SCD] connect $net
    set scan_net [odb::dbNet_create $block spare_${tag}_scan]
    [$spare findITerm Q] connect $scan_net
    $sink connect $scan_net
    dict set chains $index [linsert [dict get $chains $index] $position [list flop $spare]]
    dict lappend spliced $index $spare
}

# chain report
# The report keeps the form that scan::stitch gives it, which the scan
# description reads. Since no spare ends a chain, only the flop counts move.
set in [open $reports/scan_chains.rpt]
set header [gets $in]
set reported {}
while {[gets $in line] >= 0} {
    if {[llength $line] != 5} {
        error "spare cells: unread line in $reports/scan_chains.rpt: $line"
    }
    lassign $line index clock count lockups last
    dict set reported $index [list $clock $count $lockups $last]
}
close $in

set positions {}
set lengths {}
set out [open $reports/scan_chains.rpt w]
puts $out $header
dict for {index planned} $reported {
    lassign $planned clock count lockups last
    set chain [trace_chain $index]
    set chain_flops {}
    foreach link $chain {
        if {[lindex $link 0] eq "flop"} {
            lappend chain_flops [lindex $link 1]
        }
    }
    set spares [expr {[dict exists $spliced $index] ? [llength [dict get $spliced $index]] : 0}]
    set traced [list $clock [llength $chain_flops] [expr {[llength $chain] - [llength $chain_flops]}] \
        [scan::plain [[lindex $chain_flops end] getName]]]
    if {$traced ne [list $clock [expr {$count + $spares}] $lockups $last]} {
        error "spare cells: chain $index traces as $traced, with $spares spares on $planned"
    }
    set position 0
    foreach flop $chain_flops {
        incr position
        if {[string match spare_* [$flop getName]]} {
            dict set positions [$flop getName] [list $index $position [llength $chain_flops]]
        }
    }
    dict set lengths $index [list $count [llength $chain_flops]]
    puts $out [format "%-6d %-8s %7d %8d  %s" $index $clock [llength $chain_flops] $lockups $last]
}
close $out

# legal placement
set locked {}
set before {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set before [$inst getName] [$inst getLocation]
    }
}
set spare_places {}
foreach entry $islands {
    foreach inst [lindex $entry 4] {
        dict set spare_places [$inst getName] [$inst getLocation]
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
        incr moved
    }
}
set spares_moved 0
dict for {name location} $spare_places {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr spares_moved
    }
}
if {$moved > 0} {
    error "spare cells: legalization moved $moved existing cells"
}

# supplies and dont_touch
# global_connect passes over a dont_touch cell (ODB-0383), so the gates are
# joined to the supplies first and marked after.
global_connect
set floating 0
foreach entry $islands {
    foreach inst [lindex $entry 4] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
}
if {$floating > 0} {
    error "spare cells: $floating supply pins of spare cells unconnected"
}
foreach inst $gates {
    $inst setDoNotTouch 1
}

# spares report
set out [open $reports/spares.rpt w]
puts $out [format "grid pitch %.2f um (east region %.2f um), lines through x %.2f um and y %.2f um" \
    [expr {$pitch / $dbu}] [expr {$pitch / 2 / $dbu}] [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]]
puts $out ""
puts $out "centres are those of the gates and ties, and the flops stand as listed below"
puts $out [format "%-6s %-12s %9s %9s %9s %9s  %s" island region "grid x" "grid y" "centre x" "centre y" cells]
set per_region {}
set cells {}
foreach entry $islands {
    lassign $entry tag region x y members
    set boxes {}
    foreach inst $members {
        if {[$inst findITerm SCD] eq "NULL"} {
            lappend boxes [$inst getBBox]
        }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set mix {}
    foreach inst $members {
        dict incr mix [string map {sg13g2_ ""} [[$inst getMaster] getName]]
        dict incr cells [[$inst getMaster] getName]
    }
    dict incr per_region $region
    puts $out [format "%-6s %-12s %9.2f %9.2f %9.2f %9.2f  %s" $tag $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
        [join [lmap {master count} $mix {format "%d %s" $count $master}] ", "]]
}
set spare_count [expr {[llength $islands] * $island_size}]
puts $out ""
puts $out [format "islands      %d: %s" [llength $islands] [join [lmap {region count} $per_region {format "%s %d" $region $count}] ", "]]
puts $out [format "spare cells  %d, %.2f%% of %d placed cells, and %d ties" $spare_count \
    [expr {100.0 * $spare_count / $placed}] $placed $ties]
puts $out [format "by cell      %s" [join [lmap {master count} $cells {format "%s %d" $master $count}] ", "]]
puts $out [format "moved        %d existing cells, %d spare cells by legalization" $moved $spares_moved]
puts $out ""
puts $out [format "%-20s %9s %9s %5s %9s %7s" flop "x um" "y um" chain position length]
foreach entry $flops {
    set flop [lindex $entry 0]
    lassign [centre $flop] x y
    lassign [dict get $positions [$flop getName]] index position length
    puts $out [format "%-20s %9.2f %9.2f %5d %9d %7d" [$flop getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $index $position $length]
}
puts $out ""
puts $out [format "%-6s %7s %7s" chain before after]
dict for {index counts} $lengths {
    puts $out [format "%-6d %7d %7d" $index {*}$counts]
}
close $out
puts [read [open $reports/spares.rpt]]

write_db $build/4_place.odb
