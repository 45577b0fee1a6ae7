set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/4_place.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {rule ok message} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $message]
    if {!$ok} {
        incr ::failures
    }
}

# A target is release 1.0's unless the environment gives another, as the
# compact derivative's check does.
proc setting {name default} {
    if {![info exists ::env($name)]} {
        return $default
    }
    if {![string is double -strict $::env($name)]} {
        error "floorplan check: $name is not a number: '$::env($name)'"
    }
    return [expr {double($::env($name))}]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}

# loads of a net, looking through buffers, as pairs of kind and object
proc sinks {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend found [list port $port]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [[$inst getFirstOutput] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[sinks $next]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# clock port behind buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [plain [$port getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return "NULL"
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [near $ratio 1.5 0.01] [format "die %.2f x %.2f um, ratio %.3f (3:2)" \
    [um [$die dx]] [um [$die dy]] $ratio]

# utilization
# The outline is set at the target before placement, 56% in release 1.0.
# Placement repair may add at most a quarter to the cell area that this
# outline was sized for.
set target [setting CHECK_UTILIZATION 56.0]
set growth 0.25
set cell_area 0.0
set macro_area 0.0
set macros {}
set plain_flops 0
set scan_flops {}
set latches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[regexp {^sg13g2_df} [$master getName]]} {
        incr plain_flops
    } elseif {[regexp {^sg13g2_dl[lh]} [$master getName]]} {
        lappend latches $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set ceiling [expr {100 * ((1 + $growth) * ($target / 100 * $core_area - $macro_area) + $macro_area) / $core_area}]
result utilization [expr {$utilization >= $target - 0.5 && $utilization <= $ceiling}] \
    [format "%.1f%% placed, from %.1f%% to %.1f%% allowed" $utilization [expr {$target - 0.5}] $ceiling]

# macro rows, from north
set plan {
    reference 0 1 0 R0 south
    reference 1 1 1 R0 south
    target    0 2 0 R0 south
    target    1 2 1 R0 south
    target    2 3 0 MX north
    target    3 3 1 MX north
    reference 2 4 0 MX north
    reference 3 4 1 MX north
}
set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram
        && [regexp {g_bank\[(\d+)\][./]u_(target|reference)_bank} [plain [$inst getName]] -> bank path]} {
        dict set srams "$path $bank" $inst
    }
}
result macro_count [expr {[llength $macros] == 8 && [dict size $srams] == 8}] \
    "[llength $macros] macros, [dict size $srams] banks"

set row_height 3780
set site_width 480
set west_strip [setting CHECK_WEST_STRIP 80.0]
set street [setting CHECK_STREET 60.0]
set channel_n_target [setting CHECK_CHANNEL_N 70.0]
set channel_s_target [setting CHECK_CHANNEL_S 70.0]
set halo [setting CHECK_HALO 10.0]
set boxes {}
foreach {path bank row column orientation facing} $plan {
    if {![dict exists $srams "$path $bank"]} {
        result macro_place 0 "$path bank $bank is missing"
        continue
    }
    set inst [dict get $srams "$path $bank"]
    set box [$inst getBBox]
    set name "$path bank $bank"
    lassign [$inst getOrigin] x y
    set on_grid [expr {$x % 5 == 0 && $y % 5 == 0
        && ([$box yMin] - [$core yMin]) % $row_height == 0
        && ([$box xMin] - [$core xMin]) % $site_width == 0}]
    result macro_grid $on_grid [format "%s at %.2f %.2f on the manufacturing, site and row grids" \
        $name [um [$box xMin]] [um [$box yMin]]]
    result macro_orient [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] \
        "$name [$inst getOrient] [$inst getPlacementStatus], planned $orientation"

    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            lappend pin_y [$pin yMin] [$pin yMax]
        }
    }
    set pin_y [lsort -integer $pin_y]
    set edge [expr {$facing eq "south" ? [$box yMin] : [$box yMax]}]
    set pins_facing [expr {[llength $pin_y] > 0
        && [near [lindex $pin_y 0] $edge 1000] && [near [lindex $pin_y end] $edge 1000]}]
    result macro_pins $pins_facing "$name pins face $facing"

    dict set boxes "$row $column" $box
}

if {[dict size $boxes] == 8} {
    set column_0 [[dict get $boxes "1 0"] xMin]
    set column_1 [[dict get $boxes "1 1"] xMin]
    set width [[dict get $boxes "1 0"] getDX]
    set aligned 1
    foreach row {1 2 3 4} {
        set aligned [expr {$aligned && [[dict get $boxes "$row 0"] xMin] == $column_0
            && [[dict get $boxes "$row 1"] xMin] == $column_1}]
    }
    result macro_columns [expr {$aligned
        && [near [um [expr {$column_0 - [$core xMin]}]] $west_strip 0.5]
        && [near [um [expr {$column_1 - $column_0 - $width}]] $street 0.5]}] \
        [format "west strip %.2f um, street %.2f um" [um [expr {$column_0 - [$core xMin]}]] \
        [um [expr {$column_1 - $column_0 - $width}]]]
    set north_gap [um [expr {[$core yMax] - [[dict get $boxes "1 0"] yMax]}]]
    set south_gap [um [expr {[[dict get $boxes "4 0"] yMin] - [$core yMin]}]]
    set channel_n [um [expr {[[dict get $boxes "1 0"] yMin] - [[dict get $boxes "2 0"] yMax]}]]
    set channel_s [um [expr {[[dict get $boxes "3 0"] yMin] - [[dict get $boxes "4 0"] yMax]}]]
    set same_rows 1
    foreach row {1 2 3 4} {
        set same_rows [expr {$same_rows && [[dict get $boxes "$row 0"] yMin] == [[dict get $boxes "$row 1"] yMin]}]
    }
    result macro_rows [expr {$same_rows && $north_gap < 3.78 && $south_gap == 0
        && [near $channel_n $channel_n_target 3.78] && [near $channel_s $channel_s_target 3.78]}] \
        [format "core edges %.2f and %.2f um away, channels N %.2f and S %.2f um" \
        $north_gap $south_gap $channel_n $channel_s]
}

# keep-outs
set halo_dbu [expr {int($halo * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr intruders
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr intruders
        }
    }
}
result halo [expr {$intruders == 0}] "$intruders rows or cells within $halo um of a macro"

if {[dict size $boxes] == 8} {
    set covered 0
    foreach row {1 2 3 4} {
        set west [dict get $boxes "$row 0"]
        set east [dict get $boxes "$row 1"]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]
                && [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
                incr covered
                break
            }
        }
    }
    result street_blockage [expr {$covered == 4}] "$covered of 4 streets under a soft blockage"
}

# pins
set edges {
    {^(smp_.*|clk|rst_n)$} west
    {^(res_.*|reg_.*|cfg_clk|cfg_rst_n)$} east
    {^scan_.*$} south
}
set misplaced {}
set signal_pins 0
foreach port [$block getBTerms] {
    set name [plain [$port getName]]
    if {[$port getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        result supply_pins [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] \
            "$name on [lsort -unique $layers]"
        continue
    }
    incr signal_pins
    set side ""
    foreach {pattern edge} $edges {
        if {[regexp $pattern $name]} {
            set side $edge
            break
        }
    }
    set pins [$port getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [$port getBBox]
    set at ""
    if {[$box xMin] == [$die xMin]} {
        set at west
    } elseif {[$box xMax] == [$die xMax]} {
        set at east
    } elseif {[$box yMin] == [$die yMin]} {
        set at south
    } elseif {[$box yMax] == [$die yMax]} {
        set at north
    }
    if {$side eq "" || $at ne $side} {
        lappend misplaced "$name $at"
    }
    if {$at eq "south"} {
        foreach inst $macros {
            set macro [$inst getBBox]
            if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$macro yMin] == [$core yMin]} {
                lappend misplaced "$name under a macro"
            }
        }
    }
}
result pin_edges [expr {[llength $misplaced] == 0}] \
    "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# routing layers
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {$min_layer eq "Metal2" && $max_layer eq "TopMetal1"}] \
    "signals on $min_layer to $max_layer"
set top_metal2 0
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 tracks, wires or pins on TopMetal2"

# scan chains
# Each chain is followed from its scan_in port through SCD pins and lockup
# latches to its scan_out port.
result scan_flops [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, $plain_flops flops without scan"

set ports {}
foreach port [$block getBTerms] {
    dict set ports [plain [$port getName]] $port
}
set enable_loads {}
set enable [[dict get $ports scan_enable] getNet]
if {$enable ne "NULL"} {
    foreach sink [sinks $enable] {
        lassign $sink kind pin
        if {$kind eq "pin" && [[$pin getMTerm] getName] eq "SCE"} {
            dict set enable_loads [[$pin getInst] getName] 1
        }
    }
}
set unenabled 0
foreach flop $scan_flops {
    if {![dict exists $enable_loads [$flop getName]]} {
        incr unenabled
    }
}
result scan_enable [expr {$unenabled == 0}] "$unenabled scan flops without scan_enable"

set domain_of {}
foreach flop $scan_flops {
    dict set domain_of [$flop getName] [clock_root [[$flop findITerm CLK] getNet]]
}
set chain_domains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 cfg_clk}
set visited {}
set chains 0
dict for {index domain} $chain_domains {
    if {![dict exists $ports "scan_in\[$index\]"] || ![dict exists $ports "scan_out\[$index\]"]} {
        result scan_chain 0 "chain $index has no ports"
        continue
    }
    set net [[dict get $ports "scan_in\[$index\]"] getNet]
    set flops {}
    set problem ""
    set previous ""
    set pending_lockup 0
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "open after [llength $flops] flops"
            break
        }
        set next {}
        foreach sink [sinks $net] {
            lassign $sink kind term
            if {$kind eq "port"} {
                if {[plain [$term getName]] eq "scan_out\[$index\]"} {
                    lappend next $sink
                }
            } elseif {[[$term getMTerm] getName] eq "SCD"
                      || ([[$term getMTerm] getName] eq "D" && [$term getInst] in $latches)} {
                lappend next $sink
            }
        }
        if {[llength $next] != 1} {
            set problem "[llength $next] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $next 0] kind sink
        if {$kind eq "port"} {
            break
        }
        set inst [$sink getInst]
        if {$inst in $latches} {
            if {[clock_root [[$inst findITerm GATE_N] getNet]] ne $domain} {
                set problem "lockup latch [plain [$inst getName]] on another clock"
            }
            set pending_lockup 1
        } else {
            set name [$inst getName]
            if {[dict exists $visited $name]} {
                set problem "[plain $name] is on two chains"
                break
            }
            dict set visited $name $index
            if {[dict get $domain_of $name] ne $domain} {
                set problem "[plain $name] is clocked from [dict get $domain_of $name]"
            }
            if {$problem eq "" && $previous ne "" && !$pending_lockup
                && [[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
                set problem "no lockup latch between clock branches at [plain $name]"
            }
            set pending_lockup 0
            set previous $inst
            lappend flops $inst
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$problem eq "" && [llength $flops] > 0} {
        set last [lindex $flops end]
        set source [source_of [[$last findITerm D] getNet]]
        if {$source ne "NULL"} {
            set driver [$source getInst]
            if {[$driver getFirstInput] eq "NULL"
                || ([dict exists $domain_of [$driver getName]]
                    && [dict get $domain_of [$driver getName]] ne $domain)} {
                set problem "ends on the synchronizer stage [plain [$last getName]]"
            }
        }
    }
    if {$problem eq "" && [llength $flops] == 0} {
        set problem "holds no flop"
    }
    result scan_chain [expr {$problem eq ""}] "chain $index on $domain, [llength $flops] flops $problem"
    incr chains
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
result scan_coverage [expr {$chains == 8 && $unchained == 0}] "$chains chains, $unchained scan flops on none"

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
