# Views of a level at one corner: timing model, parasitics and, at the slow
# corner, the abstract LEF

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
set_thread_count $::env(THREADS)

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
read_db $out/$source.odb
foreach lib [concat [corner_libs $corner {L R SL}] [list $memory_lib]] {
  read_liberty $lib
}
foreach partition $blackboxes {
  read_liberty build/$partition/${partition}_$corner.lib
}

# The constraints leave out the port drivers for this view
set ::timing_model 1
if {$source eq "3_place"} {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "Views of $design at $corner from the placed database, wires estimated"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/6_final_$corner.spef

  # extract_parasitics leaves the timing engine without wires: read them back
  read_spef $out/6_final_$corner.spef
  puts "Views of $design at $corner from the routed database, wires extracted"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
