read_db $::env(CHECK_IN)

# island 10 moved 60 um east of its grid point
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_10_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 60000}] $y
    }
}

write_db $::env(CHECK_ODB)
