read_db $::env(CHECK_IN)

# one spare flop bypassed, its successor fed from the flop before it
set spare [[ord::get_db_block] findInst spare_01_flop_1]
set scan_in [[$spare findITerm SCD] getNet]
foreach iterm [[[$spare findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
    }
}
[$spare findITerm SCD] disconnect

write_db $::env(CHECK_ODB)
