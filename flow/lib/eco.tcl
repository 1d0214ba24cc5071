# Incremental changes on a routed database: what changed, legalization with
# the rest locked, and the route of the nets that lost their wires

# Every cell with its master and place, and the pins of every net
proc record_base {} {
  global base_cells base_pins touched
  set base_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set base_pins [net_pins]
  set touched [dict create]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc changed_cells {} {
  global base_cells
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Nets named in a route's violation report
proc touch_violations {report} {
  global touched
  set block [ord::get_db_block]
  set file [open $report]
  set marked 0
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
      touch $net
      incr marked
    }
  }
  close $file
  return $marked
}

# Detailed placement of the given cells with every other cell locked. With
# a window of 40 by 20 um, nine of the top's repair buffers over partitions
# found no site (DPL-0036).
proc legalize {cells window} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $window
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The changed cells' nets and every net whose pins changed lose their
# wires, and nets left without pins go. Pin swaps and removed buffers change
# nets without moving a cell: kept, their wires left a pin unreached
# (DRT-0206).
proc take_up_wires {changed} {
  global base_pins touched
  set block [ord::get_db_block]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
      touch [$block findNet $name]
    }
  }
  set rerouted 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  return $rerouted
}

# Layers by resistance and length, unless the level's routing settings ask
# for length alone
proc layer_assignment {} {
  global route_by_resistance
  return [expr {[info exists route_by_resistance] && !$route_by_resistance ? "" : "-resistance_aware"}]
}

# Detailed route of what has no wires, to a cap. A late iteration can stop
# on a pin of an untouched net without an access point (DRT-1231): that net
# then loses its wires and the route starts again, at most twice.
proc route_with_retry {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 2 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log match inst_name pin]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "DRT-1231 at $inst_name/$pin, whose net has no wires to take up"
    }
    odb::dbWire_destroy [$net getWire]
    puts "Detailed route stopped at $inst_name/$pin without an access point: [$net getName] loses its wires"
  }
}
