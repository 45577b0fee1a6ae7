set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set_thread_count $threads
set mode $::env(MODE)
set views $build/views
set reports $build/reports/handoff
file mkdir $views $reports

# final layout, with the corners of the flow's final timing
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
}
read_db $build/final.odb
foreach corner {slow typ fast} {
    read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1

# Each command of the mode's SDC is run here as read_sdc would run it, and
# written with its variables replaced by what they held. A query stays a
# query. Anything else, the sign-off helper's reference pins among it, is
# written as the value that the command returned.
proc sdc_word {word} {
    if {[sta::is_object $word]} {
        set type [sta::object_type $word]
        set query [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} $type]
        return "\[$query {[string map {\[ \\\[ \] \\\]} [get_full_name $word]]}\]"
    }
    return $word
}

proc sdc_resolve {text values} {
    set resolved ""
    while {[regexp -indices {(\{\*\})?\$(\w+)} $text match expand name]} {
        set name [string range $text {*}$name]
        if {![dict exists $values $name]} {
            error "handoff sdc: \$$name is not set in the constraints"
        }
        append resolved [string range $text 0 [expr {[lindex $match 0] - 1}]] [dict get $values $name]
        set text [string range $text [expr {[lindex $match 1] + 1}] end]
    }
    return $resolved$text
}

set source [file dirname $flow]/constraints/$mode.sdc
set in [open $source]
set lines [split [string trimright [read $in]] \n]
close $in

set values {}
set written {}
set clocks_done 0
set command ""
foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend written $line
        continue
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set text [string trimright $command]
    set command ""
    regexp {^\s*(\S+)} $text -> name

    # The layout's trees are propagated, as in every session that times it.
    if {$name ni {create_clock create_generated_clock} && !$clocks_done && [llength [all_clocks]]} {
        lappend written "set_propagated_clock \[all_clocks\]"
        set clocks_done 1
    }

    if {$name eq "source"} {
        if {[file tail [lindex $text end]] ne "sdc.tcl"} {
            error "handoff sdc: $source sources [lindex $text end]"
        }
        uplevel #0 $text
        continue
    }

    if {$name eq "set"} {
        if {![regexp {^\s*set\s+(\w+)\s+(.+)$} $text -> variable value]} {
            error "handoff sdc: unread line '$text'"
        }
        uplevel #0 $text
        if {[regexp {^\[(get|all)_\w+} $value]} {
            dict set values $variable [sdc_resolve $value $values]
            continue
        }
        set result [set ::$variable]
        dict set values $variable [join [lmap word $result {sdc_word $word}]]
        set index [lsearch -exact $result -reference_pin]
        if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock] && $index >= 0} {
            set pin [get_full_name [lindex $result $index+1]]
            set means [lmap corner {slow typ fast} {format "%.3f ns %s" [mean_clock_arrival $clock $corner] $corner}]
            lappend written "# $clock delays count from $pin, the register nearest" \
                "# the mean clock arrival at every corner ([join $means {, }])"
        }
        continue
    }

    uplevel #0 $text
    set resolved [sdc_resolve $text $values]
    if {[regexp {at_mean_arrival|mean_clock_arrival} $resolved]} {
        error "handoff sdc: '$text' calls the sign-off helper"
    }
    lappend written $resolved
}

set out [open $views/tof_ranging_$mode.sdc w]
puts $out [regsub -all {\n{3,}} [join $written \n] "\n\n"]
close $out

# slack of the mode's own constraints, for check-sdc
# A set_load after the first read is timed only once the SPEF is read again.
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
    read_spef -corner $corner $build/final_$corner.spef
}
set out [open $reports/${mode}_slack.rpt w]
foreach corner {slow typ fast} {
    puts $out [format "%s setup %.4f hold %.4f" $corner \
        [expr {1e9 * [sta::worst_slack_scene $corner max]}] [expr {1e9 * [sta::worst_slack_scene $corner min]}]]
}
close $out
