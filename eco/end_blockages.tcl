# ECO slice: held clock wires and via pads as blockages through the detailed route
# (outside the build; part of eco/eco.tcl at commit d265fe3, ahead of its detailed route)

# Blockages over the held wires and their vias' pads on the given layers,
# each lengthened along its layer's direction by the layer's minimum
# spacing at both ends
proc end_blockages {held layer_names} {
  set block [ord::get_db_block]
  set blockages {}
  foreach entry $held {
    foreach box [[lindex $entry 2] getWires] {
      set rects {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          lappend rects [list [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      } else {
        lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {[$layer getName] ni $layer_names} {
          continue
        }
        set reach [$layer getSpacing]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set x0 [expr {$x0 - $reach}]
          set x1 [expr {$x1 + $reach}]
        } else {
          set y0 [expr {$y0 - $reach}]
          set y1 [expr {$y1 + $reach}]
        }
        lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $blockages
}

# Each held wire and via pad on M2 to M5 stands as a blockage through the
# detailed route, so that a signal wire closer than the layer's spacing to
# its end counts as a short in the router's own count
set blockages [end_blockages $held {M2 M3 M4 M5}]
puts "Blockages at held clock wire ends: [llength $blockages]"

set iterations [expr {[info exists repair_route_iterations] ? $repair_route_iterations : $route_iterations}]
route_with_retry $out/5_3_repair.drc.rpt $iterations
puts "Detailed route after the ECO: [drt::detailed_route_num_drvs] violations"
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
