# Decoding engine partition
include = "signoff/plaice_engine.limits.toml"
design = "designs/plaice_engine.json"

# Build folder, which a run may point elsewhere with -D build=PATH
[vars]
build = "build"

# Release 2.0, built from its RTL by the flow
[files]
synth = "$build/plaice_engine/synth.v"
odb = "$build/plaice_engine/final.odb"
gds = "$build/plaice_engine/final.gds"

# Release 2.0 is a drop-in for release 1.2, so its ports, pins and outline are release 1.2's, against the
# die, rows and pins that flow/frozen_start.tcl wrote from release 1.2's clean build
[frozen]
start = "signoff/start/plaice_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 2.0's power at the workload, at least 10% under release 1.2's
[[goal]]
figure = "power_mw"
max = 53.0

# Modes, one SDC for all
[[mode]]
name = "func"
sdc = ["constraints/plaice_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plaice_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plaice_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/plaice_engine.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Top-level SRAMs, for the bench only: the engine is tested where it stands in the top
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Port budgets: 40% of the period outside the engine on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "chains are stitched by the flow after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a chain passes between clock branches"
