# Timing repair on the routed database, as an ECO on extracted wires

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
set_thread_count $route_threads

read_db $out/5_route.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M3 [lindex $route_reserve 0]
set_global_routing_layer_adjustment M4-$top_layer [lindex $route_reserve 1]
read_extracted_parasitics $out/5_route.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The repair needs a clean detailed route. Where the route left violations
# the database passes on unrepaired, since the full route again made them
# worse: on the slice 9,277 violations were 21,688 four iterations into
# the route after the repair.
set report [open $out/5_route.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "Detailed route: $violations violations"
if {$violations > 0} {
  puts "Repair skipped: the detailed route is not clean"
  write_db $out/5_3_repair.odb
} else {
  set block [ord::get_db_block]
  set cells_routed [llength [$block getInsts]]

  # Repair, with the global route following the moved cells. The guides
  # restored from the routed database read a little congestion where the
  # detailed route left the global route's paths, so the incremental route
  # may end with some.
  global_route -start_incremental
  set_dont_use $dont_use
  repair_timing -setup -skip_gate_cloning
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental -allow_congestion
  global_connect

  # Every wire goes, and the detailed route lays the whole block again on the
  # updated guides. With only the touched nets' wires destroyed, it routed
  # every net from its guide over the wires left in place and counted 2.2
  # million violations in its first iteration on the slice.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - $cells_routed}] cells added"

  detailed_route -output_drc $out/5_3_repair.drc.rpt -droute_end_iter $route_iterations -verbose 1
  puts "Detailed route after repair: [drt::detailed_route_num_drvs] violations"
  write_db $out/5_3_repair.odb
  read_extracted_parasitics $out/5_3_repair.spef
}

# Reports on extracted wires
puts [format "After repair: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
  [sta::worst_slack -max] $setup_before [sta::worst_slack -min] $hold_before]
source flow/lib/report_timing.tcl
report_clock_tree $out/5_3_repair
report_repaired $out/5_3_repair
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/5_3_repair
}
