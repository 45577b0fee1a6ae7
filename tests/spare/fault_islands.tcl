read_db $::env(CHECK_IN)

# the spare cells taken out again, with each chain closed where a spare flop stood
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set scan_in [[$inst findITerm SCD] getNet]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $scan_in
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
foreach name {spare_grid_pitch spare_grid_x spare_grid_y} {
    odb::dbProperty_destroy [odb::dbDoubleProperty_find $block $name]
}

write_db $::env(CHECK_ODB)
