set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set views $build/views
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/tof_ranging_$mode.sdc"}]

read_liberty $cell_lib($role)
read_liberty $sram_lib($role)
read_verilog $views/tof_ranging.v
link_design tof_ranging
read_sdc $sdc
read_spef $views/tof_ranging_$corner.spef

set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]

set in [open $build/reports/handoff/${mode}_slack.rpt]
set reference [read $in]
close $in
if {![regexp -line "^$role setup (\\S+) hold (\\S+)\$" $reference -> flow_setup flow_hold]} {
    error "sdc $mode $corner: no slack of the flow for $role"
}

# The flow times the database and its own SPEF with the three corners in one
# session, and this check the netlist and SPEF views one corner at a time, so
# rounding may part them by a few fs. Anything beyond 2 ps is a constraint
# that the two read differently.
set tolerance 0.002
puts [format "sdc %s %s: setup %.4f ns (flow %.4f), hold %.4f ns (flow %.4f)" \
    $mode $corner $setup $flow_setup $hold $flow_hold]
if {abs($setup - $flow_setup) > $tolerance || abs($hold - $flow_hold) > $tolerance} {
    error "sdc $mode $corner: the hand-off constraints time the views apart from the flow"
}
