# Incremental changes on a routed database: what changed, legalization with
# the rest locked, and the route of the nets that lost their wires, with the
# clock nets' wires held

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

# Clock nets: every net of signal type CLOCK, and the tree from each clock
# port through buffers, inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && \
        ([$bterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK")} {
      lappend front $net
    }
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set output [tree_output $iterm]
          if {$output ne ""} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return [dict values $nets]
}

# The net after a buffer, an inverter or a clock gate on the given input,
# or nothing. A clock gate's output reaches a clock pin, maybe through
# buffers, and a register's does not.
proc tree_output {iterm} {
  set output [single_output [$iterm getInst]]
  if {$output eq ""} {
    return ""
  }
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    return [expr {[signal_inputs [$iterm getInst]] == 1 ? $output : ""}]
  }
  return [expr {[reaches_clock_pin $output 8] ? $output : ""}]
}

proc single_output {inst} {
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend outputs [$pin getNet]
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc signal_inputs {inst} {
  set inputs 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    }
  }
  return $inputs
}

proc reaches_clock_pin {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    set inst [$load getInst]
    set output [single_output $inst]
    if {$depth > 0 && $output ne "" && [signal_inputs $inst] == 1 && [reaches_clock_pin $output [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Boxes and vias of a wire as odb draws them, and its patches. odb's path
# iterator leaves the patches out, and the decoder gives their offsets only
# through references, which Tcl cannot pass, so they come from the wire's
# own records, in order: a record whose low five bits are 14 starts a patch,
# and it and the next three hold its offsets.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete

  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]
    }
  }
  if {[llength $offsets] == 0} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {$point eq {} || [llength $offsets] == 0} {
        error "patch of [[$wire getNet] getName] without its place"
      }
      lassign $point x y
      lassign [lindex $offsets 0] x1 y1 x2 y2
      set offsets [lrange $offsets 1 end]
      lappend shapes [list box $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
    }
  }
  return $shapes
}

# Clock nets that kept their wires, held through the detailed route. The
# router lays again any net near its markers, whatever its wire type or
# dont-touch mark, and a net that keeps part of its wires can come out open,
# a piece missing where new wires meet kept ones. So each held net becomes
# special, drawn as special wires that the router takes as fixed, and its
# own wire is set aside until the route is done. Its pins come off it
# meanwhile, since on a special net's pins the router crashed as it wrote
# the access points (signal 11 in dbITerm::setAccessPoint), and so do its
# old guides, on which the router stops (DRT-0218). With trunks, only the
# nets with a non-default rule are held.
proc hold_clock_wires {{which all}} {
  set held {}
  foreach net [clock_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$which eq "trunks" && [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend held [list $net $wire $swire $iterms]
  }
  return $held
}

proc release_clock_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire iterms
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      error "the route laid wires on held clock net [$net getName]"
    }
    $wire attach $net
  }
}
