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
sdc = ["constraints/150mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/150mhz/shift.sdc"]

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
from = ["u_cfg_port.held_write_reg", "u_cfg_port.held_addr*", "u_cfg_port.held_select*", "u_cfg_port.held_wdata*", "u_cfg_port.held_rdata*"]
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
