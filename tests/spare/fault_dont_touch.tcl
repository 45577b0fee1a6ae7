read_db $::env(CHECK_IN)

# one spare gate free for repair to resize or remove
[[ord::get_db_block] findInst spare_01_nand2_1] setDoNotTouch 0

write_db $::env(CHECK_ODB)
