# Timing repair on extracted wires, and the final detailed route

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
if {[info exists repair_route_threads]} {
  set route_threads $repair_route_threads
}
set_thread_count $route_threads

read_db $out/5_route.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/lib/calibration.tcl
set_route_layers $route_reserve
read_extracted_parasitics $out/5_route.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# A level whose routing settings turn the repair off passes its routed
# database on as the router wrote it. The one in memory has been through
# extract_parasitics, which rewrites every wire and drops the router's
# patches.
if {[info exists route_repair] && !$route_repair} {
  puts "Repair turned off for $design"
  file copy -force $out/5_route.odb $out/5_3_repair.odb
  file copy -force $out/5_route.drc.rpt $out/5_3_repair.drc.rpt
} else {
  # Every wire goes, so that the global route after the repair can lay all
  # of them again: the global router routes no net that has wires, and the
  # repair then stops on the first such net that it changes (RSZ-0074 on the
  # slice). The nets that the repair leaves keep their extracted wires from
  # the SPEF, and the ones it changes are estimated from placement on the
  # calibrated wire values. On global-route wires the repair's own
  # incremental route stopped in the router on the slice (GRT-0183) with
  # resistance-aware layers, and by length it put the changed nets on M2
  # and M3 and took the slice from -147.8 to -201.1 ps.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out/5_route.spef
  }

  # Repair. Until the changed nets were estimated here the fourth pass timed
  # them with no wire at all (EST-0027), and its final route read 128 ps
  # worse than the repair on the assembler. Slew and capacitance come first:
  # with timing repair alone the assembler's sign-off found 403 pins over the
  # slew limit on extracted wires, and 0.56 ns at the clock gates' SE pins
  # before the scan enable nets were repaired too.
  set cells_routed [llength [$block getInsts]]
  set_dont_use $dont_use
  repair_electrical
  repair_timing -setup -skip_gate_cloning
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {100 70}

  # Layers are assigned as in the global route stage, on the platform's
  # values. Assigned by length alone, the slice's route put its free
  # registers' clock branch on M2 and M3, and the final route read 690 ps of
  # slew there and 276.6 ps of leaf skew.
  source $platform/setRC.tcl
  set aware [expr {[info exists route_by_resistance] && !$route_by_resistance ? "" : "-resistance_aware"}]
  global_route -allow_congestion -congestion_iterations 20 {*}$aware -verbose
  check_placement -verbose
  global_connect
  puts "Repair: [expr {[llength [$block getInsts]] - $cells_routed}] cells added"

  # The final detailed route runs to its own cap where the level gives one,
  # since the first one only has to lay wires for the extraction
  set iterations $route_iterations
  if {[info exists repair_route_iterations]} {
    set iterations $repair_route_iterations
  }
  detailed_route -output_drc $out/5_3_repair.drc.rpt -droute_end_iter $iterations -verbose 1
  puts "Detailed route after repair: [drt::detailed_route_num_drvs] violations"
  write_db $out/5_3_repair.odb
}

# Reports on extracted wires
read_extracted_parasitics $out/5_3_repair.spef
puts [format "After repair: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
  [sta::worst_slack -max] $setup_before [sta::worst_slack -min] $hold_before]
source flow/lib/report_timing.tcl
report_clock_tree $out/5_3_repair
report_repaired $out/5_3_repair
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/5_3_repair
}
