include = "signoff/malatya_vpc.limits.toml"
design = "build/eco1/src/design.json"

# Release 1.1: the ECO on release 1.0's hand-off layout. make eco1-source writes the patched copy of the
# RTL, model, cases and testbench, make eco1 the resynthesized netlist and the changed layout.
[vars]
layout = "build/eco1/final"

[files]
synth = "build/eco1/synth/synth.v"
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
