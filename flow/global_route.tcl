# Global route, with the congestion report and picture

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
set_thread_count $threads

read_db $out/4_cts.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# M4 and up carry no cell pins, so they keep less in reserve for pin access.
# With 0.25 on every layer the slice overflowed 7,792 times after ten
# rip-up iterations, and 4,047 with 0.15 from M4 up.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15
# Ten rip-up iterations: on a slice three rows taller, 50 ended at 13,176 overflow
# after two hours, where ten ended at 2,330 in ten minutes
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $out/5_1_grt.congestion.rpt
write_db $out/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
source flow/lib/report_timing.tcl
report_clock_tree $out/5_1_grt
report_repaired $out/5_1_grt
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/5_1_grt
}
congestion_picture $out/5_1_grt.congestion.png

# Detailed route follows only on a clean or nearly clean global route, with
# setup within reach of the extracted wires
set overflow 0
set report [open $out/5_1_grt.congestion.rpt]
foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
  incr overflow $count
}
close $report
set setup [sta::worst_slack -max]
puts [format "Global route: overflow %d, worst setup slack %.1f ps" $overflow $setup]
if {$overflow > 300 || $setup < -20} {
  error "global route not fit for detailed route"
}
