# Wave merger clock trees (draft, not yet part of the flow)

# Clock wires are estimated on M7 over the partitions
set_wire_rc -clock -layer M7

# The partitions' clock pins count as sinks with the insertion delay of their
# own trees, so the top's registers are clocked to the partitions' leaves
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
