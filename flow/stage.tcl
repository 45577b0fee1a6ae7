# Procedures shared by the OpenROAD stages from placement on. Sourced after
# common.tcl.

# Opens a stage: its reports folder, the thread count, the Liberty of each
# corner named and the database of the stage before. Sets the globals
# reports, block, dbu and stage_corners.
proc open_stage {stage input corners} {
    global build threads reports block dbu cell_lib sram_lib stage_corners
    set reports $build/reports/$stage
    file mkdir $reports
    set_thread_count $threads
    set stage_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $sram_lib($corner)
    }
    read_db $build/$input
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
}

# Appends a titled line of setup and hold slack for each corner to a file.
proc corner_summary {file title} {
    global stage_corners
    set out [open $file a]
    puts $out $title
    foreach corner $stage_corners {
        puts $out [format "  %-4s  setup wns %7.3f  tns %9.3f  hold wns %7.3f  tns %9.3f" $corner \
            [expr {1e9 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e9 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
    close $out
}

# Extracts the routed wires, writes build/PREFIX_CORNER.spef for each corner
# and reads it. The extraction rules are nominal: each corner scales their
# capacitance by its factor (relative to the extraction, not cumulative), as
# sign-off does. The cuts take the technology LEF's resistance, as sign-off
# sets them. Extraction drops the router's patches, so a stage writes its database
# first.
proc extract_corners {prefix factors} {
    global build
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach {corner factor} $factors {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $build/${prefix}_$corner.spef
        read_spef -corner $corner $build/${prefix}_$corner.spef
    }
}

# The 20 worst setup and hold endpoints of each corner, into
# setup_CORNER.rpt and hold_CORNER.rpt.
proc report_corner_paths {} {
    global reports stage_corners
    foreach corner $stage_corners {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -fields {slew cap fanout} -digits 3 > $reports/setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -fields {slew cap fanout} -digits 3 > $reports/hold_$corner.rpt
    }
}

# The registers of the correlator lanes' accumulators, found by the names
# of the flops and of their Q nets.
proc accumulate_registers {} {
    global block
    set accumulate {}
    foreach inst [$block getInsts] {
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            continue
        }
        set names [string map {\\ ""} "[$inst getName] [[$q getNet] getName]"]
        if {[regexp {u_lane\W+acc(_reg)?\W|lane_acc\W} $names]} {
            lappend accumulate [get_cells [$inst getName]]
        }
    }
    return $accumulate
}

# Insertion and skew of each clock at each corner, appended to a file under
# a title: the earliest and latest clock arrival at its registers, and their
# difference.
proc report_clock_tree {file title} {
    global stage_corners
    set out [open $file a]
    puts $out $title
    foreach corner $stage_corners {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            sta::redirect_string_begin
            report_clock_latency -scenes $corner -clock $name -digits 3
            set latency [sta::redirect_string_end]
            if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $latency -> low high]} {
                error "report_clock_tree: no latency of $name at $corner"
            }
            puts $out [format "  %-4s  %-8s  insertion %6.3f to %6.3f ns  skew %6.3f ns" \
                $corner $name $low $high [expr {$high - $low}]]
        }
    }
    close $out
}
