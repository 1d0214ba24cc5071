# Global route guides of every net, on a copy of the database without wires

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set_thread_count $route_threads

read_db $::env(GUIDE_INPUT)
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Layers are assigned as in the global route stage, on the platform's
# values. Assigned by length alone, the slice's route put its free
# registers' clock branch on M2 and M3, and the final route read 690 ps of
# slew there and 276.6 ps of leaf skew.
source $platform/setRC.tcl
set_route_layers $route_reserve
global_route -allow_congestion -congestion_iterations 20 {*}[layer_assignment] -verbose
write_guides $::env(GUIDE_OUTPUT)
