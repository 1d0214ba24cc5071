# Floorplan and power grid

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $memory_lef
foreach partition $blackboxes {
  read_lef build/$partition/$partition.lef
}
read_verilog $out/1_synth.v
link_design $design

# Scan flops, before the outline is sized from the cell area
source flow/lib/scan.tcl
replace_scan_flops $flop_cell $scan_flop_cell $out/1_synth.scan_exclude

# Outline, macros, taps, keep-outs and pins
source flow/$::env(LEVEL)/floorplan.tcl

# Power grid
source flow/lib/pdn_$grid.tcl

write_db $out/2_floorplan.odb
