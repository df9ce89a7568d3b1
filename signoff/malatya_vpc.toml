include = "signoff/malatya_vpc.limits.toml"
design = "design.json"

# The layout that is signed off; the flow's ECO stage points it at the routed layout to take its parasitics.
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/synth.v"
def = "$layout/malatya_vpc.def"
gds = "$layout/malatya_vpc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset_sync.meta_q"]
modes = ["func"]
reason = "the reset port is asynchronous to clk and, in mission mode, reaches only the data input of the two-flop synchronizer, so each assertion and release of the engine's resets and of the link hold follows a clock edge"

# Power and the IR drop over the workload's busy window, whose ends the testbench reports.
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# RELEASE 2.0 POWER TARGET
# 10% below release 1.1's 154.65 mW over the same window at the typical corner.
[[goal]]
figure = "power_mw"
max = 139.0

# Hand-off views, which make views writes from the layout and every sign-off compares with the copies
# in views/.
[[rebuilt]]
committed = "views/malatya_vpc.lef"
built = "build/flow/views/malatya_vpc.lef"

[[rebuilt]]
committed = "views/malatya_vpc_slow_1p08V_125C.lib"
built = "build/flow/views/malatya_vpc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/malatya_vpc_fast_1p32V_m40C.lib"
built = "build/flow/views/malatya_vpc_fast_1p32V_m40C.lib"
