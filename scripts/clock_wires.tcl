# Clock nets' wires of an ECO database against its base (BASE, ECO, and
# optionally EXPECTED, glob patterns of clock nets that may change)

set base $::env(BASE)
set eco $::env(ECO)
set expected [expr {[info exists ::env(EXPECTED)] ? $::env(EXPECTED) : ""}]
set check_name clock-wires
source [file join [file dirname [info script]] result.tcl]

proc read_block {path} {
  if {![file isfile $path]} {
    give_up "$path missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    give_up "$path unreadable: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$path holds no block"
  }
  return [$chip getBlock]
}

# Clock nets: every net of signal type CLOCK, and the tree from each clock
# port through buffers, inverters and clock gates. A clock gate's output
# reaches a clock pin, maybe through buffers, and a register's does not.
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
  return [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
}

proc reaches_clock_pin {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    set output [single_output [$load getInst]]
    if {$depth > 0 && $output ne "" && [signal_inputs [$load getInst]] == 1 && \
        [reaches_clock_pin $output [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc clock_nets {block} {
  set nets [dict create]
  set front {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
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
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [single_output $inst]
        if {$output eq ""} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" ? [reaches_clock_pin $output 8] : [signal_inputs $inst] == 1} {
          lappend next $output
        }
      }
    }
    set front $next
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

# A wire as items, each a description and its boxes on routing layers.
# Segments come with their drawn box (width and end extensions), vias with
# their name and place, patches with their box. The decoder gives no patch
# offsets to Tcl, so those are read from the wire's own records in order,
# where the low five bits of a record mark a patch (14) and its operands (11).
set rect_opcode 14
set operand_opcode 11
set decoder_codes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set decoder_codes [set ::odb::dbWireDecoder_$name] $name
}

proc wire_items {net} {
  global rect_opcode operand_opcode decoder_codes
  set wire [$net getWire]
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == $rect_opcode} {
      set offsets {}
      for {set k 0} {$k < 4} {incr k} {
        if {$k > 0 && ([$wire getOpcode [expr {$index + $k}]] & 0x1f) != $operand_opcode} {
          error "patch record at $index is short"
        }
        lappend offsets [$wire getData [expr {$index + $k}]]
      }
      lappend rects $offsets
    }
  }

  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {[set code [dict get $decoder_codes [$decoder next]]] ne "END_DECODE"} {
    switch -- $code {
      PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule "NULL"
        set width [$layer getWidth]
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
          set width [$rule getWidth]
        }
        set point {}
        set lone 0
      }
      POINT - POINT_EXT {
        if {$code eq "POINT"} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$point eq {}} {
          lappend items [lone_point $layer $type $width $x $y $ext]
          set lone 1
        } else {
          if {$lone} {
            set items [lrange $items 0 end-1]
          }
          lassign $point x0 y0 ext0
          lappend items [segment $layer $type $width $x0 $y0 $ext0 $x $y $ext]
          set lone 0
        }
        set point [list $x $y $ext]
      }
      VIA - TECH_VIA {
        set via [expr {$code eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$point eq {}} {
          error "via [$via getName] without a point"
        }
        if {$lone} {
          set items [lrange $items 0 end-1]
          set lone 0
        }
        lassign $point x y
        set boxes {}
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] eq "ROUTING"} {
            lappend boxes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        lappend items [list "via [$via getName] $x $y $type" $boxes]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        if {$rule ne "NULL"} {
          set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
          if {$layer_rule ne "NULL"} {
            set width [$layer_rule getWidth]
          }
        }
        set point [list $x $y [expr {$width / 2}]]
      }
      RECT {
        if {[llength $rects] == 0 || $point eq {}} {
          error "patch without its record or point"
        }
        if {$lone} {
          set items [lrange $items 0 end-1]
          set lone 0
        }
        lassign $point x y
        lassign [lindex $rects 0] x1 y1 x2 y2
        set rects [lrange $rects 1 end]
        set box [list [$layer getName] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
        lappend items [list "patch $box" [list $box]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend items [list "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {}]
      }
      BTERM {
        lappend items [list "pin PIN/[[$decoder getBTerm] getName]" {}]
      }
      default {
        error "wire record $code is not read"
      }
    }
  }
  if {[llength $rects] > 0} {
    error "[llength $rects] patch records without a patch"
  }
  return $items
}

# A segment's drawn box, from its width and end extensions
proc segment {layer type width x0 y0 ext0 x1 y1 ext1} {
  if {$x0 != $x1 && $y0 != $y1} {
    error "diagonal segment on [$layer getName] at $x0 $y0"
  }
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
  }
  set half [expr {$width / 2}]
  if {$y0 == $y1 && ($x0 != $x1 || [$layer getDirection] eq "HORIZONTAL")} {
    set box [list [$layer getName] [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]]
  } else {
    set box [list [$layer getName] [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]]
  }
  return [list "segment $box $type" [list $box]]
}

# A path of one point and no via is drawn as a stub of its extension
proc lone_point {layer type width x y ext} {
  set reach [expr {max($ext, $width / 2)}]
  set box [list [$layer getName] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  return [list "stub $box $type" [list $box]]
}

proc root {array index} {
  upvar $array parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Pins that the wire does not join to the driver's piece. Shapes on one
# layer that overlap or touch are joined.
proc unjoined_pins {net items} {
  set shapes {}
  set owners {}
  foreach item $items {
    set index [llength $owners]
    lappend owners [lindex $item 0]
    foreach box [lindex $item 1] {
      lappend shapes [list $index {*}$box]
    }
  }
  set pin_index {}
  foreach iterm [$net getITerms] {
    set index [llength $owners]
    lappend owners "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pin_index [list $index [$iterm isOutputSignal]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes [list $index [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set index [llength $owners]
    lappend owners "pin PIN/[$bterm getName]"
    lappend pin_index [list $index [expr {[$bterm getIoType] eq "INPUT"}]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $index [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  for {set index 0} {$index < [llength $owners]} {incr index} {
    set parent($index) $index
  }
  set by_layer [dict create]
  foreach shape $shapes {
    dict lappend by_layer [lindex $shape 1] $shape
  }
  dict for {layer list} $by_layer {
    set list [lsort -integer -index 2 $list]
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] a layer ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] b layer bx0 by0 bx1 by1
        if {$bx0 > $ax1} {
          break
        }
        if {$by0 <= $ay1 && $by1 >= $ay0} {
          set parent([root parent $a]) [root parent $b]
        }
      }
    }
  }

  set driver ""
  foreach pin $pin_index {
    if {[lindex $pin 1]} {
      set driver [root parent [lindex $pin 0]]
    }
  }
  if {$driver eq ""} {
    set driver [root parent [lindex $pin_index 0 0]]
  }
  set apart {}
  foreach pin $pin_index {
    if {[root parent [lindex $pin 0]] != $driver} {
      lappend apart [string range [lindex $owners [lindex $pin 0]] 4 end]
    }
  }
  return $apart
}

proc describe {items} {
  return [lsort [lmap item $items {lindex $item 0}]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Both databases and their clock nets
set base_block [read_block $base]
set eco_block [read_block $eco]
set base_clocks [clock_nets $base_block]
set eco_clocks [clock_nets $eco_block]
if {[dict size $base_clocks] == 0} {
  give_up "no clock net in $base"
}
set names [lsort -unique [concat [dict keys $base_clocks] [dict keys $eco_clocks]]]

set unchanged 0
set changed {}
set differing 0
set open 0
foreach name $names {
  set before [$base_block findNet $name]
  set after [$eco_block findNet $name]
  if {$after eq "NULL"} {
    result FAIL net "$name missing in the ECO"
    incr differing
    continue
  }
  if {[$after isSpecial] || [llength [$after getSWires]] > 0} {
    result FAIL net "$name is special in the ECO, or has special wires"
    incr differing
  }
  set terms [expr {[llength [$after getITerms]] + [llength [$after getBTerms]]}]
  if {[$after getWire] eq "NULL"} {
    if {$terms > 1} {
      result FAIL net "$name has no wires in the ECO"
      incr open
    }
    set after_items {}
  } elseif {[catch {wire_items $after} after_items]} {
    give_up "cannot read the ECO's wire of $name: $after_items"
  } else {
    set apart [unjoined_pins $after $after_items]
    if {[llength $apart] > 0} {
      result FAIL net "$name is open in the ECO: [llength $apart] pins apart from its driver, [lrange $apart 0 4]"
      incr open
    }
  }

  if {$before eq "NULL"} {
    if {[matches_any $name $expected]} {
      result INFO net "$name is new in the ECO, expected"
      lappend changed $name
    } else {
      result FAIL net "$name is a clock net new in the ECO"
      incr differing
    }
    continue
  }
  if {[$before getWire] eq "NULL"} {
    set before_items {}
  } elseif {[catch {wire_items $before} before_items]} {
    give_up "cannot read the base's wire of $name: $before_items"
  }

  # Pins gained, and pins lost with their cell. A pin whose cell is still
  # there has been moved off the net.
  set pins_before [net_pins $before]
  set pins_after [net_pins $after]
  set gained [lmap pin $pins_after {expr {$pin in $pins_before ? [continue] : $pin}}]
  set lost [lmap pin $pins_before {expr {$pin in $pins_after ? [continue] : $pin}}]
  set allowed [expr {[llength $gained] + [llength $lost] > 0 || [matches_any $name $expected]}]
  foreach pin $lost {
    set owner [string range $pin 0 [string last / $pin]-1]
    if {$owner eq "PIN" || [$eco_block findInst $owner] ne "NULL"} {
      if {![matches_any $name $expected]} {
        result FAIL net "$name lost $pin, whose cell is still in the ECO"
        incr differing
        set allowed 0
      }
    }
  }

  set rule_before [$before getNonDefaultRule]
  set rule_after [$after getNonDefaultRule]
  set rule_before [expr {$rule_before eq "NULL" ? "none" : [$rule_before getName]}]
  set rule_after [expr {$rule_after eq "NULL" ? "none" : [$rule_after getName]}]
  if {$rule_before ne $rule_after && ![matches_any $name $expected]} {
    result FAIL net "$name has rule $rule_after in the ECO, $rule_before in the base"
    incr differing
    set allowed 0
  }
  set old [describe $before_items]
  set new [describe $after_items]
  if {$old eq $new} {
    incr unchanged
    continue
  }

  # Items gone and items added, counted as multisets
  set count [dict create]
  foreach item $old {
    dict incr count $item
  }
  foreach item $new {
    dict incr count $item -1
  }
  set gone {}
  set added {}
  dict for {item number} $count {
    for {} {$number > 0} {incr number -1} {
      lappend gone $item
    }
    for {} {$number < 0} {incr number} {
      lappend added $item
    }
  }
  set detail "[llength $gone] of [llength $old] wire items gone, [llength $added] new, pins +[llength $gained]\
    -[llength $lost] ([lrange [concat $gained $lost] 0 2])"
  if {$allowed} {
    result INFO net "$name changed, expected: $detail"
    lappend changed $name
  } else {
    result FAIL net "$name differs: $detail; first gone: [lindex $gone 0]; first new: [lindex $added 0]"
    incr differing
  }
}

set summary "[llength $names] clock nets, $unchanged with the base's wires, [llength $changed] changed as\
  expected ([lrange $changed 0 9]), $differing differing otherwise, $open open"
if {$failures > 0} {
  puts "FAIL clock-wires verdict: $summary"
  exit 1
}
puts "PASS clock-wires verdict: $summary"
