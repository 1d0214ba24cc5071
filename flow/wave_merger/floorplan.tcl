# Wave merger floorplan: the west strip, the four slices stacked north to
# south, and the assembler on the east edge, centred on the slice column

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc size_of {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Partitions
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sorter_slice {lappend slices $inst}
    wave_assembler {set assembler $inst}
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# The partitions must leave M6 and up to the top, so their pins and
# obstructions stop at M5
foreach master [list [[lindex $slices 0] getMaster] [$assembler getMaster]] {
  set layers {}
  foreach obstruction [$master getObstructions] {
    lappend layers [$obstruction getTechLayer]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [$box getTechLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 5} {
      error "[$master getName] has pins or obstructions on [$layer getName]"
    }
  }
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
lassign [size_of $assembler] assembler_width assembler_height

# Outline. The west strip is 16.2 um, the channels between slices 6.48 um
# and the one between the column and the assembler 10.8 um. Rows of 6.48 um
# run along the south edge and east of the assembler, for the buffers of the
# scan and wave ports: without them the wave port buffers went to the west of
# the assembler and their wires crossed it twice on M6. Partition heights
# are whole 2.16 um steps, and their origins are multiples of 0.432 um in x
# and 2.16 um in y, so that their M4 and M5 pins land on the top's tracks and
# their edges on rows. At 10.8 um the strip beside slice 0 packed the
# register block and the raster lane's logic at up to 170 cells in 16 um2,
# and that spot held 1,316 of the 1,329 violations left by the detailed
# route.
set strip 16.2
set channel 6.48
set gap 10.8
set port_rows 6.48
set margin 6.48
set column_height [expr {4 * $slice_height + 3 * $channel}]
set core_width [expr {$strip + $slice_width + $gap + $assembler_width + $port_rows}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {$port_rows + max($column_height, $assembler_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Top core %.3f x %.3f um, slice column %.3f um tall" $core_width $core_height $column_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Slices north to south
set slice_x [expr {ceil(($margin + $strip) / 0.432) * 0.432}]
set column_y [expr {$margin + $port_rows}]
set index 0
foreach slice $slices {
  set y [expr {$column_y + (3 - $index) * ($slice_height + $channel)}]
  place_macro -macro_name [$slice getName] -location [list $slice_x $y] -orientation R0
  incr index
}

# Assembler on the east edge, centred on the column
set assembler_x [expr {floor(($margin + $core_width - $port_rows - $assembler_width) / 0.432) * 0.432}]
set assembler_y [expr {$column_y + floor(($column_height - $assembler_height) / 2.0 / 2.16) * 2.16}]
place_macro -macro_name [$assembler getName] -location [list $assembler_x $assembler_y] -orientation R0

# The register block's registers are held in the strip beside slice 0,
# below the AHB pins. Left free they spread along the channel between slices
# 0 and 1, up to 280 um from the pins, and the AHB inputs missed by 45 to 65
# ps. The legalizer keeps other cells out of the region, so its north 21.6
# um stay free for the AHB port buffers: with the region up to the core's
# edge their 80 buffers found no site within reach, and with the region in
# the strip's north 64.8 um the cells kept out piled up at its south edge.
set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region [expr {round($margin * $micron)}] \
  [lindex [[lindex $slices 0] getLocation] 1] \
  [expr {round($slice_x * $micron)}] [expr {round(($margin + $core_height - 21.6) * $micron)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region register_block]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] &&
      [clock_root $clock_pin] eq "hclk"} {
    $group addInst $inst
  }
}

# The register block's own logic joins the group: every cell whose loads
# all lie in the group, and the inverters after its registers, which give
# only QN. Kept out of the region by the legalizer, these cells piled up at
# its foot at up to full density, where the detailed route left 338 of its
# 344 violations.
proc in_group {inst group} {
  set own [$inst getGroup]
  return [expr {$own ne "NULL" && [$own getName] eq [$group getName]}]
}
set joined 0
while {1} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set loads 0
    set inside 1
    set driven_by_group 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            incr loads
            set inside [expr {$inside && [in_group [$load getInst] $group]}]
          }
        }
      } elseif {[$net getFirstOutput] ne "NULL" && [in_group [[$net getFirstOutput] getInst] $group]} {
        set driven_by_group 1
      }
    }
    set inverter [string match INV* [$master getName]]
    if {($inside && $loads > 0) || ($inverter && $driven_by_group)} {
      $group addInst $inst
      incr added
    }
  }
  incr joined $added
  if {$added == 0} {
    break
  }
}
puts "Register block: [llength [$group getInsts]] cells in its region, $joined of them logic"

# Taps and end caps at the kit's 25 um
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1 -halo_width_y 1

# Partition reset registers. Each partition's reset register and the
# inverter that drives its rst_n pin are fixed just outside the pin, so that
# the hop stays within the partition's 120 ps reset budget. Left to
# placement, the registers of slices 0 and 2 sat far from their pins and the
# hop took 274 and 243 ps. A region of their own for each pair made global
# placement spread the rest of the top badly (-3.5 ns before repair), so
# they are placed here instead. The inverter becomes INVx4. It was kept
# from repair at first, but then hold at the partitions' routed views missed
# by up to 30 ps at their rst_n pins, and hold repair stopped on the kept
# net (RSZ-3009). The hop needs no hold cells while its register is clocked
# with the top's other leaves, which the tree stage sees to.
proc place_beside {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    for {set tries 0} {$tries < 100} {incr tries} {
      set clear 1
      foreach other [$block getInsts] {
        if {![$other isPlaced] || $other eq $inst} {
          continue
        }
        set taken [$other getBBox]
        if {[$taken xMin] < $x + $width && [$taken xMax] > $x &&
            [$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
      set x [expr {$x - $site}]
    }
  }
  error "no free site for [$inst getName]"
}

foreach partition [concat $slices [list $assembler]] {
  set pin [$partition findITerm rst_n]
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  set register [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  if {[$driver findITerm CLK] ne "NULL" || [$register findITerm CLK] eq "NULL"} {
    error "no reset register and driver found before [$partition getName]/rst_n"
  }
  switch -glob [[$driver getMaster] getName] {
    INV* {$driver swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]}
    BUF* {$driver swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]}
  }

  # Just outside the edge that holds the pin, the register a little further
  lassign [$pin getAvgXY] found x y
  set outline [$partition getBBox]
  set edges [list [list [expr {$x - [$outline xMin]}] west] [list [expr {[$outline xMax] - $x}] east] \
    [list [expr {$y - [$outline yMin]}] south] [list [expr {[$outline yMax] - $y}] north]]
  set step [expr {round(2 * $micron)}]
  switch [lindex [lsort -integer -index 0 $edges] 0 1] {
    west {set direction {-1 0}}
    east {set direction {1 0}}
    south {set direction {0 -1}}
    north {set direction {0 1}}
  }
  lassign $direction dx dy
  place_beside $driver [expr {$x + $dx * $step * 2 - ($dx < 0) * [[$driver getMaster] getWidth]}] \
    [expr {$y + $dy * $step}]
  place_beside $register [expr {$x + $dx * $step * 4 - ($dx < 0) * [[$register getMaster] getWidth]}] \
    [expr {$y + $dy * $step * 2}]
  puts [format "Reset of %s: %s at %s and %s at %s" [$partition getName] \
    [$register getName] [$register getLocation] [$driver getName] [$driver getLocation]]
}

# Pins: quads on the west edge, raster lanes north of ray lanes, clock and
# reset at mid-height; AHB on the north edge above the strip and the
# register block; waves beside the assembler's own east pins; scan south
set middle [expr {$die_height / 2.0}]
set clock_y [expr {floor($middle / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] \
  -pin_size {0.1 0.024} -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {floor($middle / 0.048) * 0.048 - 0.468}]] \
  -pin_size {0.1 0.024} -force_to_die_boundary
set_io_pin_constraint -region "left:$middle-$die_height" -pin_names [get_ports {rast_valid rast_ready}]
set_io_pin_constraint -region "left:0-$middle" -pin_names [get_ports {ray_valid ray_ready}]
set_io_pin_constraint -region "top:0-$slice_x" \
  -pin_names [concat [get_ports hclk] [get_ports hresetn] [get_ports ahb_*]]
set wave_low [expr {$assembler_y + 0.25 * $assembler_height}]
set wave_high [expr {$assembler_y + 0.75 * $assembler_height}]
set_io_pin_constraint -region "right:$wave_low-$wave_high" -pin_names [get_ports wave_*]
set_io_pin_constraint -region "bottom:*" -pin_names [get_ports scan_*]

# Quad pins on every third track, the raster lane's beside slice 1 and the
# ray lane's beside slices 2 and 3. On every track the 262 raster quad pins
# took 12.6 um of the edge at the foot of the register block's region, and
# that spot held nearly all of the 2,610 violations that the detailed route
# left.
source flow/lib/pins.tcl
place_west_bus_pins rast_quad 300.0 3
place_west_bus_pins ray_quad 103.0 3

# Beat bus in bit order
set names {}
for {set bit 0} {$bit < [llength [get_ports wave_data*]]} {incr bit} {
  lappend names "wave_data\[$bit\]"
}
set_io_pin_constraint -group -order -pin_names $names

# Scan ports in pairs, in index order
set names {}
for {set index 0} {$index < [llength [get_ports scan_in*]]} {incr index} {
  lappend names "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -group -order -pin_names $names

# No pin on the three tracks either side of clk, whose port net carries
# the trunk rule's double width and spacing
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -exclude left:[expr {$clock_y - 0.15}]-[expr {$clock_y + 0.17}]
