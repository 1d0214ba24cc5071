# Pictures of a placed level: placement density and global-route congestion

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set_thread_count $threads

read_db $out/3_place.odb
set_route_layers {0.25 0.15}
global_route -allow_congestion -congestion_iterations 5

source flow/lib/report_timing.tcl

# Placement density, with the macros and partitions drawn in outline
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_die_image $out/3_place.layout.png 400

# Global-route congestion
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_die_image $out/3_place.congestion.png 400
