# Cells added, removed, moved and resized by an ECO, against its base database

set limit 300
set base $::env(BASE)
set eco $::env(ECO)

proc fail {message} {
  puts "FAIL eco-count: $message"
  exit 1
}

# Name, cell, place and orientation of every cell but fill, which the final
# stage lays again around whatever moved
proc read_cells {path} {
  if {![file isfile $path]} {
    fail "$path missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path unreadable: $message"
  }
  set block [[$db getChip] getBlock]
  set cells [dict create]
  set fill 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      incr fill
      continue
    }
    dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
  if {[dict size $cells] == 0} {
    fail "$path holds no cells"
  }
  odb::dbDatabase_destroy $db
  return [list $cells $fill]
}

lassign [read_cells $base] before fill_before
lassign [read_cells $eco] after fill_after

set added {}
set removed {}
set moved {}
set resized {}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[lindex $cell 0] ne $master} {
    lappend resized $name
  }
  if {[lindex $cell 1] ne $location || [lindex $cell 2] ne $orient} {
    lappend moved $name
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}

foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts [format "%-8s %5d  %s" $label [llength $names] [lrange [lsort $names] 0 9]]
}
puts "fill     $fill_before before, $fill_after after (not counted)"

# The specification's bound counts cells added or moved; a cell resized in
# place counts as added
set changed [expr {[llength $added] + [llength $moved] + [llength $resized]}]
if {$changed > $limit} {
  fail "$changed cells added, moved or resized, above $limit"
}
puts "PASS eco-count: $changed cells added, moved or resized (at most $limit), [llength $removed] removed"
