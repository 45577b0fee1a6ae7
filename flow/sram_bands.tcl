# Supply bands of the SRAMs (design review finding C1). In the macro's view
# the VDD! stripes on Metal4 cover only y 0 to 47 um and the VDDARRAY!
# stripes only y 53 to 137 um, so a Metal5 strap joins a band only where it
# crosses that band's stripes. Each supply pin shape on Metal4 of each SRAM
# is taken in the macro's placed orientation, and a shape counts as joined
# when a Metal4 to Metal5 via of its net lies on it. A band is the set of
# one pin's shapes with the same vertical extent.
namespace eval sram_bands {}

# a box of the macro's view in the placed orientation, as x0 y0 x1 y1
proc sram_bands::placed {orient origin_x origin_y x0 y0 x1 y1} {
    switch $orient {
        R0   {set box [list $x0 $y0 $x1 $y1]}
        MX   {set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
        MY   {set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
        R180 {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
}

# Writes one line a band to the report and returns the bands with a shape
# that no via joins.
proc sram_bands::check {block report} {
    set dbu [$block getDbUnitsPerMicron]
    # Metal4 to Metal5 cuts of each supply net, as boxes
    set cuts [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"
                    || [[$via getTopLayer] getName] ne "Metal5"} {
                    continue
                }
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        dict set cuts [$net getName] $boxes
    }
    set out [open $report w]
    set unconnected {}
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        lassign [$inst getOrigin] origin_x origin_y
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            lappend unconnected "[$inst getName] in orientation $orient, which the check does not read"
            continue
        }
        set bands [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend unconnected "[$inst getName] $pin has no net"
                continue
            }
            set net_cuts [dict get $cuts [$net getName]]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal4"} {
                        continue
                    }
                    set rect [placed $orient $origin_x $origin_y \
                        [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    lassign $rect rx0 ry0 rx1 ry1
                    set key [format "%s %.2f-%.2f" $pin [expr {double([$geometry yMin]) / $dbu}] \
                        [expr {double([$geometry yMax]) / $dbu}]]
                    set joined 0
                    foreach cut $net_cuts {
                        lassign $cut x0 y0 x1 y1
                        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
                            set joined 1
                            break
                        }
                    }
                    if {![dict exists $bands $key]} {
                        dict set bands $key [list 0 0 [expr {double($ry0) / $dbu}] [expr {double($ry1) / $dbu}]]
                    }
                    lassign [dict get $bands $key] shapes missing y0 y1
                    dict set bands $key [list [incr shapes] [expr {$missing + !$joined}] $y0 $y1]
                }
            }
        }
        if {[dict size $bands] == 0} {
            lappend unconnected "[$inst getName] has no supply shape on Metal4"
        }
        dict for {key value} $bands {
            lassign $value shapes missing y0 y1
            puts $out [format "%-55s %-3s %-26s placed y %8.2f to %8.2f  %3d stripes, %3d without a strap" \
                [string map {\\ ""} [$inst getName]] [$inst getOrient] $key $y0 $y1 $shapes $missing]
            if {$missing > 0} {
                lappend unconnected [format "%s %s (placed y %.2f to %.2f): %d of %d stripes" \
                    [string map {\\ ""} [$inst getName]] $key $y0 $y1 $missing $shapes]
            }
        }
    }
    close $out
    if {$macros == 0} {
        lappend unconnected "no macro found"
    }
    return $unconnected
}
