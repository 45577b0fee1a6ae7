set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
source $flow/scan.tcl
set reports $build/reports/2_floorplan
file mkdir $reports
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_verilog $build/1_synth.v
link_design tof_ranging
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Every flop is swapped for its scan twin before the outline is sized, since
# scan adds a fifth to a flop's area.
set scanned [scan::replace]

# cells
# Ties are counted one for every eight loads, as placement shares them.
set cell_area 0.0
set macro_area 0.0
set cells 0
set ties 0
set shared_ties 0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        set loads [scan::loads [[$inst getFirstOutput] getNet]]
        incr ties
        incr shared_ties [expr {max(1, ($loads + 7) / 8)}]
        set tie_area $area
    }
}
set placed_cells [expr {$cells - $ties + $shared_ties}]
set placed_area [expr {$cell_area + ($shared_ties - $ties) * $tie_area}]

# outline
# The compact derivative's die is the largest 3:2 outline under the locked
# die-area goal, each side rounded down to the 0.01 um grid so that the
# exact product stays under it. The core keeps release 1.0's margins of
# whole sites and rows.
set limits [file dirname $flow]/signoff/tof_ranging_compact.limits.toml
set text [read [open $limits]]
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $text -> area_max]} {
    error "floorplan: no die_area_um2 goal in $limits"
}
set die_width [expr {floor(sqrt(1.5 * $area_max) * 100) / 100.0}]
set die_height [expr {floor(sqrt($area_max / 1.5) * 100) / 100.0}]
if {$die_width * $die_height > $area_max} {
    error [format "floorplan: die %.2f x %.2f um exceeds %.0f um2" $die_width $die_height $area_max]
}
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die [list 0 0 $die_width $die_height]
initialize_floorplan -site CoreSite -die_area $die -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# The platform's make_tracks misses the cell grid. Metal1 to Metal5 follow the
# 0.48 um site and the 0.42 um Metal1 pitch, and TopMetal2 gets none.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# macro rows, from north
# The regions are set from the derivative's own congestion map, in
# flow/compact.mk. Channel N lies between macro rows 1 and 2, channel S
# between rows 3 and 4.
set west_strip $::env(COMPACT_WEST_STRIP)
set street $::env(COMPACT_STREET)
set channel_n $::env(COMPACT_CHANNEL_N)
set channel_s $::env(COMPACT_CHANNEL_S)
set halo $::env(COMPACT_HALO)
foreach name {west_strip street channel_n channel_s halo} {
    if {![string is double -strict [set $name]]} {
        error "floorplan: $name is not a number: '[set $name]'"
    }
}
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Each region must hold its logic: the east region and the centre band at
# least 150 um, each channel room for a row of cells between the halos, and
# the street and west strip room for the wires that pass the macros.
set east_region [expr {$core_width - $west_strip - 2 * $sram_width - $street}]
set centre_band [expr {$core_height - 4 * $sram_height - $channel_n - $channel_s}]
set too_small {}
foreach {name value minimum} [list "east region" $east_region 150 "centre band" $centre_band 150 \
        "channel N" $channel_n [expr {2 * $halo + 4 * $row_height}] "channel S" $channel_s [expr {2 * $halo + 4 * $row_height}] \
        street $street [expr {2 * $halo + 10}] "west strip" $west_strip 20] {
    if {$value < $minimum} {
        lappend too_small [format "%s %.2f um, under %.2f um" $name $value $minimum]
    }
}
if {[llength $too_small] > 0} {
    error [format "floorplan: core %.2f x %.2f um is too small: %s" $core_width $core_height [join $too_small {; }]]
}

proc on_grid {value origin pitch rounding} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$rounding eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

set column_x [list [on_grid [expr {$core_x0 + $west_strip}] $core_x0 $site_width up]]
lappend column_x [on_grid [expr {[lindex $column_x 0] + $sram_width + $street}] $core_x0 $site_width up]
set row_y {}
lappend row_y [on_grid [expr {$core_y1 - $sram_height}] $core_y0 $row_height down]
lappend row_y [on_grid [expr {[lindex $row_y 0] - $channel_n - $sram_height}] $core_y0 $row_height down]
lappend row_y [on_grid [expr {$core_y0 + $sram_height + $channel_s}] $core_y0 $row_height up]
lappend row_y $core_y0

# The SRAM pins lie on the bottom edge of its LEF view, so R0 faces them
# south and MX north, into the channel or band of their logic.
set macro_plan {
    reference 0 0 0 R0
    reference 1 0 1 R0
    target    0 1 0 R0
    target    1 1 1 R0
    target    2 2 0 MX
    target    3 2 1 MX
    reference 2 3 0 MX
    reference 3 3 1 MX
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_bank\[(\d+)\][./]u_(target|reference)_bank} $name -> bank path]} {
        error "floorplan: $name is outside every bank"
    }
    dict set srams "$path $bank" $inst
}
if {[dict size $srams] != 8} {
    error "floorplan: found [dict size $srams] of the 8 banks"
}

set macro_table [open $reports/macros.rpt w]
foreach {path bank row column orientation} $macro_plan {
    set inst [dict get $srams "$path $bank"]
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts $macro_table [format "%-9s %d  row %d  column %d  %-2s  %9.2f %9.2f  %s" \
        $path $bank [expr {$row + 1}] $column $orientation $x $y [string map {\\ ""} [$inst getName]]]
}
close $macro_table

# halos and streets
# Rows within the halo are removed, so no tool puts a cell there. The street
# between the columns stays free for the wires that cross each macro row.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach y $row_y {
    set x0 [expr {[lindex $column_x 0] + $sram_width + $halo}]
    set x1 [expr {[lindex $column_x 1] - $halo}]
    create_blockage -region [list $x0 [expr {$y - $halo}] $x1 [expr {$y + $sram_height + $halo}]] -soft
}

# report
set report [open $reports/floorplan.rpt w]
puts $report [format "die          %.2f x %.2f um" $die_width $die_height]
puts $report [format "core         %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells        %d, %.0f um2, with %d flops scanned and %d shared ties" $placed_cells $placed_area $scanned $shared_ties]
puts $report [format "without ties %d, %.0f um2" [expr {$cells - $ties}] [expr {$cell_area - $ties * $tie_area}]]
puts $report [format "macros       %.0f um2" $macro_area]
puts $report [format "utilization  %.1f %%" [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west strip   %.2f um, east region %.2f um, centre band %.2f um" \
    [expr {[lindex $column_x 0] - $core_x0}] \
    [expr {$core_x1 - [lindex $column_x 1] - $sram_width}] \
    [expr {[lindex $row_y 1] - [lindex $row_y 2] - $sram_height}]]
puts $report [format "channels     N %.2f um, S %.2f um, street %.2f um, halo %.2f um" \
    [expr {[lindex $row_y 0] - [lindex $row_y 1] - $sram_height}] \
    [expr {[lindex $row_y 2] - [lindex $row_y 3] - $sram_height}] \
    [expr {[lindex $column_x 1] - [lindex $column_x 0] - $sram_width}] $halo]
puts $report [format "die area     %.2f um2 of at most %.0f um2" [expr {$die_width * $die_height}] $area_max]
close $report
puts [read [open $reports/floorplan.rpt]]

write_db $build/2_floorplan.odb

set ::env(QT_QPA_PLATFORM) offscreen
gui::show "save_image -area {$die} -width 1600 $reports/floorplan.png" false
