lassign $argv source target

set in [open $source]
set text [read $in]
close $in

# res_valid rises 5 ps earlier after clk in the view than in the layout
set pin [string first {pin("res_valid")} $text]
set table [string first {cell_rise(} $text $pin]
if {$pin < 0 || $table < 0 || ![regexp -indices -start $table {values\("([^"]*)"\)} $text -> span]} {
    error "liberty fault: $source has no clock to output table at res_valid"
}
set shifted [lmap value [split [string range $text {*}$span] ,] {format %.5f [expr {[string trim $value] - 0.005}]}]
set text [string replace $text {*}$span [join $shifted ,]]

set out [open $target w]
puts -nonewline $out $text
close $out
