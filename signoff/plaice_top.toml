# Decoder pool top level with four engine partitions
include = "signoff/plaice_top.limits.toml"
design = "design.json"
patience = 4

# Build folder, which a run may point elsewhere with -D build=PATH
[vars]
build = "build"

# Release 2.0, built from its RTL by the flow
[files]
synth = "$build/plaice_top/synth.v"
odb = "$build/plaice_top/final.odb"
gds = "$build/plaice_top/final.gds"

# Release 2.0 is a drop-in for release 1.2, so its ports, pins and outline are release 1.2's, against the
# die, rows and pins that flow/frozen_start.tcl wrote from release 1.2's clean build
[frozen]
start = "signoff/start/plaice_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 2.0's power at the workload, at least 10% under release 1.2's
[[goal]]
figure = "power_mw"
max = 248.0

# Modes, one SDC for all
[[mode]]
name = "func"
sdc = ["constraints/plaice_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plaice_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plaice_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/plaice_top.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "plaice_engine"
lef = "$build/plaice_engine/views/plaice_engine.lef"
gds = "$build/plaice_engine/final.gds"
lib = { slow = "$build/plaice_engine/views/plaice_engine_slow.lib", typical = "$build/plaice_engine/views/plaice_engine_typ.lib", fast = "$build/plaice_engine/views/plaice_engine_fast.lib" }

# Port budgets where the specification gives none: functional ports while shifting keep their own
# figures, and clocks, resets and scan pins outside shift get the board's driver and load
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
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
reason = "lockup latches where a chain passes between clock branches or into an engine"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no writable register has bits above 15"

# Resets
[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_port_reset.stage1*"]
modes = ["func", "bist"]
reason = "the host reset reaches core_clk only at the first flop of a three-flop chain, which passes it on to the core side of the register handshake at core_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func", "bist"]
reason = "each pin clears the flops of its own clock at once, core_rst_n those of core_clk and host_rst_n those of host_clk, and is released through a two-flop reset synchronizer on that clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST: it is released with TMS high, which keeps the controller in Test-Logic-Reset whatever tck edge it meets"

# Register handshake, host_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset.host_ready*", "u_port_reset.core_in_reset*"]
reason = "handover of the host reset: the host side's ready level into core_clk and the core side's reset level back into host_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_host.req_level*", "u_regs.ack_level*", "u_regs.ready*"]
reason = "request and acknowledge levels of the four-phase register handshake, and the core side's armed level"

[[crossing]]
scheme = "qualified"
from = ["u_regs_host.held_*", "u_regs.rdata*"]
reason = "address, write data and read data are held while the request or acknowledge level crosses"

# TAP and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run*", "u_bist.done*"]
reason = "BIST run level into the core and BIST done level back to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail*"]
reason = "fail flags settle before done rises, and the TAP captures them only with the synchronized done"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test_mode is set through the TAP before scan starts and does not change while the core or host clock runs"

# Scan inputs into the engines outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func", "capture", "bist"]
reason = "each chain begins at an engine's scan_in; outside shift scan_en is 0, so the engine's scan multiplexers take the functional inputs and never capture scan_in, which the tester holds still"

# Power: the supply pins are the flow's taps, three a rail on the north edge and three on the south, on the
# TopMetal2 straps' ends, so the drop is fed there without listed sources
