lassign $argv source target

set in [open $source]
set text [read $in]
close $in

# res_valid falls 3 ps later after clk in the early view than in the layout
set pin [string first {pin("res_valid")} $text]
set next [string first {pin(} $text [expr {$pin + 1}]]
set table [string first {cell_fall(} $text $pin]
if {$pin < 0 || $table < 0 || ($next >= 0 && $table > $next)
    || ![regexp -indices -start $table {values\("([^"]*)"\)} $text -> span]} {
    error "liberty early fault: $source has no clock to output table at res_valid"
}
set shifted [lmap value [split [string range $text {*}$span] ,] {format %.5f [expr {[string trim $value] + 0.003}]}]
set text [string replace $text {*}$span [join $shifted ,]]

set out [open $target w]
puts -nonewline $out $text
close $out
