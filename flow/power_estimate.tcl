set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set_thread_count $threads

set design $::env(POWER_ODB)
set sdc $::env(POWER_SDC)
set saif $::env(POWER_SAIF)
set report $::env(POWER_REPORT)

read_liberty $cell_lib(typ)
read_liberty $sram_lib(typ)
read_db $design
source $flow/tree_clocks.tcl
read_sdc_for_tree [ord::get_db_block] $sdc
source $flow/rc.tcl
estimate_parasitics -placement

# activity of the workload on this netlist
tee -file $report [list read_saif -scope power_tb/bench/dut $saif]
tee -file $report -append {report_power -digits 3}

# power of each unit, by the first level of the register and cell names
set units [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [lindex $power 3]
    set cell [get_property $inst ref_name]
    if {[string match clkbuf* $name] || [string match sg13g2_*lgcp* $cell]} {
        set unit "clock network"
    } elseif {[string match RM_* $cell]} {
        set unit "SRAM"
    } elseif {[regexp {^(g_bank|g_lane)\[\d+\]\.(u_\w+)} $name -> group leaf]} {
        set unit "$group.$leaf"
    } elseif {[regexp {^(u_\w+)\.} $name -> leaf]} {
        set unit $leaf
    } else {
        set unit "other cells"
    }
    dict incr units $unit 0
    dict set units $unit [expr {[dict get $units $unit] + $total}]
}
set out [open $report a]
puts $out "\nunit power, mW (flops by register name, other cells unattributed)"
foreach {unit total} [lsort -stride 2 -index 1 -real -decreasing $units] {
    puts $out [format "%-36s %8.3f" $unit [expr {1e3 * $total}]]
}
close $out
