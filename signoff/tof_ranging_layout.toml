[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The flow, sign-off and the hand-off views time the cells with the kit's own
# Liberty (revision 0.1.4), which is later than the flow platform's copy
# (0.1.3) that sign-off would read by default.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, a quarter of the period in either mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# the tester drives and strobes every pin while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock branch to another"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level_reg", "u_cfg_port.ack_level_reg"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write_reg", "u_cfg_port.held_addr*", "u_cfg_port.held_wdata*", "u_cfg_port.held_rdata*"]
reason = "request fields and read data, held while the level that enables their use passes its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by two-flop synchronizers"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_enable", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
