# Wave merger closing ECO

# hclk's tree loses the trunk rule. Its three levels all took it, and the
# seventh pass's route left 75 Rect Only markers on them, where the double
# width meets vias and pins, in the register block and at the AHB pins. At
# a period of 2 ns hclk needs no protection of its wire delay.
set closing_plain_clocks hclk

# The functional mode holds scan_mode at 0, which leaves its net out of the
# repairs. It drives the reset bypass in the west strip from the south
# edge, and the seventh pass read 1.05 ns of slew there.
set closing_free_inputs scan_mode

# Cells on hclk's failing paths that the legalizer kept below the register
# block's region join its group and move to the middle of their pins. The
# seventh pass's AHB address path into the configuration copy gates runs
# from its logic in the region to four buffers piled at the region's foot
# and back, about 40 um each way, since placement's buffers on nets that
# also leave the block joined no group.
proc closing_moves {} {
  set block [ord::get_db_block]
  set group [$block findGroup register_block]
  set foot [[lindex [[$group getRegion] getBoundaries] 0] yMin]
  set moved {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    if {[get_name [get_property $path endpoint_clock]] ne "hclk"} {
      continue
    }
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [lsearch -exact $moved $inst] >= 0 ||
          $y >= $foot || $y < $foot - round(10 * [$block getDbUnitsPerMicron])} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [$other getAvgXY] found pin_x pin_y
            incr sum_x $pin_x
            incr sum_y $pin_y
            incr pins
          }
        }
      }
      if {$pins == 0 || $sum_y / $pins < $foot} {
        continue
      }
      $group addInst $inst
      $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
      lappend moved $inst
    }
  }
  return $moved
}
