read_db $::env(CHECK_IN)

# the VDD straps on Metal5 over the array band of target bank 2, mirrored
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_bank\[2\].u_target_bank.u_sram.u_macro"} {
        set macro $inst
    }
}
if {[$macro getOrient] ne "MX"} {
    error "sram band fault: target bank 2 is [$macro getOrient], not MX"
}
set box [$macro getBBox]
set band [[$macro findITerm VDDARRAY!] getBBox]
set cut 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia]} {
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            set on_metal5 [expr {"Metal5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
            set on_metal5 [expr {[[$shape getTechLayer] getName] eq "Metal5"}]
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$on_metal5 && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
            && $y > [$band yMin] && $y < [$band yMax]} {
            odb::dbSBox_destroy $shape
            incr cut
        }
    }
}
puts [format "sram band fault: %d shapes cut over y %.2f to %.2f um" $cut \
    [expr {double([$band yMin]) / $dbu}] [expr {double([$band yMax]) / $dbu}]]

write_db $::env(CHECK_ODB)
