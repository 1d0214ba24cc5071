# Final stage: fill, then the database, DEF and netlist of a routed level

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)
set_thread_count $::env(THREADS)

# The routed database, or the closing ECO's where the level has one
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_3_repair"}]
read_db $out/$routed.odb

# Kit fill and decap cells after routing, as the platform's own flow
# fills an asap7 block
set fill_cells {}
foreach flavour {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database, DEF and a netlist without the physical-only cells
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $out/6_final.v
