set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/scan.tcl
set views $build/views

read_liberty $cell_lib(typ)
read_liberty $sram_lib(typ)
read_db $build/final.odb
set block [ord::get_db_block]

# shift constraints
# The clocks, constants and scan port delays are kept as the hand-off SDC
# sets them.
set constraints {}
foreach command {create_clock set_case_analysis set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [format {
        lappend ::constraints [list %1$s $args]
        sdc_%1$s {*}$args
    } $command]
}
read_sdc $views/tof_ranging_shift.sdc

proc object_names {objects} {
    return [lmap object $objects {get_full_name $object}]
}

set clocks {}
set held {}
set port_delays {}
foreach call $constraints {
    lassign $call command arguments
    set options {}
    set words {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-name -period -waveform -clock -reference_pin}} {
            dict set options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            dict set options $word 1
        } else {
            lappend words $word
        }
    }
    switch $command {
        create_clock {
            set period [dict get $options -period]
            set waveform [expr {[dict exists $options -waveform] ? [dict get $options -waveform] : [list 0 [expr {$period / 2.0}]]}]
            dict set clocks [dict get $options -name] [list [object_names [lindex $words 0]] $period $waveform]
        }
        set_case_analysis {
            foreach port [object_names [lindex $words 1]] {
                dict set held $port [lindex $words 0]
            }
        }
        default {
            set clock [dict get $options -clock]
            if {[sta::is_object $clock]} {
                set clock [get_name $clock]
            }
            set reference [expr {[dict exists $options -reference_pin] ? [get_full_name [dict get $options -reference_pin]] : ""}]
            set sides [expr {[dict exists $options -max] ? "max" : [dict exists $options -min] ? "min" : "min max"}]
            foreach port [object_names [lindex $words 1]] {
                dict set port_delays $port clock $clock
                dict set port_delays $port reference $reference
                foreach side $sides {
                    dict set port_delays $port $side [lindex $words 0]
                }
            }
        }
    }
}

# the flow's chains
set report [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build/reports/4_place/scan_chains.rpt"}]
set in [open $report]
gets $in
set planned {}
while {[gets $in line] >= 0} {
    if {[llength $line] != 5} {
        error "scan description: unread line in $report: $line"
    }
    lassign $line index clock flops lockups last
    dict set planned $index [list $clock $flops $lockups $last]
}
close $in
if {[dict size $planned] == 0} {
    error "scan description: $report lists no chain"
}

# sinks of a scan path net, through buffers and delay cells
proc scan_sinks {net} {
    set found {}
    foreach port [$net getBTerms] {
        set name [scan::plain [$port getName]]
        if {[string match scan_out* $name]} {
            lappend found [list port $name]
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
            lappend found {*}[scan_sinks [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# port behind buffers
proc source_port {net} {
    set port [scan::clock_root $net]
    if {$port eq ""} {
        error "scan description: [$net getName] reaches no input port"
    }
    return $port
}

set chains {}
set enables {}
dict for {index plan} $planned {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set net [[scan::port $scan_in] getNet]
    set flops {}
    set lockups {}
    set roots {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            error "scan description: after [llength $flops] flops chain $index reaches [llength $sinks] scan sinks"
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne $scan_out} {
                error "scan description: chain $index ends at $object"
            }
            break
        }
        set name [scan::plain [$object getName]]
        if {$kind eq "lockup"} {
            lappend lockups [list $name [llength $flops]]
        } else {
            lappend flops $name
            lappend roots [source_port [[$object findITerm CLK] getNet]]
            lappend enables [source_port [[$object findITerm SCE] getNet]]
        }
        set net [[$object findITerm Q] getNet]
    }

    set clock [lsort -unique $roots]
    set traced [list $clock [llength $flops] [llength $lockups] [lindex $flops end]]
    if {$traced ne $plan} {
        error "scan description: chain $index is $traced in the layout and $plan in $report"
    }
    dict set chains $index [list $scan_in $scan_out $clock $flops $lockups]
}

set enable [lsort -unique $enables]
if {[llength $enable] != 1} {
    error "scan description: the scan flops are enabled from [join $enable {, }]"
}
foreach port [list $enable scan_mode] {
    if {![dict exists $held $port] || [dict get $held $port] ne "1"} {
        error "scan description: the shift constraints do not hold $port at 1"
    }
}

# description
# Each chain lists its flops from scan-in to scan-out. A lockup latch follows
# the number of flops given with it and adds no shift cycle. Port delays
# count from the clock's arrival at the reference pin, as in the shift SDC.
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $views/tof_ranging_scan.json w]
puts $out "\{"
puts $out "  \"design\": \"tof_ranging\","
puts $out "  \"scan_enable\": [quoted $enable],"
puts $out "  \"test_mode\": \"scan_mode\","
puts $out "  \"held_in_shift\": \{[join [lmap {port value} $held {format {%s: %s} [quoted $port] $value}] {, }]\},"
puts $out "  \"clocks\": \["
set entries {}
dict for {name clock} $clocks {
    lassign $clock ports period waveform
    lappend entries [format {    {"name": %s, "port": %s, "period_ns": %s, "rise_ns": %s, "fall_ns": %s}} \
        [quoted $name] [quoted [lindex $ports 0]] $period {*}$waveform]
}
puts $out [join $entries ",\n"]
puts $out "  \],"
puts $out "  \"chains\": \["
set entries {}
dict for {index chain} $chains {
    lassign $chain scan_in scan_out clock flops lockups
    set timing {}
    foreach {port direction} [list $scan_in input $scan_out output] {
        if {![dict exists $port_delays $port max] || ![dict exists $port_delays $port min]} {
            error "scan description: the shift constraints set no $direction delay at $port"
        }
        set delay [dict get $port_delays $port]
        lappend timing [format {"%s_delay_ns": {"clock": %s, "reference_pin": %s, "min": %s, "max": %s}} $direction \
            [quoted [dict get $delay clock]] [quoted [dict get $delay reference]] [dict get $delay min] [dict get $delay max]]
    }
    set latches [lmap lockup $lockups {format {{"instance": %s, "after_flops": %d}} [quoted [lindex $lockup 0]] [lindex $lockup 1]}]
    lappend entries [join [list \
        "    \{" \
        "      \"index\": $index, \"scan_in\": [quoted $scan_in], \"scan_out\": [quoted $scan_out], \"clock\": [quoted $clock]," \
        "      [join $timing {, }]," \
        "      \"length\": [llength $flops]," \
        "      \"lockup_latches\": \[[join $latches {, }]\]," \
        "      \"flops\": \[" \
        [join [lmap flop $flops {format "        %s" [quoted $flop]}] ",\n"] \
        "      \]" \
        "    \}"] \n]
}
puts $out [join $entries ",\n"]
puts $out "  \]"
puts $out "\}"
close $out
puts "scan description: [dict size $chains] chains, [llength [concat {*}[lmap {index chain} $chains {lindex $chain 3}]]] flops"
