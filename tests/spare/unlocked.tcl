read_db $::env(CHECK_IN)

# The floorplan faults edit gates of every kind, which odb refuses on a
# dont_touch cell (ODB-0362), so they take the placement with the spare
# gates' dont_touch cleared. The floorplan check reads no dont_touch.
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr cleared
    }
}
puts "spare gates cleared of dont_touch: $cleared"

write_db $::env(CHECK_ODB)
