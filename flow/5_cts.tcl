set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
open_stage 5_cts 4_place.odb {slow fast}

set sdc [file dirname $flow]/constraints/func.sdc
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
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
# sinks at most.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -repair_clock_nets

# clock fanout
# Where the branches of a small gated tree are shorter than the buffer
# distance, the builder lets one buffer drive all 16 of its leaf buffers.
# Such a buffer is cloned on its own input, and the clones share the loads
# by location, which keeps the tree's depth.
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
        set sum_x 0
        set sum_y 0
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        foreach sink $members {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $clone_net
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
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

# sram clocks onto free-running leaves
set moves [open $reports/clock_moves.rpt w]
foreach iterm $sram_clocks {
    lassign [nearest_leaf $iterm [dict get $leaves clk]] net distance
    if {$net eq ""} {
        error "cts: no register leaf left for [pin_name $iterm]"
    }
    $iterm connect $net
    puts $moves [format "%-60s %-40s %7.1f um" [pin_name $iterm] [$net getName] [expr {double($distance) / $dbu}]]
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
file delete $reports/skew.rpt $reports/latency.rpt
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $reports/skew.rpt
    report_clock_latency -scenes $corner >> $reports/latency.rpt
}
report_cts -out_file $reports/cts.rpt

set accumulate [accumulate_registers]
report_corner_paths
report_checks -path_delay max -scenes slow -from $accumulate -to $accumulate -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/accumulate_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
puts [read [open $reports/summary.rpt]]
