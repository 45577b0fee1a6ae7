set flow [file dirname [file normalize [info script]]]
source $flow/sram_bands.tcl

read_db $::env(CHECK_ODB)
set unconnected [sram_bands::check [ord::get_db_block] $::env(CHECK_REPORT)]
foreach band $unconnected {
    puts "sram bands: $band"
}
if {[llength $unconnected] > 0} {
    exit 1
}
puts "sram bands: every band joined to a Metal5 strap"
