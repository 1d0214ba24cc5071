# Timing of the ECO revision's top: the base top's routed layout linked to
# the ECO slice's abstract, with the ECO slice's timing views

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/corners.tcl
set out $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $out/6_final.odb
read_both_corners
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# Constraints after the wires, so that the port budgets count from the
# registers' mean arrival on them, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts [format "ECO top: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

source flow/lib/report_timing.tcl
report_clock_tree $out/eco_top
report_repaired $out/eco_top
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/eco_top
}
