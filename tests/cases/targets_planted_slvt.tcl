# A database with every other logic cell swapped to its SLVT twin, which puts
# the level over the SLVT share

read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set twin [$db findMaster ${stem}SL]
  if {$cells % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Swapped $swapped of $cells cells to SLVT"
write_db $::env(PLANTED)
