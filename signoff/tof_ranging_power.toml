# The SoC's TopMetal2 grid lands on every TopMetal1 strap, at a pitch that the
# block does not fix. One feed point at mid-height of each full-height strap
# stands for it. The short VSS segments at x = 815.08 um, in the street
# between the macro columns, are fed through the grid below.
[power]
workload = "test=workload"
sources.VDD = [
    ["TopMetal1", 58.08, 670.0], ["TopMetal1", 122.08, 670.0], ["TopMetal1", 186.08, 670.0], ["TopMetal1", 250.08, 670.0],
    ["TopMetal1", 314.08, 670.0], ["TopMetal1", 378.08, 670.0], ["TopMetal1", 442.08, 670.0], ["TopMetal1", 506.08, 670.0],
    ["TopMetal1", 570.08, 670.0], ["TopMetal1", 634.08, 670.0], ["TopMetal1", 698.08, 670.0], ["TopMetal1", 762.08, 670.0],
    ["TopMetal1", 826.08, 670.0], ["TopMetal1", 890.08, 670.0], ["TopMetal1", 954.08, 670.0], ["TopMetal1", 1018.08, 670.0],
    ["TopMetal1", 1082.08, 670.0], ["TopMetal1", 1146.08, 670.0], ["TopMetal1", 1210.08, 670.0], ["TopMetal1", 1274.08, 670.0],
    ["TopMetal1", 1338.08, 670.0], ["TopMetal1", 1402.08, 670.0], ["TopMetal1", 1466.08, 670.0], ["TopMetal1", 1530.08, 670.0],
    ["TopMetal1", 1594.08, 670.0], ["TopMetal1", 1658.08, 670.0], ["TopMetal1", 1722.08, 670.0], ["TopMetal1", 1786.08, 670.0],
    ["TopMetal1", 1850.08, 670.0], ["TopMetal1", 1914.08, 670.0], ["TopMetal1", 1978.08, 670.0]
]
sources.VSS = [
    ["TopMetal1", 26.08, 670.0], ["TopMetal1", 90.08, 670.0], ["TopMetal1", 154.08, 670.0], ["TopMetal1", 218.08, 670.0],
    ["TopMetal1", 282.08, 670.0], ["TopMetal1", 346.08, 670.0], ["TopMetal1", 410.08, 670.0], ["TopMetal1", 474.08, 670.0],
    ["TopMetal1", 538.08, 670.0], ["TopMetal1", 602.08, 670.0], ["TopMetal1", 666.08, 670.0], ["TopMetal1", 730.08, 670.0],
    ["TopMetal1", 794.08, 670.0], ["TopMetal1", 858.08, 670.0], ["TopMetal1", 922.08, 670.0], ["TopMetal1", 986.08, 670.0],
    ["TopMetal1", 1050.08, 670.0], ["TopMetal1", 1114.08, 670.0], ["TopMetal1", 1178.08, 670.0], ["TopMetal1", 1242.08, 670.0],
    ["TopMetal1", 1306.08, 670.0], ["TopMetal1", 1370.08, 670.0], ["TopMetal1", 1434.08, 670.0], ["TopMetal1", 1498.08, 670.0],
    ["TopMetal1", 1562.08, 670.0], ["TopMetal1", 1626.08, 670.0], ["TopMetal1", 1690.08, 670.0], ["TopMetal1", 1754.08, 670.0],
    ["TopMetal1", 1818.08, 670.0], ["TopMetal1", 1882.08, 670.0], ["TopMetal1", 1946.08, 670.0]
]
