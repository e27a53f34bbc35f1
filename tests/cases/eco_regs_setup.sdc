# Bad input of the register port's ECO stage: 9 ns more setup uncertainty at the clock pin of the core side's
# ready flop, more than a core_clk period, which no local repair can mend, so the stage must stop
set_clock_uncertainty -setup 9.0 [get_pins u_regs.ready_reg/CLK]
