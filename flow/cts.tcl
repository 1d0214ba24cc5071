# Clock tree, built with the slow corner alone. With the fast one loaded as
# well, the builder stopped on its dummy loads (CTS-0118), even when given
# the slow library by name.

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set_thread_count $threads

read_db $out/3_place.odb
foreach lib [concat [corner_libs SS {L R}] [list $memory_lib]] {
  read_liberty $lib
}
foreach partition $blackboxes {
  read_liberty build/$partition/${partition}_SS.lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

source flow/$::env(LEVEL)/clock.tcl
write_db $out/4_1_cts.odb
