# Copy of a routed database with COUNT logic cells one site to the east

read_db $::env(BASE)
set count $::env(COUNT)
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set step [$site getWidth]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$moved == $count} {
    break
  }
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  incr moved
}
write_db $::env(OUT)
