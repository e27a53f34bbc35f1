# Bad input of the register port's ECO stage: 0.3 ns more hold uncertainty at the clock pins of the flops that
# the edit adds, so that the edit misses hold and the stage's local repair must mend it
set_clock_uncertainty -hold 0.3 [get_pins {u_regs.ready_reg/CLK u_port_reset_sync.stage2_reg/CLK
  u_regs_host.u_ready_sync.stage1_reg/CLK u_regs_host.u_ready_sync.q_reg/CLK u_regs_host.retry_reg/CLK}]
