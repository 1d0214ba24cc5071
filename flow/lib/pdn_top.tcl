# Top grid: M1 and M2 rails and M5 straps for the top's own cells, M8 and M9
# straps over everything, and via stacks from M8 down to the partitions' M5
# straps. M6 and M7 carry no straps, so that M6 stays free over the
# partitions for the top's west-east signals.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The top's own M5 straps are wider and stand at half the partitions'
# pitch. The inverters that drive the slices' west pins sit along the
# strip's east edge at about 11 W/mm2, and with 0.12 um straps at 5.4 um
# the drop there was 4.7%.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.5

# Partitions and the middle of their supply pins
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($micron)}]
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sorter_slice {lappend slices $inst}
    wave_assembler {set assembler $inst}
  }
}
set slices [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $slices]

proc pin_middle {inst} {
  set box [[[$inst getMaster] findMTerm VDD] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2.0) / $micron}]
}

# M8 groups centred on the partitions' middles, six straps of 0.6 um that
# alternate between the rails. Sign-off's IR analysis draws a partition's
# whole current from the middle of each of its M5 pin straps, so a stack
# must land there. The groups repeat at a fifth of the slice pitch, which
# centres one on every slice, and one more group is centred on the
# assembler. No M8 strap is wider than 0.6 um, since the M6 pad of a stack
# is as tall as the M8 strap it lands on and M6 may be 0.64 um tall at most;
# the 2 um straps before gave 1.93 um pads. Straps stand 1.01 um apart: the
# deck wants 1.0 um between long M8 or M9 straps, and pdngen silently drops
# a strap that stands exactly at the technology LEF's 1.0 um from another.
set width 0.6
set spacing 1.01
set strap_pitch [expr {$width + $spacing}]
set slice_pitch [expr {([lindex [[lindex $slices 1] getLocation] 1] - [lindex [[lindex $slices 0] getLocation] 1]) / double($micron)}]
set pitch [expr {$slice_pitch / 5.0}]
set first [expr {[pin_middle [lindex $slices 0]] - 2.5 * $strap_pitch - $core_y}]
set offset [expr {$first - floor($first / $pitch) * $pitch}]
for {set index 0} {$index < 6} {incr index} {
  add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -nets [lindex {VSS VDD} [expr {$index % 2}]] \
    -offset [expr {$offset + $index * $strap_pitch}]
}

set first [expr {[pin_middle $assembler] - 2.5 * $strap_pitch - $core_y}]
set apart [expr {$first - $offset - round(($first - $offset) / $pitch) * $pitch}]
if {abs($apart) < 6 * $strap_pitch} {
  error [format "the assembler's M8 group would stand %.2f um from a slice group" $apart]
}
for {set index 0} {$index < 6} {incr index} {
  add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -nets [lindex {VDD VSS} [expr {$index % 2}]] \
    -offset [expr {$first + $index * $strap_pitch}] -number_of_straps 1
}

# One strap of each rail across every channel below or between the slices
# that no group crosses. Without them pdngen joins the top's own M5 straps
# there with a pair of M8 straps of its own, only 0.52 um apart.
set groups [list [list [expr {$first + $core_y}] [expr {$first + $core_y + 5 * $strap_pitch}]]]
for {set y [expr {$offset + $core_y}]} {$y < [[$block getCoreArea] yMax] / double($micron)} {set y [expr {$y + $pitch}]} {
  lappend groups [list $y [expr {$y + 5 * $strap_pitch}]]
}
set low $core_y
foreach slice $slices {
  set high [expr {[[$slice getBBox] yMin] / double($micron)}]
  set crossed 0
  foreach group $groups {
    lassign $group south north
    if {$north + $width / 2.0 > $low && $south - $width / 2.0 < $high} {
      set crossed 1
    }
  }
  if {!$crossed && $high - $low > 2 * $strap_pitch + $width} {
    set centre [expr {($low + $high) / 2.0 - $core_y}]
    add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -nets VDD \
      -offset [expr {$centre - $strap_pitch / 2.0}] -number_of_straps 1
    add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -nets VSS \
      -offset [expr {$centre + $strap_pitch / 2.0}] -number_of_straps 1
  }
  set low [expr {[[$slice getBBox] yMax] / double($micron)}]
}

# Each rail's M9 is a group of three 2 um straps, the widest that M9 allows,
# with the same spacing as M8. The two rails' groups stand 12.5 um apart, so
# that a bump pad of about 16 um square over one rail's group clears the
# other rail's by 0.49 um. The grid is fed only at those pads, each rail's
# 50 um apart, and the sign-off configuration lists them as its power
# sources. Each partition's current reaches its M8 group through a few um
# of M9 from the nearest pads, and with a single 1.6 um strap a rail the top
# read 3.9%. pdngen draws the middle strap of each group, but drops a
# second M9 strap beside another at any spacing we tried up to 1.75 um, so
# the two beside it are drawn after pdngen.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches that keep the V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {sorter_slice wave_assembler}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Side straps of each M9 group, copies of the middle strap and of its vias
# down to M8 wherever the copy lands wholly on an M8 strap of its net. A
# side strap beyond the ends of the M8 straps is left out.
set shift [expr {round((2.0 + $spacing) * $micron)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set straps {}
  set m8 {}
  set vias {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      if {[[[$box getBlockVia] getTopLayer] getName] eq "M9"} {
        lappend vias $box
      }
    } elseif {[[$box getTechLayer] getName] eq "M9"} {
      lappend straps $box
    } elseif {[[$box getTechLayer] getName] eq "M8"} {
      lappend m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach strap $straps {
    foreach side [list -$shift $shift] {
      set landed {}
      foreach via $vias {
        if {[$via xMin] < [$strap xMin] || [$via xMax] > [$strap xMax]} {
          continue
        }
        set x0 [expr {[$via xMin] + $side}]
        set x1 [expr {[$via xMax] + $side}]
        foreach wire $m8 {
          lassign $wire wx0 wy0 wx1 wy1
          if {$wx0 <= $x0 && $x1 <= $wx1 && $wy0 <= [$via yMin] && [$via yMax] <= $wy1} {
            lappend landed $via
            break
          }
        }
      }
      if {![llength $landed]} {
        continue
      }
      set layer [$strap getTechLayer]
      odb::dbSBox_create $swire $layer [expr {[$strap xMin] + $side}] [$strap yMin] \
        [expr {[$strap xMax] + $side}] [$strap yMax] STRIPE
      odb::dbBox_create $pin $layer [expr {[$strap xMin] + $side}] [$strap yMin] \
        [expr {[$strap xMax] + $side}] [$strap yMax]
      foreach via $landed {
        lassign [$via getViaXY] x y
        odb::dbSBox_create $swire [$via getBlockVia] [expr {$x + $side}] $y STRIPE
      }
    }
  }
}

# Partition pins on M5 along a south or north edge need a clear band
# outside that edge. Under the assembler's south edge runs an M8 strap of
# the slice groups, and its via stacks and the top's M5 straps ending on it
# left no access from below: the rehearsal's route put 114 shorts and
# spacing markers between VSS and drain 3's pins there, and the sixth pass
# put a short and 18 markers under slice 1's scan pins. Over the pins' span
# and 2 um beyond, the top's M5 straps stop 2 um short of the edge, and the
# stacks and pads in that band go.
proc clear_pin_band {inst side} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not placed R0"
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set height [$master getHeight]
  set x0 ""
  set x1 ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M5" ||
            ($side eq "south" ? [$geometry yMin] > 0 : [$geometry yMax] < $height)} {
          continue
        }
        set x0 [expr {$x0 eq "" ? [$geometry xMin] : min($x0, [$geometry xMin])}]
        set x1 [expr {$x1 eq "" ? [$geometry xMax] : max($x1, [$geometry xMax])}]
      }
    }
  }
  if {$x0 eq ""} {
    return
  }
  set margin [expr {round(2.0 * $micron)}]
  set x0 [expr {$origin_x + $x0 - $margin}]
  set x1 [expr {$origin_x + $x1 + $margin}]
  set box [$inst getBBox]
  if {$side eq "south"} {
    set low [expr {[$box yMin] - $margin}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $margin}]
  }

  set trimmed 0
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $low || [$wire yMin] >= $high} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] >= 2} {
            odb::dbSBox_destroy $wire
            incr removed
          }
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getName] in {M1 M2 M8 M9}} {
          continue
        }
        if {[$layer getName] eq "M5" && $side eq "south" && [$wire yMin] < $low} {
          odb::dbSBox_create $swire $layer [$wire xMin] [$wire yMin] [$wire xMax] $low STRIPE
          incr trimmed
        } elseif {[$layer getName] eq "M5" && $side eq "north" && [$wire yMax] > $high} {
          odb::dbSBox_create $swire $layer [$wire xMin] $high [$wire xMax] [$wire yMax] STRIPE
          incr trimmed
        } else {
          incr removed
        }
        odb::dbSBox_destroy $wire
      }
    }
  }
  puts [format "%s, %s edge from %.2f to %.2f um: %d M5 straps trimmed, %d vias and pads removed" \
    [$inst getName] $side [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] $trimmed $removed]
}

foreach inst [concat $slices [list $assembler]] {
  clear_pin_band $inst south
  clear_pin_band $inst north
}
