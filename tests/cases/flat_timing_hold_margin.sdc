# Bad input for the flat timing: a hold uncertainty of 100 ps, which no routed slice meets at FF

source constraints/rtr_slice.sdc
set_clock_uncertainty -hold 100 [get_clocks clk]
