set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set views $build/views
file mkdir $views
set_thread_count $threads

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow corner's clock to
# output, which would hide hold misses at the SoC level.
set view $::env(VIEW)

if {$view eq "abstract"} {
    read_db $build/final.odb
    set block [ord::get_db_block]

    write_abstract_lef -bloat_occupied_layers $views/tof_ranging.lef

    # fill and other cells without signal pins stay out of the netlist
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] {$pin getSigType}] {POWER|GROUND}]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $views/tof_ranging.v
    exit
}

set role [lindex [split $view _] 0]
set corner [regsub {_early$} $view {}]
set libraries [list $cell_lib($role) $sram_lib($role)]

# early view
# write_timing_model writes the latest clock to output only. With one corner
# and the derates set aside, the kit's pin capacitance ranges are all that
# set the early delays apart from the late ones, so the early session reads
# the libraries with each range narrowed to its low end. The latest arrival
# at an output is then the earliest, as long as a single path leads there
# from the clock, which check-liberty holds to the layout's early timing.
if {$view ne $corner} {
    file mkdir $build/early
    set narrowed {}
    foreach library $libraries {
        set in [open $library]
        set text [read $in]
        close $in
        regsub -all {(capacitance_range\s*\(\s*)([0-9.eE+-]+)(\s*,\s*)[0-9.eE+-]+} $text {\1\2\3\2} text
        set copy $build/early/[file tail $library]
        set out [open $copy w]
        puts -nonewline $out $text
        close $out
        lappend narrowed $copy
    }
    set libraries $narrowed
}

foreach library $libraries {
    read_liberty $library
}
read_db $build/final.odb

# parasitics
# The early session reads the late session's extraction.
if {$view eq $corner} {
    # The flow's set_layer_rc leaves 2 ohm a cut on Via1 to Via4 in the
    # database, where the technology LEF states 20. Extraction takes the LEF's
    # values of every cut layer, as sign-off does.
    set layer ""
    foreach line [split [read [open $tech_lef]] "\n"] {
        regexp {^LAYER\s+(\S+)} $line -> layer
        if {[regexp {^END\s} $line]} {
            set layer ""
        }
        if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set cut [[ord::get_db_tech] findLayer $layer]
            if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                $cut setResistance $ohms
            }
        }
    }

    # The kit's extraction rules are nominal. The slow and fast views take the
    # capacitance 12% over and under them, the spread of the kit's other rule
    # sets, as sign-off does.
    set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $role]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $capacitance -gndc_factor $capacitance
    write_spef $views/tof_ranging_$view.spef

    # write_spef stamps the time of writing, which is left empty so that a
    # rebuild from the same layout is byte for byte the same.
    set spef [open $views/tof_ranging_$view.spef]
    set text [read $spef]
    close $spef
    if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
        error "views: no *DATE line in tof_ranging_$view.spef"
    }
    set spef [open $views/tof_ranging_$view.spef w]
    puts -nonewline $spef $text
    close $spef
}
read_spef $views/tof_ranging_$corner.spef

# timing groups of each pin, keyed by related pin and type, as line ranges
proc timing_groups {lines} {
    set groups {}
    set pin ""
    set start -1
    set index 0
    foreach line $lines {
        if {$start < 0} {
            regexp {^\s*pin\("([^"]+)"\)} $line -> pin
            if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                set start $index
                set depth 0
                set related ""
                set type ""
            }
        }
        if {$start >= 0} {
            if {$related eq ""} {
                regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
            }
            if {$type eq ""} {
                regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
            }
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                dict lappend groups $pin [list "$related $type" $start $index]
                set start -1
            }
        }
        incr index
    }
    return $groups
}

# A pin timed against two clocks gets its timing groups in an order that
# changes from one session to the next (rst_n of the 150 MHz grade). With
# VIEW_ARC_ORDER=sorted, a late model's groups are sorted by related pin and
# type, so that every rebuild writes the same file.
proc sort_timing_groups {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    dict for {pin groups} [timing_groups $lines] {
        set first [lindex $groups 0 1]
        set last [lindex $groups end 2]
        set ordered {}
        foreach group [lsort -index 0 $groups] {
            lappend ordered {*}[lrange $lines [lindex $group 1] [lindex $group 2]]
        }
        if {[llength $ordered] == $last - $first + 1} {
            set lines [lreplace $lines $first $last {*}$ordered]
        }
    }
    set file [open $path w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# functional constraints
# write_timing_model adds a clock port's driving cell to every arc of the
# model, so the clock ports are left undriven here.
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
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/func.sdc
set_propagated_clock [all_clocks]

# A set_load after the first read is timed only once the SPEF is read again.
read_spef $views/tof_ranging_$corner.spef

if {$view eq $corner} {
    write_timing_model -library_name tof_ranging_$view -cell_name tof_ranging $views/tof_ranging_$view.lib
    if {[info exists ::env(VIEW_ARC_ORDER)] && $::env(VIEW_ARC_ORDER) eq "sorted"} {
        sort_timing_groups $views/tof_ranging_$view.lib
    }
    exit
}
write_timing_model -library_name tof_ranging_$view -cell_name tof_ranging $build/early/tof_ranging_${corner}_narrowed.lib

# The early view takes the narrowed model's port capacitances and clock to
# output arcs, and keeps the late view's setup and hold arcs and clock tree
# paths. Hold is worst with the late capture clock against the early data,
# which the narrowed session would time early as well.
set late [open $views/tof_ranging_$corner.lib]
set late_lines [split [read $late] \n]
close $late
set early [open $build/early/tof_ranging_${corner}_narrowed.lib]
set early_lines [split [read $early] \n]
close $early

# The two sessions may write a pin's timing groups in another order, as for
# an input timed against both clocks. The narrowed model's groups are put in
# the late model's order, and a model in the same order is left as it is.
set late_groups [timing_groups $late_lines]
dict for {pin groups} [timing_groups $early_lines] {
    if {![dict exists $late_groups $pin]} {
        continue
    }
    set by_key {}
    foreach group $groups {
        lassign $group key first last
        dict set by_key $key [lrange $early_lines $first $last]
    }
    set first [lindex $groups 0 1]
    set last [lindex $groups end 2]
    set ordered {}
    foreach group [dict get $late_groups $pin] {
        set key [lindex $group 0]
        if {[dict exists $by_key $key]} {
            lappend ordered {*}[dict get $by_key $key]
        }
    }
    if {[dict size $by_key] == [llength $groups] && [llength $ordered] == $last - $first + 1} {
        set early_lines [lreplace $early_lines $first $last {*}$ordered]
    }
}
if {[llength $late_lines] != [llength $early_lines]} {
    error "views: the late and the narrowed model of $corner differ in length"
}

set lines {}
set number 0
set type ""
foreach late_line $late_lines early_line $early_lines {
    incr number
    if {[regexp {^\s*timing\s*\(\s*\)} $late_line]} {
        set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $late_line -> type
    if {$late_line eq $early_line} {
        lappend lines $late_line
    } elseif {$number == 1 && [regexp {^library\s*\(} $late_line]} {
        lappend lines $early_line
    } elseif {[regexp {^\s*capacitance\s*:} $late_line]} {
        lappend lines $early_line
    } elseif {[regexp {^\s*values\s*\(} $late_line]} {
        lappend lines [expr {$type in {rising_edge falling_edge} ? $early_line : $late_line}]
    } else {
        error "views: line $number of the late and the narrowed model of $corner differ: $late_line"
    }
}
set out [open $views/tof_ranging_$view.lib w]
puts -nonewline $out [join $lines \n]
close $out
