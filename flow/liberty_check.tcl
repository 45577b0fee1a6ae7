set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set views $build/views
set analysis [expr {[info exists ::env(ANALYSIS)] ? $::env(ANALYSIS) : "late"}]
set path_delay [dict get {late max early min} $analysis]
set view_name [dict get [dict create late $corner early ${corner}_early] $analysis]
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$views/tof_ranging_$view_name.lib"}]

# The view's arcs, as {pin related_pin timing_type table} -> values. Only the
# shapes of line that write_timing_model writes are read.
proc read_view {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set arcs {}
    set units {}
    set stack {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend stack [list $group $name]
            if {$group eq "pin"} {
                set pin $name
            } elseif {$group eq "timing"} {
                set timing {}
                set tables {}
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            set group [lindex $stack end 0]
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing"} {
                foreach key {related_pin timing_type} {
                    if {![dict exists $timing $key]} {
                        dict set timing $key ""
                    }
                }
                dict for {table values} $tables {
                    dict set arcs [list $pin [dict get $timing related_pin] [dict get $timing timing_type] $table] $values
                }
            }
        } elseif {[regexp {^\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> key numbers]} {
            if {[lindex $stack end-1 0] ne "timing"} {
                continue
            }
            dict set tables [lindex $stack end 0] $key [lmap value [split $numbers ,] {string trim $value}]
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} {
            if {[lindex $stack end 0] eq "timing"} {
                dict set timing $key $value
            } elseif {[llength $stack] == 1} {
                dict set units $key $value
            }
        } elseif {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*;\s*$} $line -> key value]} {
            if {[llength $stack] == 1} {
                dict set units $key [string map {" " ""} $value]
            }
        } elseif {[string trim $line] ne ""} {
            error "liberty: $file line $number is not read: $line"
        }
    }
    if {[llength $stack]} {
        error "liberty: $file ends inside [lindex $stack end 0]"
    }
    if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ns"
        || ![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,pF"} {
        error "liberty: $file is not in ns and pF"
    }
    return $arcs
}

# piecewise linear, as timers read a table of one axis
proc interpolate {axis values x} {
    set last [expr {[llength $axis] - 1}]
    if {$last == 0} {
        return [lindex $values 0]
    }
    for {set i 0} {$i < $last - 1 && $x > [lindex $axis $i+1]} {incr i} {}
    set x0 [lindex $axis $i]
    set x1 [lindex $axis $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set view [read_view $liberty]

# the layout
read_liberty $cell_lib($role)
read_liberty $sram_lib($role)
read_verilog $views/tof_ranging.v
link_design tof_ranging

# The view is written under the functional constraints with the ports'
# delays, loads and derates set aside and the clock ports undriven, and so is
# this timing.
set aside {set_input_delay set_output_delay set_load set_timing_derate}
foreach command $aside {
    rename $command layout_$command
    proc $command {args} {}
}
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set free [all_inputs -no_clocks]
    set driven {}
    foreach port [lindex $args end] {
        if {$port in $free} {
            lappend driven $port
        }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $driven
}
read_sdc $views/tof_ranging_func.sdc
foreach command $aside {
    rename $command {}
    rename layout_$command $command
}
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
read_spef $views/tof_ranging_$corner.spef

# The view's constraint at an input is the worst over the registers of one
# clock of data arrival less clock latency plus setup, or clock latency less
# data arrival plus hold, for a rising and a falling input.
set layout {}
set data_inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        foreach rf {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set edge [$end target_clk_edge]
                    set check [expr {$side eq "max" ? "setup" : "hold"}]_[dict get {^ rising v falling} [$edge transition]]
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [expr {1e9 * ($side eq "max" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin])}]
                    set key [list [get_full_name $port] $name $check ${rf}_constraint]
                    if {![dict exists $layout $key] || $margin > [dict get $layout $key]} {
                        dict set layout $key $margin
                    }
                }
            }
        }
    }
}

# The view's clock to output is the latest arrival at the port from the
# clock's edge, or the earliest in an early view, with no load beyond the
# port's own net, where its table is read.
set loads {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        set port_name [get_full_name $port]
        set net [[[[sta::top_instance] find_pin $port_name] term] net]
        dict set loads $port_name [expr {1e12 * [$net capacitance [sta::cmd_scene] $path_delay]}]
        foreach edge {rise fall} {
            foreach rf {rise fall} {
                set ends [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $path_delay \
                    -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    set key [list $port_name $name [dict get {rise rising_edge fall falling_edge} $edge] cell_$rf]
                    dict set layout $key [expr {1e9 * ([$end data_arrival_time] - [$clock time $edge])}]
                }
            }
        }
    }
}

# The view is written from the same layout and parasitics, so only rounding
# keeps the two apart: 10 fs in the view's figures and six digits in the
# SPEF, about 0.01 ps here. A difference of 1 ps or more means a view of
# another layout, corner or constraint.
set tolerance 0.001
set misses {}
set largest 0.0
set counts {}
dict for {key value} $layout {
    lassign $key pin related type table
    if {![dict exists $view $key]} {
        lappend misses "$pin $type $related $table: [format %.4f $value] ns in the layout, none in the view"
        continue
    }
    set arc [dict get $view $key]
    if {[dict exists $arc index_1]} {
        set expected [interpolate [dict get $arc index_1] [dict get $arc values] [dict get $loads $pin]]
    } else {
        set expected [lindex [dict get $arc values] 0]
    }
    set difference [expr {abs($expected - $value)}]
    set largest [expr {max($largest, $difference)}]
    dict incr counts $type
    if {$difference >= $tolerance} {
        lappend misses [format "%s %s %s %s: %.4f ns in the layout, %.4f ns in the view" $pin $type $related $table $value $expected]
    }
}

# Output slews and clock tree latencies are not compared.
dict for {key values} $view {
    lassign $key pin related type table
    if {$type in {min_clock_tree_path max_clock_tree_path} || [string match *_transition $table]} {
        continue
    }
    if {![dict exists $layout $key]} {
        lappend misses "$pin $type $related $table: in the view, none in the layout"
    }
}

puts [format "liberty %s: %s arcs compared, largest difference %.2f ps" $view_name \
    [join [lmap {type count} $counts {list $count $type}] ", "] [expr {1000 * $largest}]]
foreach miss [lrange $misses 0 19] {
    puts "  $miss"
}
if {[llength $misses]} {
    error "liberty $view_name: [llength $misses] arcs of [file tail $liberty] disagree with the layout"
}

# a view or a layout without arcs of a kind is a check not made
foreach kind {setup_* hold_* *_edge} {
    if {![llength [dict keys $counts $kind]]} {
        error "liberty $view_name: no $kind arc compared"
    }
}
