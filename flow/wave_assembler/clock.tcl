# Wave assembler clock tree

# Clock wires are estimated on M5, where the tree runs, since the platform's
# default clock resistance is 2.7 times that of M5
set_wire_rc -clock -layer M5

source flow/lib/clock.tcl
set macros [unhook_macro_clocks]
# Gates of at most 8 registers, on the x5 gate. Routed, the x4 gate read up
# to 152 ps of slew at TT with 24 registers and 92 ps with 12, against the
# 60 ps limit.
split_clock_gates 8 ICGx5_ASAP7_75t_L
detailed_placement

# The tree is built on the root net alone, so that the gates drive their
# registers directly. Its wires are cut for 60 ps of slew at SS: with the
# kit's limit of 320 ps the routed tree read up to 130 ps at TT in the main
# tree and 260 ps in the free registers' branch.
configure_cts_characterization -max_slew 60
clock_tree_synthesis -clk_nets clk -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -apply_ndr none
delay_free_registers BUFx12_ASAP7_75t_L

# The skid macros are hung 50 ps ahead of the mean register leaf, about 30 ps
# once their own wire and load count, so that the launching flops' own
# delay covers their 50 ps of hold
hang_macro_clocks $macros 50
