# The placed top with u_slice_3 moved down to the core edge, which widens its channel past 12 um

read_db $::env(DATABASE)
set block [ord::get_db_block]
set slice [$block findInst u_slice_3]
set drop [expr {[[$slice getBBox] yMin] - [[$block getCoreArea] yMin]}]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y - $drop}]
$slice setPlacementStatus FIRM
puts "Moved u_slice_3 down by [expr {double($drop) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(MOVED)
