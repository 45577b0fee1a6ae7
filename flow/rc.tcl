# fitted by flow/rc_correlate.py to the extraction of rel2-build 6_route.odb, see runs/rc_correlation.rst
# Metal1 carries no routes here and keeps the rules' resistance and the LEF's
# capacitance. Each corner takes the capacitance of its extraction, 12% up
# at slow and 12% down at fast. TopVia2, above the routed layers, keeps the
# LEF's resistance.
foreach scene [sta::scenes] {
    set factor [expr {$scene eq "slow" ? 1.12 : $scene eq "fast" ? 0.88 : 1.0}]
    foreach {layer resistance capacitance} {
        Metal1    6.87500E-04 6.87840E-05
        Metal2    4.40000E-04 9.64900E-05
        Metal3    4.40000E-04 1.53107E-04
        Metal4    4.40000E-04 1.36842E-04
        Metal5    4.40000E-04 1.68714E-04
        TopMetal1 1.09756E-05 1.22483E-04
    } {
        set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach {via resistance} {
        Via1      1.58336E-02
        Via2      1.32953E-02
        Via3      1.71700E-02
        Via4      2.22400E-02
        TopVia1   4.69430E-03
        TopVia2   2.20000E-03
    } {
        set_layer_rc -corner $scene -via $via -resistance $resistance
    }
    set_wire_rc -corner $scene -signal -resistance 1.32220E-03 -capacitance [expr {1.62403E-04 * $factor}]
    set_wire_rc -corner $scene -clock -resistance 2.06630E-03 -capacitance [expr {1.51914E-04 * $factor}]
}
