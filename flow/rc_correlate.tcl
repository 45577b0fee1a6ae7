set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set_thread_count $threads
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "$build/6_route.odb"}]
set out $build/rc_correlation
file mkdir $out

define_corners slow
read_liberty -corner slow $cell_lib(slow)
read_liberty -corner slow $sram_lib(slow)
read_db $routed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set vias {Via1 Via2 Via3 Via4 TopVia1}

# route lengths
# Extraction drops the router's patches, so the lengths come first. The
# global routes are those that the routed database stores, the flow's last.
if {![grt::have_routes]} {
    error "rc_correlate: $routed holds no global routes"
}
set csv [open $out/lengths.csv w]
set columns {net type}
foreach router {global detailed} {
    foreach layer [concat $layers $vias] {
        lappend columns ${router}_$layer
    }
}
puts $csv [join $columns ,]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set global [grt::route_layer_lengths $net]
    set detailed [drt::route_layer_lengths [$net getWire]]
    set row [list [$net getName] [string tolower [$net getSigType]]]
    foreach lengths [list $global $detailed] {
        foreach layer [concat $layers $vias] {
            set value [lindex $lengths [[$tech findLayer $layer] getNumber]]
            lappend row [expr {$layer in $layers ? [ord::dbu_to_microns $value] : $value}]
        }
    }
    puts $csv [join $row ,]
}
close $csv

# extraction as sign-off runs it
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {cut ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
# sign-off's slow corner
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/extracted_slow.spef

# slack, extracted against estimated
# The SDC is read once, on the extraction, so that every estimate times its
# ports against the same reference register.
proc write_slacks {file} {
    set out [open $file w]
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 100] {
        puts $out "[get_full_name [$end pin]] [format %.4f [expr {1e9 * [$end slack]}]]"
    }
    close $out
}
read_spef -corner slow $out/extracted_slow.spef
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]
write_slacks $out/slack_extracted.txt

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing
write_slacks $out/slack_setrc.txt

source $flow/rc.tcl
estimate_parasitics -global_routing
write_slacks $out/slack_rc.txt

# estimator probes
# One ohm and one fF a micron on a single layer, or one ohm on a single cut,
# turn each net's estimate into the lengths and cuts that the estimator
# counts, pin stubs included. Neither router uses Metal1.
foreach probe [concat $layers $vias] {
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance 0
    }
    if {$probe in $layers} {
        set_layer_rc -layer $probe -resistance 1e-3 -capacitance 1e-3
    } else {
        set_layer_rc -via $probe -resistance 1e-3
    }
    estimate_parasitics -global_routing -spef_file $out/$probe.spef
}
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $out/placement.spef
