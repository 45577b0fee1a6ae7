set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set root [file dirname $flow]
set_thread_count $threads

set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/views/tof_ranging_slow_1p08V_125C.spef"}]
set report $::env(CHECK_REPORT)

read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_db $design
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# A database edited after extraction is timed on placement estimates.
if {$spef ne "none"} {
    read_spef $spef
} else {
    source $flow/rc.tcl
    estimate_parasitics -placement
}

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Each SRAM's read clock against the registers that capture A_DOUT. Those
# registers must never be clocked before the macro, because the read path
# has under half a nanosecond to spare at 6.667 ns.
set out [open $report w]
puts $out [format "%-52s %8s %8s %8s %8s" macro A_CLK capture lead slack]
set late 0
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    incr macros
    set pattern [$inst getName]
    set name [string map {\\ ""} $pattern]
    set clock_pin [get_pins $pattern/A_CLK]
    set captures [find_timing_paths -path_delay max -from [get_pins $pattern/A_DOUT*] -endpoint_path_count 1 \
        -group_path_count 100 -unique_paths_to_endpoint]
    if {[llength $captures] == 0} {
        error "sram clocks: no register captures $name/A_DOUT"
    }

    # paths are read before any other query, which would free them
    set worst [tcl::mathfunc::min {*}[lmap path $captures {get_property $path slack}]]
    set registers [lmap path $captures {get_cells -of_objects [get_property $path endpoint]}]

    set sram_arrival [clock_arrival $clock_pin]
    set first ""
    foreach register $registers {
        set capture_arrival [clock_arrival [get_pins -of_objects $register -filter "direction == input && is_clock"]]
        if {$first eq "" || $capture_arrival < $first} {
            set first $capture_arrival
        }
    }
    set lead [expr {$first - $sram_arrival}]
    puts $out [format "%-52s %8.3f %8.3f %8.3f %8.3f" $name $sram_arrival $first $lead $worst]
    if {$lead < 0} {
        puts $out "LATE $name: its capture registers are clocked [format %.3f [expr {-$lead}]] ns before A_CLK"
        incr late
    }
}
close $out
puts [read [open $report]]
if {$macros == 0} {
    error "sram clocks: no SRAM macro in $design"
}
if {$late > 0} {
    error "sram clocks: $late of $macros macros are clocked after their capture registers"
}
puts "sram clocks: $macros macros, each clocked no later than its capture registers"
