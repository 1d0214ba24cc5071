# The top's functional constraints with 300 ps more setup uncertainty on clk,
# which leaves a 615 ps cycle that no layout of this design meets

source constraints/wave_merger.func.sdc
set_clock_uncertainty -setup 328 [get_clocks clk]
