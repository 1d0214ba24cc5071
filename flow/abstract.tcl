# Views of a placed partition for the top: an abstract LEF and a timing
# model at the slow corner, written in a session with that corner alone

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set_thread_count $threads

read_db $out/3_place.odb
foreach lib [concat [corner_libs SS {L R}] [list $memory_lib]] {
  read_liberty $lib
}

# The constraints leave out the port drivers for this view
set ::timing_model 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_SS -cell_name $design $out/${design}_SS.lib
write_abstract_lef -bloat_occupied_layers $out/$design.lef
