# Wave assembler clock tree (draft, not yet part of the flow)

# Clock wires are estimated on M5, where the tree runs, since the platform's
# default clock resistance is 2.7 times that of M5
set_wire_rc -clock -layer M5

# The skid macros' clock pins come off the net while the register tree is
# built, since the builder would give them a branch of their own, and go
# back on the root afterwards. They are then clocked ahead of the registers
# by the whole insertion delay, which is more than the 50 ps of hold they
# need: the next step moves them to a buffer partway down the tree.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macros [list $inst [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

foreach item $macros {
  lassign $item inst net
  [$inst findITerm clk] connect $net
}
