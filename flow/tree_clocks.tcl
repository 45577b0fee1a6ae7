# A database with its tree is timed with propagated clocks, whose port
# budgets count from the mean arrival, and one without stays ideal as at
# placement. Returns 1 when the tree is there.
proc read_sdc_for_tree {block sdc} {
    set built 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]]} {
            set built 1
            break
        }
    }
    if {$built} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$built} {
        set_propagated_clock [all_clocks]
    }
    return $built
}
