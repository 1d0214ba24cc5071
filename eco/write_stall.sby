# A write never waits two cycles running in the ECO revision, so its stall count stays below the limit of four.
# The unspaced task drops the read register's two-cycle spacing from drain control and must fail. Run it from the
# project's root through make eco-proof, which makes both copies of drain control.
[tasks]
held
unspaced

[options]
mode prove

[engines]
abc pdr

# The assembler's grant comes only after the last beat of the previous one. Drain control asserts that of its
# input, so here it becomes an assumption.
[script]
read_verilog -formal -sv write_stall.sv
read_verilog -formal -sv drain_control.v
read_verilog -formal -sv bank_arbiter.v
hierarchy -top write_stall
proc
chformal -assert2assume $paramod*drain_control*
flatten
prep -top write_stall

[files]
eco/write_stall.sv
build/eco/rtl/bank_arbiter.v
held: build/eco/rtl/drain_control.v
unspaced: build/eco/proof/unspaced/drain_control.v
