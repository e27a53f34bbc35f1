# Clock tree
# Leaves of at most 8 sinks for the kit's fanout limit. The engines' clock pins are macro sinks, balanced
# against the registers with the insertion delay that their Liberty views give (max_clock_tree_path). As in
# the engine, sg13g2_buf_8 every 200 um in place of release 1.2's sg13g2_buf_16 every 100 um, which drove the
# same leaves with twice the input load and twice the levels.
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_8
set cts_cluster_size 8
set clock_fanout 8
set cts_cluster_diameter 60
set cts_buffer_distance 200

# Gated branches against the ungated registers (flow/gate_balance.tcl), after the engines' feed. On the first
# placement of release 2.0's top the gates' registers lay 0.61 ns before to 0.57 ns after the ungated ones, the
# register block's counters had the largest deficit (six buffers), and the tree itself left an SRAM and its
# read registers late. Moving 76 leaf buffers more than 0.08 ns off the mean took the flat skew from 0.58 to
# 0.41 ns after the tree.
set gate_balance_clock core_clk
set gate_balance_margin 0.02
set gate_stage_delay 0.1
set gate_tap_reach 150
set leaf_window 0.08
set trim_window 0.12
set trim_reach 250
# The trim takes no net that a clock gate drives. On the first top of this RTL it hung seven counter flops on
# the GCLK net of u_regs.g_counter[1], beside the gate's own tree buffer, and the weak sg13g2_slgcp_1 then
# took 0.52 ns to that buffer, which put the whole branch 0.45 ns after the balance (4.63 ns, 1.20 ns of skew).
set trim_skip_gate_outputs 1
# On the routed engines' views the reorder output's gate stayed 0.43 ns late, with no earlier net within
# 150 um, and the reorder SRAM 0.4 ns early. A gate more than 0.1 ns late, and an SRAM clock pin, may then
# take a net up to 600 um away.
set gate_far_reach 600
set gate_far_margin 0.1

# Port budgets count from the mean clock arrival at the port registers. The SDC is read again once the tree's
# wires are estimated or extracted (tree, global route and ECO stages), because read before them it took
# reference registers 0.09 ns early on run G8, where sign-off read its own after extraction.
set port_reference_on_wires 1

# Repair after the tree
# Release 2.0 keeps at least 0.15 ns of setup slack at each level, so repair aims a little above it
set cts_setup_margin 0.18
set hold_margin 0.05
set hold_buffer_percent 10

# Trunk to the engines' clock pins: sg13g2_buf_16 every 500 um, down the west margin 25 um from the die's
# edge from 15 um below the north engines' top edge (y 2789.64 on the die of 3,540 x 2,850.12 um), then in
# the bands 15 um from the engines' edges. A buffer next to its driver adds about 0.09 ns.
set clock_port core_clk
set trunk_buffer sg13g2_buf_16
set trunk_step 500.0
set trunk_margin 25.0
set trunk_top 2774.6
set trunk_inset 15.0
set trunk_stage_delay 0.09

# The platform's clock wire figures put the routed top's sinks of run G8 at 4.556 ns on average and the
# engines' pins at 2.48 ns, where its extraction gave 3.603 and 2.13 ns. Metal4's figures give 3.684 and
# 2.15 ns, so the trunk is balanced against the tree on them, to about 0.06 ns. The tree is still built on
# the platform's figures: built on Metal4's, it spread the top's sinks over 0.91 ns against 0.66 ns.
set clock_wire_layer Metal4

# Sinks left far from their clock buffer get one of their own (flow/clock_reach.tcl). The engines' SRAM pins
# may take a net 600 um away (gate_far_reach) but are macros, which this step leaves alone.
set clock_reach 400.0
set clock_reach_group 150.0

# The tck inverter of the TAP's seven falling-edge flops (ir, run, test_mode and tap_tdo) hangs on the port,
# off the tree
set cts_port_loads {tck}

# The tester shifts host_clk with the edges of core_clk, and a chain whose top segment holds host_clk flops
# passes from core_clk to host_clk and back
set balanced_clocks {host_clk core_clk}
