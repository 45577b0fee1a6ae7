read_db $::env(CHECK_IN)

# the select of one spare multiplexer left floating
set mux [[ord::get_db_block] findInst spare_01_mux2_1]
$mux setDoNotTouch 0
[$mux findITerm S] disconnect
$mux setDoNotTouch 1

write_db $::env(CHECK_ODB)
