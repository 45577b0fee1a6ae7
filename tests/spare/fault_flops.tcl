read_db $::env(CHECK_IN)

# the flop of island 21 back at its grid point by the core's south edge,
# below every other register that clk drives
set flop [[ord::get_db_block] findInst spare_21_flop_1]
lassign [$flop getLocation] x y
$flop setLocation $x 18900

write_db $::env(CHECK_ODB)
