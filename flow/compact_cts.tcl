set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
open_stage 5_cts 4_place.odb {slow fast}

set sdc [file dirname $flow]/constraints/func.sdc
read_sdc $sdc
source $flow/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The clock wire value of rc.tcl is fitted over every clock net, most of
# them short leaf nets whose vias dominate, and it reads long trunk wires
# far too slow: gated trees then looked late where they were 0.38 ns early
# once routed. Metal4's layer values bring the estimated arrival difference
# between those trees within 0.03 ns of the routed one (run r08).
foreach scene [sta::scenes] {
    set_wire_rc -corner $scene -clock -layer Metal4
}
set_dont_use $::env(SYNTH_DONT_USE)

# port buffers
# Each switching port meets a buffer and no logic. Clock ports and inputs
# held by case analysis are left alone by the command.
buffer_ports -inputs -outputs

# sram clocks off the tree
# The tree builder gives macros a tree of their own, clocked apart from the
# read registers beside them. The clock pins are taken off here and hung on
# register leaves once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# clock trees
# Liberty allows a fanout of 8, on clock nets too, so leaf clusters hold 8
# sinks at most. The builder buffers its wires every 400 um. The tree it
# gives the clock gates, which it treats as macros, is replaced below, and
# its dummy loads, which serve only its own balancing, are left out.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 50 -distance_between_buffers 400 -repair_clock_nets \
    -dont_use_dummy_load

# clock fanout
# Where the branches of a small gated tree are shorter than the buffer
# distance, the builder lets one buffer drive all 16 of its leaf buffers.
# Such a buffer is cloned on its own input, and the clones share the loads
# by location, which keeps the tree's depth. The clones stand beside the
# buffer, because a clone out at its loads hangs a long wire on the weak
# clock gate above and made those branches 0.2 ns late.
set clones 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $loads <= 8 || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set groups [expr {($loads + 7) / 8}]
    set size [expr {($loads + $groups - 1) / $groups}]
    set sinks [lsort -integer -index 0 $sinks]
    set input [[$buffer getFirstInput] getNet]
    for {set group 1} {$group < $groups} {incr group} {
        set clone [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_clone$group"]
        set clone_net [odb::dbNet_create $block "[$net getName]_clone$group"]
        $clone_net setSigType CLOCK
        [$clone getFirstInput] connect $input
        [$clone getFirstOutput] connect $clone_net
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        foreach sink $members {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[$buffer getLocation]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock buffers cloned: $clones"

proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_pin_arrival {iterm} {
    return [get_property [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]] arrival_max_rise]
}

proc clock_arrival {net} {
    return [clock_pin_arrival [$net getFirstOutput]]
}

# register latencies at the slow corner, midway between early and late, as
# the helper that the constraints source measures them for sign-off
proc register_latencies {} {
    set latencies [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {[dict exists $corners slow]} {
                dict set latencies [get_full_name $pin] [expr {1e9 * [dict get $corners slow]}]
            }
        }
    }
    return $latencies
}

# the loads below a net through buffers, other than buffers
proc branch_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# the earliest and the latest register latency of a branch
proc branch_span {pins latencies} {
    set times {}
    foreach pin $pins {
        set name [pin_name $pin]
        if {[dict exists $latencies $name]} {
            lappend times [dict get $latencies $name]
        }
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# gate feed
# The builder hangs the clock gates at the bottom of a tree of their own,
# behind the delay buffers of its balancing, and timed, their branches came
# out 0.3 to 0.4 ns late. Only the few upper nets of that tree came early
# enough, a branch could be hung there only while the net had room under
# the fanout limit, and the walk table's 32 gates used that room up. Here
# the gates and the root of the free-running tree are taken off the
# builder's nets, whose buffers go, and get a feed of their own: an entry
# buffer at the port, and from it a buffer every 400 um to the deepest
# branches, and a second such chain to the other branches, clustered by
# location at most 8 to a net below and 4 above. Every branch then starts
# early and is padded to the others, and the chains' nets keep room for a
# branch that must be hung higher.
set clock_net [[$block findBTerm clk] getNet]
set branch_inputs {}
set builder_buffers {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [regexp {^clkbuf_regs_[0-9]+_clk$} [$inst getName]]} {
            lappend branch_inputs $iterm
        } elseif {[is_buffer $inst]} {
            lappend builder_buffers $inst
            lappend nets [[$inst getFirstOutput] getNet]
        } else {
            error "cts: [pin_name $iterm] hangs on the gates' tree"
        }
    }
}
if {[llength $builder_buffers] == 0} {
    error "cts: no buffer above the clock gates"
}

# deepest branches
# A branch whose registers come within 0.25 ns of the longest delay from
# branch input to registers is deep, and gets the chain of its own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [register_latencies]
set depths {}
foreach iterm $branch_inputs {
    set inst [$iterm getInst]
    set below [expr {[is_buffer $inst] ? [[$inst getFirstOutput] getNet] : [[$inst findITerm GCLK] getNet]}]
    set span [branch_span [branch_registers $below] $latencies]
    lappend depths [expr {$span eq "" ? 0.0 : ([lindex $span 0] + [lindex $span 1]) / 2 - [clock_pin_arrival $iterm]}]
}
set deepest [tcl::mathfunc::max {*}$depths]

foreach iterm $branch_inputs {
    $iterm disconnect
}
estimate_parasitics -placement
remove_buffers {*}[lmap inst $builder_buffers {get_cells [$inst getName]}]
puts "gates' tree buffers removed: [llength $builder_buffers]"

set feed_buffers 0
proc feed_buffer {x y} {
    global block feed_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_feed_$feed_buffers"]
    set net [odb::dbNet_create $block "clknet_feed_$feed_buffers"]
    incr feed_buffers
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# halves along the wider side until each holds size points at most
proc location_groups {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set half [expr {([llength $points] + 1) / 2}]
    return [concat [location_groups [lrange $points 0 [expr {$half - 1}]] $size] \
        [location_groups [lrange $points $half end] $size]]
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# buffers every 400 um at most from a net towards a point, and the last
# net; with fork, the loads stand in for the last buffer
proc feed_chain {net from_x from_y to_x to_y fork} {
    global dbu
    set stages [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / (400.0 * $dbu))))}]
    for {set stage 1} {$stage <= $stages - $fork} {incr stage} {
        set buffer [feed_buffer [expr {$from_x + ($to_x - $from_x) * $stage / $stages}] \
            [expr {$from_y + ($to_y - $from_y) * $stage / $stages}]]
        [$buffer getFirstInput] connect $net
        set net [[$buffer getFirstOutput] getNet]
    }
    return $net
}

set deep {}
set points {}
foreach iterm $branch_inputs depth $depths {
    lassign [$iterm getAvgXY] found x y
    if {$depth >= $deepest - 0.25} {
        lappend deep [list $x $y $iterm]
    } else {
        lappend points [list $x $y $iterm]
    }
}
set size 8
while {[llength $points] > 4} {
    set next {}
    foreach group [location_groups $points $size] {
        lassign [centre $group] x y
        set buffer [feed_buffer $x $y]
        foreach point $group {
            [lindex $point 2] connect [[$buffer getFirstOutput] getNet]
        }
        lappend next [list $x $y [$buffer getFirstInput]]
    }
    set points $next
    set size 4
}

# The chain to the clusters stops a buffer short, because the buffers above
# the clusters stand where its last one would.
set clock_net [[$block findBTerm clk] getNet]
set port [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max(([$port xMin] + [$port xMax]) / 2, [$core xMin]), [$core xMax])}]
set port_y [expr {min(max(([$port yMin] + [$port yMax]) / 2, [$core yMin]), [$core yMax])}]
set entry [feed_buffer $port_x $port_y]
[$entry getFirstInput] connect $clock_net
foreach group [list $deep $points] fork {0 1} {
    if {[llength $group] == 0} {
        continue
    }
    lassign [centre $group] x y
    set net [feed_chain [[$entry getFirstOutput] getNet] $port_x $port_y $x $y $fork]
    foreach point $group {
        [lindex $point 2] connect $net
    }
}
puts "feed buffers: $feed_buffers, deep branches: [llength $deep]"

# clock leaves by root
# A leaf is a buffered net with register clock pins on it. Its root is the
# port or clock gate above the buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

# flop clocks and scan lockup latch enables
proc register_clocks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL" || $pin in {GATE GATE_N} && [$inst findITerm Q] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set leaves [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
    }
    if {[llength [register_clocks $net]] > 0} {
        dict lappend leaves [clock_root $net] $net
    }
}

# nearest leaf with room under the fanout limit
proc nearest_leaf {iterm nets} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# sram clocks ahead of the registers
# An SRAM needs 0.37 ns of hold on its inputs at the fast corner, against a
# clock-to-output of 0.15 ns in the registers that drive them, and its read
# path is the tightest one. Each macro is clocked from the first
# free-running branch above its nearest leaf that runs 0.75 ns ahead of the
# leaf at the slow corner, through a buffer of its own beside that branch's
# driver, so that the branch carries no long wire. The macro then sees the
# clock about 0.6 ns before its registers, and its inputs have over 4 ns of
# setup slack to give.
set sram_lead 0.75
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set moves [open $reports/clock_moves.rpt w]
set sram_buffers 0
foreach {a_clock b_clock} $sram_clocks {
    lassign [nearest_leaf $a_clock [dict get $leaves clk]] net distance
    if {$net eq ""} {
        error "cts: no register leaf left for [pin_name $a_clock]"
    }
    set leaf_arrival [clock_arrival $net]
    while {[clock_arrival $net] > $leaf_arrival - $sram_lead} {
        set above [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
        if {![string match sg13g2_buf_* [[[[$above getFirstOutput] getInst] getMaster] getName]]
            || [llength [$above getITerms]] > 8} {
            break
        }
        set net $above
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_sram_$sram_buffers"]
    set sram_net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
    $sram_net setSigType CLOCK
    [$buffer getFirstInput] connect $net
    [$buffer getFirstOutput] connect $sram_net
    $a_clock connect $sram_net
    $b_clock connect $sram_net
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts $moves [format "%-60s %-40s %.3f ns ahead of its leaf" [pin_name $a_clock] [$net getName] \
        [expr {$leaf_arrival - [clock_arrival $net]}]]
    incr sram_buffers
}

set pads 0
proc pad_input {iterm count} {
    global block pads
    for {set pad 0} {$pad < $count} {incr pad} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "clkbuf_pad_$pads"]
        set net [odb::dbNet_create $block "clknet_pad_$pads"]
        incr pads
        $net setSigType CLOCK
        set above [$iterm getNet]
        $iterm disconnect
        [$buffer getFirstInput] connect $above
        [$buffer getFirstOutput] connect $net
        $iterm connect $net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
    }
}

# stray and early sinks
# The builder can hang a sink far from its buffer, on a small gated net or
# on an upper branch of the register tree, and its clock slew then comes
# close to the limit of 150 ps at the typical corner. A sink over 150 um
# from its buffer moves to the nearest leaf of the same root. A sink on a
# net that also drives buffers runs 0.1 ns ahead of the leaves below it, and
# moves to the nearest leaf within 150 um, or else gets a pad of its own.
set reach [expr {150 * $dbu}]
dict for {root nets} $leaves {
    set ends {}
    foreach net $nets {
        if {![drives_buffers $net]} {
            lappend ends $net
        }
    }
    foreach net $nets {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set upper [drives_buffers $net]
        foreach iterm [register_clocks $net] {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach && !$upper} {
                continue
            }
            lassign [nearest_leaf $iterm $ends] other other_distance
            if {$other eq "" || !($distance > $reach && $other_distance < $distance
                || $upper && $other_distance <= $reach)} {
                if {$upper} {
                    pad_input $iterm 1
                    puts $moves [format "%-60s %-40s padded on an upper net" [pin_name $iterm] [$net getName]]
                }
                continue
            }
            $iterm disconnect
            $iterm connect $other
            puts $moves [format "%-60s %-40s %7.1f um, was %.1f um%s" [pin_name $iterm] [$other getName] \
                [expr {double($other_distance) / $dbu}] [expr {double($distance) / $dbu}] \
                [expr {$upper ? " on an upper net" : ""}]]
        }
    }
}
close $moves

# branches balanced
# Each gate, and the root of the free-running tree, is a branch. A branch
# whose registers come late is hung on a net of the feed above it within
# the buffer distance, and an early one gets pads of about 0.1 ns each at
# the slow corner: in front of the highest feed buffer whose branches all
# want them, or else in front of the branch.

# the buffered nets above a branch's input, nearest first
proc nets_above {clock_in} {
    set nets {}
    set net [$clock_in getNet]
    while {1} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $nets
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
}

# nets above a branch's input with room for one more load and a pin within
# the buffer distance, and the arrival at their drivers; pads shared with
# other branches are no place to hang a branch
proc branch_sources {clock_in} {
    global dbu
    lassign [$clock_in getAvgXY] found x y
    set sources {}
    set shared 0
    foreach net [nets_above $clock_in] {
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
            continue
        }
        set driver [[$source getInst] getName]
        set own [expr {$net eq [$clock_in getNet]}]
        set shared [expr {$shared || [string match clkbuf_feed_* $driver]}]
        if {$own || [llength [$net getITerms]] > 8 || ($shared && [string match clkbuf_pad_* $driver])} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= 400 * $dbu} {
                lappend sources [list $net [clock_pin_arrival $source]]
                break
            }
        }
    }
    return $sources
}

# the buffers that a branch leaves without loads, from its old net upward
proc dangling_branch {net} {
    set buffers {}
    set loads [expr {[llength [$net getITerms]] - 1}]
    while {$loads == 0 && [$net getBTermCount] == 0} {
        set inst [[$net getFirstOutput] getInst]
        if {![is_buffer $inst]} {
            break
        }
        lappend buffers $inst
        set net [[$inst getFirstInput] getNet]
        set loads [expr {[llength [$net getITerms]] - 2}]
    }
    return $buffers
}

set branches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        lappend branches [list [$inst getName] [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^clkbuf_regs_[0-9]+_clk$} [$inst getName]]} {
        lappend branches [list [$inst getName] [$inst getFirstInput] [[$inst getFirstOutput] getNet]]
    }
}

# The pads whose shift comes nearest to at least low and at most high. A
# pad is worth 0.10 to 0.13 ns in front of a gate at the slow corner.
proc pad_count {low high} {
    set best 0
    set best_miss [expr {max(0.0, $low, -$high)}]
    for {set count 1} {$count <= int(max($low, 0.0) / 0.1) + 1} {incr count} {
        set miss [expr {max(0.0, $low - 0.1 * $count, 0.13 * $count - $high)}]
        if {$miss < $best_miss} {
            set best $count
            set best_miss $miss
        }
    }
    return $best
}

set margin 0.01
set trims [open $reports/clock_trims.rpt w]
set dangling {}
set settled {}
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set latencies [register_latencies]
    set state {}
    foreach branch $branches {
        lassign $branch name clock_in net
        set pins [branch_registers $net]
        set span [branch_span $pins $latencies]
        if {$span ne ""} {
            lappend state [list $name $clock_in {*}$span [clock_pin_arrival $clock_in] [llength $pins]]
        }
    }

    # The span of the largest branch, the free-running tree, as the feed
    # leaves it is the window for all others. It then stands, and widens
    # only for a late branch with nowhere higher to go: a target taken
    # afresh each round drifted up with the load of each round's pads.
    if {$round == 0} {
        set largest [lindex [lsort -integer -decreasing -index 5 $state] 0]
        set bottom [expr {[lindex $largest 2] - $margin}]
        set top [expr {[lindex $largest 3] + $margin}]
    }
    puts $trims [format "round %d  window %.3f to %.3f ns" $round $bottom $top]

    # A branch takes the shift that brings its registers into the window,
    # or centres it there if it is the wider. Only a branch over 0.03 ns
    # late is hung higher, since that moves it by a whole buffer.
    set changes 0
    set wants [dict create]
    set room [dict create]
    foreach entry $state {
        lassign $entry name clock_in low high arrival
        set least [expr {$bottom - $low}]
        set most [expr {$top - $high}]
        if {$most < $least} {
            set least [expr {($least + $most) / 2}]
            set most $least
        }
        if {$least > 0 && $clock_in ni $settled} {
            dict set wants $clock_in [pad_count $least $most]
            dict set room $clock_in $most
        }
        if {$most >= -0.03} {
            continue
        }
        # the latest net that brings the branch into the window, else the
        # nearest earlier one, whose overshoot pads take up, else the
        # earliest
        set best ""
        foreach source [branch_sources $clock_in] {
            lassign $source net above
            set shift [expr {$above - $arrival}]
            set rank [expr {$shift > $most ? 2 : ($shift >= $least ? 0 : 1)}]
            if {$best eq "" || $rank < $best_rank || ($rank == $best_rank && ($rank == 2) == ($above < $best_arrival))} {
                set best $net
                set best_arrival $above
                set best_rank $rank
            }
        }
        if {$best eq ""} {
            set top [expr {max($top, $high)}]
            continue
        }
        # A branch that loses pads gets none again, which stops a branch
        # whose pad is worth more than the window from swinging.
        set old [$clock_in getNet]
        if {[string match clknet_pad_* [$old getName]]} {
            lappend settled $clock_in
        }
        $clock_in disconnect
        $clock_in connect $best
        lappend dangling {*}[dangling_branch $old]
        puts $trims [format "  %-50s %+.3f ns late, hung on %s" $name [expr {-$most}] [$best getName]]
        incr changes
    }

    # shared pads
    # A feed net whose branches all want pads takes as many as the fewest
    # that any of them wants, in front of its driver, the nets with most
    # branches first. A pad in front of a feed buffer is worth up to
    # 0.15 ns, so none of them may be pushed past the window by that.
    set feed_nets [dict create]
    foreach entry $state {
        set clock_in [lindex $entry 1]
        foreach net [lrange [nets_above $clock_in] 0 end-1] {
            if {[string match clkbuf_feed_* [[[$net getFirstOutput] getInst] getName]]} {
                dict lappend feed_nets [$net getName] $clock_in
            }
        }
    }
    set order [lsort -integer -decreasing -index 1 [lmap {name under} $feed_nets {list $name [llength $under]}]]
    foreach entry $order {
        set name [lindex $entry 0]
        set under [dict get $feed_nets $name]
        if {[llength $under] < 2} {
            continue
        }
        set count [tcl::mathfunc::min {*}[lmap clock_in $under {
            expr {[dict exists $wants $clock_in] ? min([dict get $wants $clock_in],
                int([dict get $room $clock_in] / 0.15)) : 0}}]]
        if {$count == 0} {
            continue
        }
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        pad_input [$driver getFirstInput] $count
        foreach clock_in $under {
            dict incr wants $clock_in -$count
        }
        puts $trims [format "  %-50s %d pads for %d branches" [$driver getName] $count [llength $under]]
        incr changes
    }

    # branch pads
    foreach entry $state {
        lassign $entry name clock_in low high
        if {![dict exists $wants $clock_in] || [dict get $wants $clock_in] == 0} {
            continue
        }
        pad_input $clock_in [dict get $wants $clock_in]
        puts $trims [format "  %-50s %d pads, %.3f to %.3f ns" $name [dict get $wants $clock_in] $low $high]
        incr changes
    }
    if {$changes == 0} {
        break
    }
}
close $trims

# Deleting cells by hand here crashes the later repair (a stale network
# term), so the resizer removes the buffers that lost their loads.
if {[llength $dangling] > 0} {
    estimate_parasitics -placement
    remove_buffers {*}[lmap inst $dangling {get_cells [$inst getName]}]
}
puts "clock buffers left without loads and removed: [llength $dangling]"

# timing on the built tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement


file delete $reports/summary.rpt
corner_summary $reports/summary.rpt "tree built, before repair"

# electrical repair
# The functional constraints hold both scan ports at 0, which hides their
# loads, so the case analysis is lifted meanwhile.
unset_case_analysis [get_ports {scan_enable scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable scan_mode}]

# setup repair
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin
corner_summary $reports/summary.rpt "after setup repair"

# hold repair at both corners
# Synthesis keeps the delay cells out of the logic, but hold repair may use
# them. Scan enable is left free so that the shift paths from flop to flop
# get repaired too.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
unset_case_analysis [get_ports scan_enable]
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
set_case_analysis 0 [get_ports scan_enable]
set_dont_use $::env(SYNTH_DONT_USE)

set added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
set out [open $reports/hold_cells.rpt w]
set total 0
dict for {master count} $added {
    puts $out [format "%-24s %6d" $master $count]
    incr total $count
}
puts $out [format "%-24s %6d" total $total]
close $out
corner_summary $reports/summary.rpt "after hold repair"

# legal placement
global_connect
detailed_placement
check_placement -verbose
write_db $build/5_cts.odb

# reports
estimate_parasitics -placement
corner_summary $reports/summary.rpt "legalized"
file delete $reports/skew.rpt $reports/latency.rpt $reports/clock_tree.rpt
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $reports/skew.rpt
    report_clock_latency -scenes $corner >> $reports/latency.rpt
}
report_clock_tree $reports/clock_tree.rpt "legalized, placement parasitics"

# register arrivals
# The insertion above spans every clock pin, the SRAMs' and the gates'
# among them. Skew is the spread over the registers alone, each midway
# between early and late, as sign-off takes it.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $reports/clock_tree.rpt a]
puts $out "registers, legalized, placement parasitics"
foreach corner $stage_corners {
    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {1e9 * [dict get $corners $corner]}]
            }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $out [format "  %-4s  %-8s  %5d registers  %6.3f to %6.3f ns  mean %6.3f ns  spread %6.3f ns" \
            $corner $clock [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [expr {$high - $low}]]
    }
}
set crowded 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8 && ([$net getSigType] eq "CLOCK"
        || $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1")} {
        puts $out "  [$net getName] has $loads loads"
        incr crowded
    }
}
puts $out "clock nets over 8 loads: $crowded"
close $out
report_cts -out_file $reports/cts.rpt

set accumulate [accumulate_registers]
report_corner_paths
report_checks -path_delay max -scenes slow -from $accumulate -to $accumulate -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/accumulate_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
puts [read [open $reports/summary.rpt]]
