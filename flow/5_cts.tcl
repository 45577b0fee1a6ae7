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
# sinks at most. The builder buffers its wires every 400 um. Clock
# gates, which the builder treats as macros, are clustered in pairs at most
# 50 um apart, so that each gate's branch is balanced nearly on its own.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 50 -distance_between_buffers 400 -repair_clock_nets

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
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

proc flop_clocks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

set leaves [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[llength [flop_clocks $net]] > 0} {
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

proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
proc clock_pin_arrival {iterm} {
    return [get_property [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]] arrival_max_rise]
}
proc clock_arrival {net} {
    return [clock_pin_arrival [$net getFirstOutput]]
}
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

# stray sinks
# The builder can hang a sink far from its buffer, on a small gated net or
# on an upper branch of the register tree, and its clock slew then comes
# close to the limit of 150 ps at the typical corner. A sink over 150 um
# from its buffer moves to the nearest leaf of the same root.
set reach [expr {150 * $dbu}]
dict for {root nets} $leaves {
    foreach net $nets {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        foreach iterm [flop_clocks $net] {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach} {
                continue
            }
            lassign [nearest_leaf $iterm $nets] other other_distance
            if {$other eq "" || $other_distance >= $distance} {
                continue
            }
            $iterm disconnect
            $iterm connect $other
            puts $moves [format "%-60s %-40s %7.1f um, was %.1f um" [pin_name $iterm] [$other getName] \
                [expr {double($other_distance) / $dbu}] [expr {double($distance) / $dbu}]]
        }
    }
}
close $moves

# branches balanced
# The builder balances each gated tree against the free-running one with its
# own delay model. Timed on the built tree, the gated trees came out up to
# 0.4 ns late at the slow corner, and the free-running tree was held back by
# a chain of delay buffers to meet them. Each gate, and the root of the
# free-running tree, is a branch here. A branch is hung higher up the tree
# when its registers are late and gets a buffer in front when they are
# early, against the latest arrival that every branch can still reach.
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
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}
# nets above a branch's input with room for one more load, and the arrival
# at their drivers
proc branch_sources {clock_in} {
    set sources {}
    set net [$clock_in getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] getFirstInput] getNet]
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
            break
        }
        if {[llength [$net getITerms]] <= 8} {
            lappend sources [list $net [clock_pin_arrival $source]]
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
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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
set trims [open $reports/clock_trims.rpt w]
set added 0
set dangling {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set state {}
    set target 0.0
    foreach branch $branches {
        lassign $branch name clock_in net
        set pins [branch_registers $net]
        if {[llength $pins] == 0} {
            continue
        }
        set mean [mean_arrival $pins]
        set arrival [clock_pin_arrival $clock_in]
        set sources [branch_sources $clock_in]
        set floor $mean
        foreach source $sources {
            set floor [expr {min($floor, $mean - $arrival + [lindex $source 1])}]
        }
        set target [expr {max($target, $floor)}]
        lappend state [list $name $clock_in $mean $arrival $sources]
    }
    puts $trims [format "round %d  target %.3f ns" $round $target]
    set changes 0
    foreach entry $state {
        lassign $entry name clock_in mean arrival sources
        set late [expr {$mean - $target}]
        if {$late > 0.07} {
            # sources again, so that branches moved in this round count
            # against the fanout limit
            set wanted [expr {$arrival - $late}]
            set best ""
            foreach source [branch_sources $clock_in] {
                lassign $source net above
                if {$best eq "" || abs($above - $wanted) < abs($best_arrival - $wanted)} {
                    set best $net
                    set best_arrival $above
                }
            }
            if {$best eq "" || abs($best_arrival - $wanted) >= $late} {
                continue
            }
            set old [$clock_in getNet]
            $clock_in disconnect
            $clock_in connect $best
            lappend dangling {*}[dangling_branch $old]
            puts $trims [format "  %-50s %+.3f ns, hung on %s" $name $late [$best getName]]
            incr changes
        } elseif {$late < -0.07} {
            set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_trim_$added"]
            set extra_net [odb::dbNet_create $block "clknet_trim_$added"]
            incr added
            $extra_net setSigType CLOCK
            set above [$clock_in getNet]
            $clock_in disconnect
            [$extra getFirstInput] connect $above
            [$extra getFirstOutput] connect $extra_net
            $clock_in connect $extra_net
            $extra setLocation {*}[[$clock_in getInst] getLocation]
            $extra setPlacementStatus PLACED
            puts $trims [format "  %-50s %+.3f ns, buffer added" $name $late]
            incr changes
        }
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
report_cts -out_file $reports/cts.rpt

set accumulate [accumulate_registers]
report_corner_paths
report_checks -path_delay max -scenes slow -from $accumulate -to $accumulate -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/accumulate_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
puts [read [open $reports/summary.rpt]]
