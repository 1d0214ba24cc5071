# Placement

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set_thread_count $threads

read_db $out/2_floorplan.odb
foreach lib [concat [corner_libs SS {L R}] [list $memory_lib]] {
  read_liberty $lib
}
foreach partition $blackboxes {
  read_liberty build/$partition/${partition}_SS.lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_route_layers {0.25 0.15}

# Global placement, then scan chains by location. Routability mode is off
# unless a level's setup turns it on: in the slice the worst congestion sits
# at the macro pin edges, where placement can do nothing, so it inflated
# every cell by a quarter, never met its target and diverged (GPL-0305).
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -pad_left 1 -pad_right 1
source flow/lib/scan.tcl
stitch_scan_chains $scan_flop_cell $scan_chains
global_connect
if {[info exists ::env(PLACE_STOP)]} {
  write_db $out/3_place.global.odb
  exit
}

# Port buffers and electrical repair. Each constant load gets a tie cell of
# its own.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
repair_electrical

# Setup repair. repair_design sizes for slew alone, which left buffer trees
# of BUFx2 and gates of drive 1 on long wires as the worst paths.
repair_timing -setup

# Detailed placement. The detailed placer and its checks take the partial
# blockages of the floorplan as hard ones, so they go once global placement
# has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair buffers that land over a partition go to the nearest channel, up
# to half a slice away.
detailed_placement -max_displacement {100 70}

# At the top, legalization moved repair buffers off the partitions by up to
# 100 um and took back up to 120 ps, so setup is repaired once more on legal
# positions.
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement {100 70}
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/3_place.odb

# Reports at the slow corner
source flow/lib/report.tcl
report_placed $out/3_place
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/3_place
}
