read_db $::env(CHECK_IN)

# the logic gates dropped, as a synthesis that lost most of the design would
# leave them: flops, latches, buffers, inverters, clock gates and ties stay, so
# that the scan and clock rules still hold and only the placed area is wrong
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl|buf_|inv_|slgcp|lgcp|tie)} [$master getName]]} {
        odb::dbInst_destroy $inst
    }
}

write_db $::env(CHECK_ODB)
