# The placed slice with one memory turned to R90, which the floorplan check must refuse

read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Turned [$inst getName] to [$inst getOrient]"
    break
  }
}
write_db $::env(ROTATED)
