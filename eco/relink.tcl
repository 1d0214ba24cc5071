# The base top's routed layout linked to the ECO slice's abstract

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $memory_lef
foreach partition $blackboxes {
  read_lef build/$partition/$partition.lef
}

# The DEF carries every cell, wire and pin of the base top's final database
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
puts "Linked: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_db $::env(BUILD)/6_final.odb
