include = "signoff/malatya_vpc.limits.toml"
design = "$design"

# Release 1.1: the ECO on release 1.0's hand-off layout. make eco1-source writes the patched copy of the
# RTL, model, cases and testbench, make eco1 the resynthesized netlist and the changed layout. With
# -D design=design.json -D synth=build/flow/synth/synth.v -D layout=build/flow/final the same checks
# judge release 1.0, for figures that compare.
[vars]
design = "build/eco1/src/design.json"
synth = "build/eco1/synth/synth.v"
layout = "build/eco1/final"

[files]
synth = "$synth"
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
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_q", "u_reset_sync.sync_q"]
modes = ["func"]
reason = "the reset port asserts asynchronously and is released through the two-flop synchronizer; the release registers behind it take only the synchronized reset"

# Power and IR drop over the busy window of the workload run, which the testbench prints.
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# The ECO keeps release 1.0's pins, outline, clock tree and placement, and the supply straps on TopMetal1
# that the chip connects to. The cell that the patch leaves without loads is removed. The ECO stage
# counts fill too and holds its own count to the same bounds (flow/eco_apply.tcl).
[frozen]
start = "build/flow/final/malatya_vpc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
except = ["_2350_"]
reason = "_2350_ drove only the select of the group set, whose loads the patch moves onto a buffer of the existing net that is registers_good and not HOLD, in the same sites"

# Size of the ECO, from the frozen check's figures
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1500

# Hand-off views of release 1.1, which make eco1-views writes from the changed layout. Pins and outline are
# frozen, so its LEF must equal release 1.0's committed abstract. Its Liberty models are committed under
# names that carry the release.
[[rebuilt]]
committed = "views/malatya_vpc.lef"
built = "build/eco1/views/malatya_vpc.lef"

[[rebuilt]]
committed = "views/malatya_vpc_1.1_slow_1p08V_125C.lib"
built = "build/eco1/views/malatya_vpc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/malatya_vpc_1.1_fast_1p32V_m40C.lib"
built = "build/eco1/views/malatya_vpc_fast_1p32V_m40C.lib"
