# Copy of a routed database with its clock trunk spoiled (BASE, CASE, OUT).
# Cases: copy (the trunk's wire encoded again, unchanged), stretched (a
# segment on its top layer 1 um longer, still joined), open (one via left
# out), taken_up (its wire destroyed), held (the clock nets left special),
# gained (a register without wires on a clock net) and moved (a register's
# clock pin moved off its leaf onto another clock net).

read_db $::env(BASE)
set block [ord::get_db_block]
set case $::env(CASE)

# The trunk: the clock net with a non-default rule and the most vias
proc via_count {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      incr count
    }
  }
  return $count
}

set trunk ""
set most -1
foreach ruled {1 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || \
        $ruled && [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set count [via_count [$net getWire]]
    if {$count > $most} {
      set trunk $net
      set most $count
    }
  }
  if {$trunk ne ""} {
    break
  }
}
if {$trunk eq ""} {
  error "no routed clock net"
}
puts "Trunk: [$trunk getName], $most vias"

# The wire again through the encoder, with one via left out or one
# segment on its top layer stretched
proc copy_wire {net skip_via stretch} {
  set wire [$net getWire]
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]
    }
  }
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vias 0
  set ends {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode {
      0 {
        set layer [$decoder getLayer]
        set op [list path $layer [$decoder getWireType] NULL]
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          lset op 3 [$decoder getRule]
        }
        lappend ops $op
        set first 1
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set op [list point $x $y]
        } else {
          lassign [$decoder getPoint_ext] x y ext
          set op [list point_ext $x $y $ext]
        }
        if {!$first} {
          lappend ends [list [llength $ops] [$layer getRoutingLevel]]
        }
        lappend ops $op
        set first 0
      }
      6 - 7 {
        if {$vias != $skip_via} {
          lappend ops [list [expr {$opcode == 6 ? "via" : "tech_via"}] \
            [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]]
        }
        incr vias
      }
      8 {
        lappend ops [list rect {*}[lindex $offsets 0]]
        set offsets [lrange $offsets 1 end]
      }
      9 - 10 {}
      default {
        error "wire record $opcode not copied"
      }
    }
  }
  if {$stretch} {
    if {[llength $ends] == 0} {
      error "no segment on [$net getName]"
    }
    set index [lindex [lsort -integer -decreasing -index 1 $ends] 0 0]
    lassign [lindex $ops $index-1] kind x0 y0
    lassign [lindex $ops $index] kind x y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    if {$x0 == $x} {
      lset ops $index 2 [expr {$y + ($y > $y0 ? $micron : -$micron)}]
    } else {
      lset ops $index 1 [expr {$x + ($x > $x0 ? $micron : -$micron)}]
    }
  }

  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        lassign $op kind layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        $encoder addPoint [lindex $op 1] [lindex $op 2]
      }
      point_ext {
        $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]
      }
      via {
        $encoder addVia [lindex $op 1]
      }
      tech_via {
        $encoder addTechVia [lindex $op 1]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
    }
  }
  $encoder end
}

switch -- $case {
  copy {
    copy_wire $trunk -1 0
  }
  stretched {
    copy_wire $trunk -1 1
  }
  open {
    copy_wire $trunk [expr {$most / 2}] 0
  }
  taken_up {
    odb::dbWire_destroy [$trunk getWire]
  }
  held {
    source flow/lib/eco.tcl
    set held [hold_clock_wires]
    puts "Held: [llength $held] clock nets"
  }
  gained - moved {
    set leaf ""
    foreach iterm [$trunk getITerms] {
      set next [[[$iterm getInst] getFirstOutput] getNet]
      if {[$iterm isInputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
        set leaf $next
      }
    }
    if {$leaf eq ""} {
      set leaf $trunk
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set register [$iterm getInst]
        break
      }
    }
    if {$case eq "moved"} {
      set target $trunk
      foreach net [$block getNets] {
        if {$target eq $leaf && $net ne $leaf && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
          set target $net
        }
      }
      $iterm disconnect
      $iterm connect $target
      puts "[$register getName] moved from [$leaf getName] to [$target getName]"
    } else {
      set copy [odb::dbInst_create $block [$register getMaster] clock_wires_case_register]
      set core [$block getCoreArea]
      $copy setLocation [$core xMin] [$core yMin]
      $copy setPlacementStatus PLACED
      [$copy findITerm [[$iterm getMTerm] getName]] connect $leaf
      puts "Register added on [$leaf getName]"
    }
  }
  default {
    error "unknown case $case"
  }
}
write_db $::env(OUT)
