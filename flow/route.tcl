# Detailed route

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)

set_thread_count $route_threads

read_db $out/5_1_grt.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The kit's technology has no antenna rules and no diode cell, so there is
# no antenna repair here
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $out/5_route.drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "Detailed route: [drt::detailed_route_num_drvs] violations"
write_db $out/5_route.odb

# Reports on extracted wires
read_extracted_parasitics $out/5_route.spef
source flow/lib/report_timing.tcl
report_clock_tree $out/5_route
report_repaired $out/5_route
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/5_route
}
