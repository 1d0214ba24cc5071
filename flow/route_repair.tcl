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

# The route stage's extraction, read rather than run again: extraction
# rewrites every wire in memory without the router's patches, and with the
# wires kept the slice's final route passed 750,000 violations a third of
# the way into its first iteration. Nets that the repair changes are
# estimated from placement on the calibrated values.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_route.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# A level whose routing settings turn the repair off passes its routed
# database on as the router wrote it
if {[info exists route_repair] && !$route_repair} {
  puts "Repair turned off for $design"
  file copy -force $out/5_route.odb $out/5_3_repair.odb
  file copy -force $out/5_route.drc.rpt $out/5_3_repair.drc.rpt
} else {
  # Unchanged nets keep their routed wires. The fifth passes took every wire
  # up here and laid the whole block again after the repair: the final
  # route then read 87 ps (assembler) and 88 ps (slice) worse than the
  # repair's estimate, and took over three hours on each.
  source flow/lib/eco.tcl
  set block [ord::get_db_block]
  record_base

  # Repair. Slew and capacitance come first: with timing repair alone the
  # assembler's sign-off found 403 pins over the slew limit on extracted
  # wires, and 0.56 ns at the clock gates' SE pins before the scan enable
  # nets were repaired too.
  set cells_routed [llength [$block getInsts]]
  set_dont_use $dont_use
  repair_electrical
  repair_timing -setup -skip_gate_cloning
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5
  puts [format "Repair estimate: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  set changed [changed_cells]
  legalize $changed {100 70}
  check_placement -verbose
  global_connect
  set rerouted [take_up_wires $changed]
  puts "Repair: [expr {[llength [$block getInsts]] - $cells_routed}] cells added,\
    [llength $changed] new or changed, $rerouted nets to route"

  # Guides for the nets without wires come from a global route of a copy
  # without any wires, where every net counts against the capacity. The
  # global router here would route only the nets without wires and see
  # none of the kept ones: on the slice its guides ran through full tracks,
  # and the detailed route laid the changed nets with detours that read
  # -477.5 ps and up to 1.37 ns of slew. The kept nets keep their own
  # guides, since read_guides replaces every net's: with all of them new,
  # the route began from 30,116 violations and fell as slowly as a whole
  # route.
  write_db $out/5_3_unrouted.odb
  exec env GUIDE_INPUT=$out/5_3_unrouted.odb GUIDE_OUTPUT=$out/5_3_global.guide \
    openroad -exit -no_init -threads $route_threads flow/route_guides.tcl >@ stdout 2>@ stderr
  merge_guides $out/5_3_global.guide $out/5_3_repair.guide
  read_guides $out/5_3_repair.guide

  # The final detailed route runs to its own cap where the level gives one,
  # since the first one only has to lay wires for the extraction
  set iterations $route_iterations
  if {[info exists repair_route_iterations]} {
    set iterations $repair_route_iterations
  }
  route_with_retry $out/5_3_repair.drc.rpt $iterations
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
