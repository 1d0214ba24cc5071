# Timing repair after the clock tree, at both corners

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
# One thread: on more the stage's database differs from run to run
set_thread_count 1

read_db $out/4_1_cts.odb
read_both_corners

# Scan chains again, each leaf net's flops in a row
if {$scan_order eq "by_leaf"} {
  source flow/lib/scan.tcl
  stitch_scan_chains $scan_flop_cell $scan_chains by_leaf [unstitch_scan_chains $scan_flop_cell]
}

# Port budgets now count from the leaves' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_route_layers {0.25 0.15}
estimate_parasitics -placement
source flow/lib/report_timing.tcl
report_clock_tree $out/4_cts.pre_repair

# Setup first, then hold. The delay cells, kept out of mapping and setup
# repair, serve hold here: with buffers alone the assembler's 2,100 input
# registers took 9,000 hold buffers and stopped at the buffer limit
# (RSZ-0060). Flat timing across the levels read hold inside a block a few
# ps worse than the block alone, so hold keeps 5 ps in hand.
repair_clock_nets

# The gates split at the tree hang their copies' SE pins on the gate's own
# scan enable net, which placement repaired before they existed
repair_electrical

# Repair buffers that land over a partition at the top go to the nearest
# channel, as in placement. With the default window two stayed unplaced at
# the top (DPL-0036).
repair_timing -setup
detailed_placement -max_displacement {100 70}
estimate_parasitics -placement
repair_timing -setup
if {![info exists tree_hold_repair] || $tree_hold_repair} {
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {100 70}
  estimate_parasitics -placement

  # One pass left the west pin registers of a slice three rows taller 45 ps
  # short at FF (RSZ-0064), so hold gets a second pass on legal positions
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {100 70}
  estimate_parasitics -placement
  repair_timing -setup -hold -hold_margin 5
} else {
  repair_timing -setup
}
detailed_placement -max_displacement {100 70}
optimize_mirroring
check_placement -verbose
global_connect

# Triple width and double spacing on the trunks
source flow/lib/clock.tcl
protect_trunks
write_db $out/4_cts.odb

# Reports
report_clock_tree $out/4_cts
report_repaired $out/4_cts
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/4_cts
}
