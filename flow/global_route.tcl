# Global route, with the congestion report and picture

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
set_thread_count $threads

read_db $out/4_cts.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Reserve for pin access, on M2 and M3 and then from M4 up, where no cell
# pins are, from the level's routing settings
set_route_layers $route_reserve
# The router writes its congestion report only while overflow remains, so
# the overflow is read from the total of its own summary table
proc route_overflow {output} {
  set totals [regexp -all -inline -line \
    {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
  if {$totals eq {}} {
    error "no congestion summary in the global route's output"
  }
  return [lindex $totals end]
}

# Twenty rip-up iterations. On a badly congested slice 50 spread detours for
# two hours (13,176 overflow), so the count stays low. Layer assignment is
# resistance-aware, so that long and critical nets go up to M4 and M5
# (about 20 ohm/um against 46 on M2): on the slice's tree database the worst
# setup slack before repair rose from -341.5 to -112.9 ps and the leaf skew
# at SS fell from 189 to 110 ps.
# A level's setup can turn this off with route_by_resistance 0.
set aware [expr {[info exists route_by_resistance] && !$route_by_resistance ? "" : "-resistance_aware"}]
proc route {} {
  global out overflow output aware
  file delete $out/5_1_grt.congestion.rpt
  tee -variable output "global_route -allow_congestion -congestion_iterations 20 $aware \
    -verbose -congestion_report_file $out/5_1_grt.congestion.rpt"
  set overflow [route_overflow $output]
  estimate_parasitics -global_routing
}
route

# Repair on the global route's wires, only on a clean route and unless the
# level's routing settings turn it off. After each round the placement is
# legalized and the whole block routed again: an incremental route put the
# moved nets back on M2 and M3 and took the slice's worst slack after
# repair_design from -112.6 to -266.1 ps, where a full route gave -107.5 ps.
# Repair buffers that land over a partition at the top go to the nearest
# channel, up to half a slice away: with the default window one stayed
# unplaced (DPL-0036).
set repair [expr {![info exists global_route_repair] || $global_route_repair}]
if {$overflow == 0 && $repair} {
  set_dont_use $dont_use
  repair_design
  detailed_placement -max_displacement {100 70}
  route

  repair_timing -setup {*}[vt_swap]
  detailed_placement -max_displacement {100 70}
  route
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {100 70}
  route
  check_placement -verbose
  global_connect
}
write_db $out/5_1_grt.odb

# Reports
source flow/lib/report_timing.tcl
report_clock_tree $out/5_1_grt
report_repaired $out/5_1_grt
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/5_1_grt
}
congestion_picture $out/5_1_grt.congestion.png

# Detailed route follows only on a clean global route, with setup within
# 5% of the period or the level's own route_setup_gate
if {![info exists route_setup_gate]} {
  set route_setup_gate [expr {0.05 * $::env(CLOCK_PERIOD_PS)}]
}
set setup [sta::worst_slack -max]
puts [format "Global route: overflow %d, worst setup slack %.1f ps" $overflow $setup]

# The same wires on the calibrated values, which the routed repair uses,
# for the record; the gate reads the platform's. This stage routes and
# repairs on the platform's values: with the calibrated ones the slice's
# resistance-aware route kept one overflow, and with layers assigned on the
# platform's and repair on the calibrated ones repair_design stopped in the
# router (GRT-0183).
source flow/lib/calibration.tcl
estimate_parasitics -global_routing
puts [format "Global route on calibrated wires: worst setup slack %.1f ps" [sta::worst_slack -max]]
if {$overflow > 0 || $setup < -$route_setup_gate} {
  error "global route not fit for detailed route"
}
