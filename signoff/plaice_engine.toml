# Decoding engine partition
include = "signoff/plaice_engine.limits.toml"
design = "designs/plaice_engine.json"

# Build folder, which a run may point elsewhere with -D build=PATH
[vars]
build = "build"

# Release 1.2: release 1.0's engine with spare cells and decap added by flow/eco_spares.tcl
[files]
synth = "$build/plaice_engine/synth.v"
odb = "$build/release_1_2/plaice_engine/final.odb"
gds = "$build/release_1_2/plaice_engine/final.gds"

# The ECO keeps release 1.0's engine. The spare flops are sinks of their tie cells, which the clock tree's
# check counts, so they are excepted.
[frozen]
start = "$build/plaice_engine/final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops' clock pins are tied low by their group's tie cells, which makes each one a new sink of a tie cell"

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
