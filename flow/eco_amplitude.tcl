set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/stage.tcl
source $flow/scan.tcl

# Release 1.1 is made on release 1.0's final database, which make rebuilds
# with the frozen scripts. The patch is written here by hand, so that no
# existing cell is removed or re-mapped.
set release $build
set build $release/eco
file mkdir $build
open_stage eco ../final.odb {slow typ fast}
set db [ord::get_db]
file delete $reports/summary.rpt $reports/cells.rpt $reports/nets.rpt

source $flow/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_dont_use $::env(SYNTH_DONT_USE)

# release 1.0 on its own extraction
foreach corner {slow typ fast} {
    read_spef -corner $corner $release/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]
corner_summary $reports/summary.rpt "release 1.0, extracted"

# state before the patch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins [lmap port [$net getBTerms] {$port getName}]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set terms [dict create]
foreach net [$block getNets] {
    dict set terms [$net getName] [net_pins $net]
}

# patch
proc existing_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "eco: net $name is missing"
    }
    return $net
}

proc existing_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: cell $name is missing"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    lappend ::patch_nets $net
    return $net
}

# pins: pin net pin net ...
proc new_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_$master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::patch_cells $inst
    return $inst
}

# A gate in front of the D pin of an existing register takes the net that
# fed the pin on its pin OLD.
proc gate_in_front {flop master name pins} {
    set d [[existing_inst $flop] findITerm D]
    set old [$d getNet]
    $d disconnect
    set gated [new_net ${name}_d]
    $d connect $gated
    set output [expr {[string match a21o* $master] || [string match or* $master] || [string match and* $master] ? "X" : "Y"}]
    set connected {}
    foreach {pin net} $pins {
        lappend connected $pin [expr {$net eq "OLD" ? $old : $net}]
    }
    new_cell $master $name [concat $connected [list $output $gated]]
}

set patch_cells {}
set patch_nets {}
foreach name {access access_write busy u_result.composed} {
    set signal($name) [existing_net $name]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [existing_net access_addr\[$bit\]]
}

# address decode
set high_zero [new_net eco_net_address_high_zero]
new_cell nor4_1 eco_address_high_zero [list A $address(7) B $address(6) C $address(5) D $address(4) Y $high_zero]
set bits_21_zero [new_net eco_net_address_bits_21_zero]
new_cell nor2_1 eco_address_bits_21_zero [list A $address(2) B $address(1) Y $bits_21_zero]
set select_09 [new_net eco_net_select_amplitude_min]
new_cell and4_1 eco_select_amplitude_min [list A $high_zero B $address(3) C $address(0) D $bits_21_zero X $select_09]
set low_zero [new_net eco_net_address_low_zero]
new_cell nor4_1 eco_address_low_zero [list A $address(3) B $address(2) C $address(1) D $address(0) Y $low_zero]
set select_00 [new_net eco_net_select_id]
new_cell and2_1 eco_select_id [list A $high_zero B $low_zero X $select_00]
set read_id_n [new_net eco_net_read_id_n]
new_cell nand2_1 eco_read_id_n [list A $signal(access) B $select_00 Y $read_id_n]
set read_id [new_net eco_net_read_id]
new_cell inv_1 eco_read_id [list A $read_id_n Y $read_id]

# write and refusal
# A write while busy is refused. The net busy already holds first_accept,
# and it lies on the register file's worst path, so it takes one new load.
set access_09 [new_net eco_net_access_amplitude_min]
new_cell and2_1 eco_access_amplitude_min [list A $signal(access) B $select_09 X $access_09]
set write_09 [new_net eco_net_write_amplitude_min]
new_cell and2_1 eco_write_amplitude_min [list A $access_09 B $signal(access_write) X $write_09]
set allowed_09 [new_net eco_net_write_amplitude_min_allowed]
new_cell nor2b_1 eco_write_amplitude_min_allowed [list A $signal(busy) B_N $write_09 Y $allowed_09]
foreach copy {0 1} {
    set load_09($copy) [new_net eco_net_load_amplitude_min_$copy]
    new_cell buf_1 eco_load_amplitude_min_$copy [list A $allowed_09 X $load_09($copy)]
}
set refused_09 [new_net eco_net_refused_amplitude_min]
new_cell nor2b_1 eco_refused_amplitude_min [list A $allowed_09 B_N $write_09 Y $refused_09]
gate_in_front u_registers.refused_flag_reg or2_1 eco_refused_flag [list A OLD B $refused_09]

# AMPLITUDE_MIN
# Bit 15 resets to 1, so its flop holds the inverted bit, as synthesis
# maps a register that resets to 1.
for {set bit 0} {$bit < 16} {incr bit} {
    set flop u_registers.amplitude_min\[$bit\]_reg
    set q($bit) [new_net [expr {$bit == 15 ? "eco_amplitude_min_15_n" : "amplitude_min\[$bit\]"}]]
    set d [new_net eco_net_amplitude_min_${bit}_d]
    set data [existing_net access_wdata\[$bit\]]
    if {$bit == 15} {
        set inverted [new_net eco_net_wdata_15_n]
        new_cell inv_1 eco_wdata_15_n [list A $data Y $inverted]
        set data $inverted
    }
    new_cell mux2_1 eco_amplitude_min_${bit}_mux [list A0 $q($bit) A1 $data S $load_09([expr {$bit / 8}]) X $d]
    new_cell sdfrbpq_1 $flop [list D $d Q $q($bit)]
    lappend amplitude_flops [existing_inst $flop]
}
foreach copy {0 1 2} {
    set sign($copy) [new_net eco_net_amplitude_min_15_$copy]
    new_cell inv_1 eco_amplitude_min_15_$copy [list A $q(15) Y $sign($copy)]
}

# read term
# At 0x09 release 1.0 read 0, so each bit ORs in the floor. The ID's
# revision changes from 1 to 2 in bits 1:0.
foreach copy {0 1 2 3} {
    set read_09($copy) [new_net eco_net_read_amplitude_min_$copy]
    new_cell buf_1 eco_read_amplitude_min_$copy [list A $access_09 X $read_09($copy)]
}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop u_cfg_port.held_rdata\[$bit\]_reg
    set floor [expr {$bit < 15 ? $q($bit) : $sign([expr {($bit - 15) / 6}])}]
    set read [expr {$read_09([expr {$bit / 8}])}]
    if {$bit == 0} {
        set term [new_net eco_net_read_term_0]
        new_cell and2_1 eco_read_term_0 [list A $read B $floor X $term]
        gate_in_front $flop a21o_1 eco_held_rdata_0 [list A1 OLD A2 $read_id_n B1 $term]
    } elseif {$bit == 1} {
        set term [new_net eco_net_read_term_1]
        new_cell and2_1 eco_read_term_1 [list A $read B $floor X $term]
        gate_in_front $flop or3_1 eco_held_rdata_1 [list A OLD B $read_id C $term]
    } else {
        gate_in_front $flop a21o_1 eco_held_rdata_$bit [list A1 $read A2 $floor B1 OLD]
    }
}

# amplitude compare
# The signed compare is an unsigned one with the sign bits inverted. Each
# bit gives less-than and equal, and a tree of four levels merges them from
# the top bit down.
for {set bit 0} {$bit < 16} {incr bit} {
    set amplitude [existing_net proc_amplitude\[$bit\]]
    set less($bit) [new_net eco_net_less_0_$bit]
    set equal($bit) [new_net eco_net_equal_0_$bit]
    if {$bit == 15} {
        new_cell and2_1 eco_less_0_15 [list A $amplitude B $q(15) X $less(15)]
        new_cell xor2_1 eco_equal_0_15 [list A $amplitude B $q(15) X $equal(15)]
    } else {
        new_cell nor2b_1 eco_less_0_$bit [list A $amplitude B_N $q($bit) Y $less($bit)]
        if {$bit > 0} {
            new_cell xnor2_1 eco_equal_0_$bit [list A $amplitude B $q($bit) Y $equal($bit)]
        }
    }
}
set width 16
for {set level 1} {$level <= 4} {incr level} {
    set width [expr {$width / 2}]
    for {set group 0} {$group < $width} {incr group} {
        set high [expr {2 * $group + 1}]
        set low [expr {2 * $group}]
        set merged_less($group) [new_net eco_net_less_${level}_$group]
        new_cell a21o_1 eco_less_${level}_$group [list A1 $equal($high) A2 $less($low) B1 $less($high) X $merged_less($group)]
        if {$group > 0} {
            set merged_equal($group) [new_net eco_net_equal_${level}_$group]
            new_cell and2_1 eco_equal_${level}_$group [list A $equal($high) B $equal($low) X $merged_equal($group)]
        }
    }
    array unset less
    array unset equal
    array set less [array get merged_less]
    array set equal [array get merged_equal]
    array unset merged_less
    array unset merged_equal
}
set below_floor [new_net eco_net_below_amplitude_min_n]
new_cell nand2_1 eco_below_amplitude_min_n [list A $signal(u_result.composed) B $less(0) Y $below_floor]
gate_in_front u_result.hold_in_range_reg and2_1 eco_hold_in_range [list A OLD B $below_floor]

# taps on existing nets
# An existing net reaches the patch only through a tap buffer beside its
# driver, so that no existing wire grows longer. A new load far from the
# driver of busy cost 0.35 ns on the register file's worst path. Where a net
# is already at the fanout limit of 8, the tap also takes over the existing
# load nearest to it. The nets that fed a gated D pin end at that pin as
# before, since the gate is placed at its register.
proc pin_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchors [dict create]
set d_nets {}
foreach inst $patch_cells {
    if {[string match eco_held_rdata_* [$inst getName]] || [$inst getName] in {eco_refused_flag eco_hold_in_range}} {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set flop [$iterm getInst]
            }
        }
        dict set anchors $inst [centre $flop]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $terms [$net getName]]} {
                lappend d_nets [$net getName]
            }
        }
    }
}
set sources {}
foreach net [$block getNets] {
    if {[dict exists $terms [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > 0 && [lsearch -exact $d_nets [$net getName]] < 0} {
            lappend sources [list $net $loads]
        }
    }
}
set tap_count 0
foreach source $sources {
    lassign $source net loads
    set tap_net [new_net eco_net_tap_$tap_count]
    set tap [new_cell buf_1 eco_tap_$tap_count [list A $net X $tap_net]]
    incr tap_count
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    set driver [$net getFirstOutput]
    lassign [centre [$driver getInst]] dx dy
    dict set anchors $tap [list $dx $dy]
    while {[pin_loads $net] > 8} {
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $tap} {
                continue
            }
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        $nearest disconnect
        $nearest connect $tap_net
    }
}

# placement of the patch
# Each new cell starts at the mean of the pins that it connects to, found
# over a few rounds, and is legalized with every existing cell locked.
remove_fillers
set core [$block getCoreArea]
foreach inst $patch_cells {
    if {[dict exists $anchors $inst]} {
        $inst setLocation {*}[dict get $anchors $inst]
    } else {
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $patch_cells {
        if {[dict exists $anchors $inst]} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [centre [$other getInst]] px py
                    incr x $px
                    incr y $py
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        }
    }
}

proc lock_existing {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc place_new {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
            $inst setPlacementStatus PLACED
        }
    }
    set locked [lock_existing]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

foreach inst $patch_cells {
    $inst setPlacementStatus PLACED
}
place_new

# clock, reset and scan enable of the new flops
# The leaves near the register file that have room clock its worst paths,
# whose start would move later under more load. Each half of the new flops
# gets a leaf buffer of its own instead, on the nearest upper net of the
# register tree with room. A new flop joins the nearest branch of the
# compute reset and of the scan enable with room under the fanout limit of 8.
proc source_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach port [$net getBTerms] {
            return [scan::plain [$port getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            return [scan::plain [$inst getName]]/[[$driver getMTerm] getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc candidates {pin source pattern} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getFirstOutput] eq "NULL" || ![regexp $pattern [$net getName]]} {
            continue
        }
        set drives 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                set drives 1
                break
            }
        }
        if {$drives && [source_of $net] eq $source} {
            lappend nets $net
        }
    }
    return $nets
}

proc join_nearest {flop pin nets} {
    lassign [centre $flop] x y
    set best ""
    foreach net $nets {
        if {[pin_loads $net] >= 8} {
            continue
        }
        lassign [centre [[$net getFirstOutput] getInst]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net with room for [$flop getName]/$pin"
    }
    [$flop findITerm $pin] connect $best
    return [list [$best getName] [expr {$best_distance / 1000.0}]]
}

set upper_nets {}
foreach net [$block getNets] {
    if {![regexp {^clknet_\d+_\d+__leaf_clk_regs$} [$net getName]] || [source_of $net] ne "clk"} {
        continue
    }
    set leaves 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            incr leaves
        }
    }
    if {$leaves > 0} {
        lappend upper_nets $net
    }
}
set by_x [lsort -integer -index 1 [lmap flop $amplitude_flops {list $flop [lindex [centre $flop] 0]}]]
set out [open $reports/hookup.rpt w]
puts $out "leaf buffer  upper net  distance um  flops"
foreach half {0 1} {
    set group [lmap item [lrange $by_x [expr {8 * $half}] [expr {8 * $half + 7}]] {lindex $item 0}]
    set x 0
    set y 0
    foreach flop $group {
        lassign [centre $flop] fx fy
        incr x $fx
        incr y $fy
    }
    set leaf [new_cell buf_16 clkbuf_eco_$half {}]
    $leaf setLocation [expr {$x / 8}] [expr {$y / 8}]
    set upper [join_nearest $leaf A $upper_nets]
    set leaf_net [new_net clknet_eco_$half]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach flop $group {
        [$flop findITerm CLK] connect $leaf_net
    }
    puts $out "clkbuf_eco_$half  [join $upper {  }]  [join [lmap flop $group {scan::plain [$flop getName]}] { }]"
}
place_new

set reference [existing_inst u_registers.range_min\[0\]_reg]
set reset_source [source_of [[$reference findITerm RESET_B] getNet]]
set reset_nets [candidates RESET_B $reset_source {.}]
set enable_nets [candidates SCE scan_enable {.}]
puts $out "flop  reset net  distance um  scan enable net  distance um"
foreach flop $amplitude_flops {
    set reset [join_nearest $flop RESET_B $reset_nets]
    set enable [join_nearest $flop SCE $enable_nets]
    puts $out "[scan::plain [$flop getName]]  [join $reset {  }]  [join $enable {  }]"
}
close $out

# scan
# The new flops join the clk chain that passes the register file, between
# two flops of the register file's ungated branch, in the order of a walk
# from the nearest one.
proc scan_sinks {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [scan::plain [$port getName]]]} {
            lappend found [list port [scan::plain [$port getName]] ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($master eq $scan::lockup && $pin eq "D")} {
            lappend found [list inst $inst $iterm]
        } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} {
            lappend found {*}[scan_sinks [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc next_in_chain {inst} {
    set sinks [scan_sinks [[$inst findITerm Q] getNet]]
    if {[llength $sinks] != 1} {
        error "eco: the scan path after [$inst getName] reaches [llength $sinks] sinks"
    }
    return [lindex $sinks 0]
}

lassign [centre [lindex $amplitude_flops 0]] group_x group_y
set best ""
foreach inst [$block getInsts] {
    if {![string match u_registers.range_* [scan::plain [$inst getName]]] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[source_of [[$inst findITerm CLK] getNet]] ne "clk"} {
        continue
    }
    lassign [next_in_chain $inst] kind sink pin
    if {$kind ne "inst" || [[$pin getMTerm] getName] ne "SCD" || [source_of [[$sink findITerm CLK] getNet]] ne "clk"} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_sink $pin
    }
}
if {$best eq ""} {
    error "eco: no register file flop to stitch after"
}

set remaining $amplitude_flops
set order {}
set previous $best
while {[llength $remaining] > 0} {
    lassign [centre $previous] px py
    set nearest ""
    foreach flop $remaining {
        lassign [centre $flop] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set previous $nearest
}

set source_net [$best_sink getNet]
$best_sink disconnect
set previous_net $source_net
foreach flop $order {
    [$flop findITerm SCD] connect $previous_net
    set previous_net [[$flop findITerm Q] getNet]
}
$best_sink connect $previous_net

# chain report
# The chain that now holds the new flops is found by following it to its
# scan output, and counts 16 flops more than in release 1.0.
set step [list inst $best]
while {[lindex $step 0] eq "inst"} {
    set step [next_in_chain [lindex $step 1]]
}
if {![regexp {^scan_out\[(\d+)\]$} [lindex $step 1] -> grown]} {
    error "eco: the chain ends at [lindex $step 1]"
}
set in [open $release/reports/4_place/scan_chains.rpt]
set out [open $build/scan_chains.rpt w]
puts $out [gets $in]
while {[gets $in line] >= 0} {
    lassign $line index clock flops lockups last
    if {$index == $grown} {
        incr flops [llength $amplitude_flops]
    }
    puts $out [format "%-6s %-8s %7s %8s  %s" $index $clock $flops $lockups $last]
}
close $in
close $out
set out [open $reports/scan.rpt w]
puts $out "chain $grown: [llength $amplitude_flops] flops after [scan::plain [$best getName]], before [scan::plain [[$best_sink getInst] getName]]"
foreach flop $order {
    puts $out "  [scan::plain [$flop getName]]"
}
close $out

# repair of the touched nets
# Existing cells keep their sizes and places, so repair may only buffer.
# Nets without wires are estimated from placement, and the others keep
# release 1.0's extraction.
est::set_parasitics_src placement
proc touched_nets {} {
    set touched [dict create]
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::terms $name] || [dict get $::terms $name] ne [net_pins $net])} {
            dict set touched $name $net
        }
    }
    return $touched
}
dict for {name net} [touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
corner_summary $reports/summary.rpt "patched, new nets estimated"
# Existing nets are held, so that repair sizes and buffers only the
# patch's own nets, whose drivers are all new.
set held {}
foreach net [$block getNets] {
    if {[dict exists $terms [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
unset_case_analysis [get_ports {scan_enable scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
place_new
corner_summary $reports/summary.rpt "design repaired"

unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 0.03 -skip_pin_swap
set_case_analysis 0 [get_ports scan_enable]
set_dont_use $::env(SYNTH_DONT_USE)
place_new
corner_summary $reports/summary.rpt "hold repaired"

foreach object $held {
    $object setDoNotTouch 0
}

# cells and nets of the patch
set added {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added [list [scan::plain $name] [[$inst getMaster] getName]]
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed [scan::plain $name]
    }
}
set touched [touched_nets]
set out [open $reports/cells.rpt w]
foreach cell [lsort -index 0 $added] {
    puts $out [join $cell "  "]
}
close $out
set out [open $reports/nets.rpt w]
foreach name [lsort [dict keys $touched]] {
    puts $out [scan::plain $name]
}
close $out
set out [open $reports/summary.rpt a]
puts $out "cells added [llength $added], existing cells changed [llength $changed], nets touched [dict size $touched]"
close $out
if {[llength $changed] > 0} {
    error "eco: existing cells changed: [lrange $changed 0 9]"
}

# hand-over to the routing session
# The touched nets lose their wires here and are routed in a session of
# their own (flow/eco_route.tcl), around the other nets' wires.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
check_placement -verbose
write_db $build/eco_placed.odb
write_def $build/eco_placed.def
set out [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out [scan::plain $name]
}
close $out
