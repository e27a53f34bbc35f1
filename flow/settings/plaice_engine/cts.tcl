# Clock tree
# Leaves of at most 8 sinks for the kit's fanout limit. Release 1.2 took sg13g2_buf_16 for every buffer, and a
# buffer every 100 um, which put 11 or 12 buffers between the pin and a register and cost 15.5 mW, a quarter of
# the engine's power. With sg13g2_buf_8 alone, every 200 um, on release 1.0's placement (scripts/cts_trial.tcl,
# runs/power_2_0.rst): 7 or 8 buffers, 15% less wire to each register, the tree's power 44% lower with the
# tool's default activity, insertion 1.54 to 1.78 ns and skew 0.24 ns, against 1.73 to 2.02 and 0.28 ns.
# Leaves of sg13g2_buf_4 saved another 13% but spread the sinks over 0.41 ns, past the skew budget of 0.3 ns.
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200

# Gated branches against the ungated registers (flow/gate_balance.tcl). On the first engine with release 2.0's
# gates the tree put gated branches 0.21 ns before to 0.34 ns after the ungated registers, and the skew was
# 0.59 ns. On that placement, gate moves within 150 um, one sg13g2_buf_8 at a time in front of a gate still
# early (about 0.1 ns a stage), and moves of single sinks within 250 um into 0.12 ns either side of the mean
# brought the skew to 0.26 ns. No leaf buffer of the engine's tree was more than 0.08 ns off the mean.
set gate_balance_clock core_clk
set gate_balance_margin 0.02
set gate_stage_delay 0.1
set gate_tap_reach 150
set leaf_window 0.08
set trim_window 0.12
set trim_reach 250
set clock_fanout 8

# Repair after the tree
# Release 2.0 keeps at least 0.15 ns of setup slack at each level, so repair aims a little above it
set cts_setup_margin 0.18
set hold_margin 0.05
set hold_buffer_percent 10
