# Power grid of the compact derivative: release 1.0's grid script, which
# derives every strap from the core and the macros, then a check that each
# supply band of each SRAM is joined to a Metal5 strap.
set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/3_pdn.tcl
source $flow/sram_bands.tcl

set unconnected [sram_bands::check $block $reports/sram_bands.rpt]
if {[llength $unconnected] > 0} {
    file delete $build/3_pdn.odb
    error "pdn: supply bands without a Metal5 strap: [join [lrange $unconnected 0 9] {; }]"
}
