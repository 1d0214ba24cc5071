# ECO slice: the signal nets in the checker's markers laid again around the held clock wires
# (outside the build; a stage of eco/flow.mk at commit 58475d6)

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $out/5_3_repair.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_route_layers $route_reserve
source flow/lib/eco.tcl
set block [ord::get_db_block]

# The ECO's route holds the base's clock wires as special wires and leaves
# the spacing from signal wires to them out of its count. The checker, with
# the clock nets joined again, names those nets too. Run in the ECO stage's
# own session after its route, the second route started from 315
# violations and laid wires on a held clock net, so it runs here.
drt::check_drc -output_file $out/5_4_closing.check.rpt
set clocks [lmap net [clock_nets] {$net getName}]
set file [open $out/5_4_closing.check.rpt]
set relaid 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $clocks && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr relaid
  }
}
close $file
puts "Signal nets in the checker's markers laid again: $relaid"

# Clock wires held and blocked for the global route, as in the ECO stage
set held [hold_clock_wires all]
set blockages {}
foreach entry $held {
  foreach box [[lindex $entry 2] getWires] {
    if {![$box isVia]} {
      lappend blockages [odb::dbObstruction_create $block [$box getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
global_route -allow_congestion -congestion_iterations 20 {*}[layer_assignment] -verbose
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set iterations [expr {[info exists repair_route_iterations] ? $repair_route_iterations : $route_iterations}]
route_with_retry $out/5_4_closing.drc.rpt $iterations
puts "Detailed route after laying the checker's nets again: [drt::detailed_route_num_drvs] violations"
release_clock_wires $held
write_db $out/5_4_closing.odb

# Reports on extracted wires
read_extracted_parasitics $out/5_4_closing.spef
puts [format "After laying the checker's nets again: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
source flow/lib/report_timing.tcl
report_clock_tree $out/5_4_closing
