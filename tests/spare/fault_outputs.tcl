read_db $::env(CHECK_IN)

# a spare buffer half used: its output drives the spare inverter beside it
set block [ord::get_db_block]
set buffer [$block findInst spare_01_buf_1]
set inverter [$block findInst spare_01_inv_1]
set net [odb::dbNet_create $block spare_01_used]
foreach inst [list $buffer $inverter] {
    $inst setDoNotTouch 0
}
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
[$buffer findITerm X] connect $net
foreach inst [list $buffer $inverter] {
    $inst setDoNotTouch 1
}

write_db $::env(CHECK_ODB)
