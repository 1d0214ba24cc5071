# Sorter slice floorplan: four banks in one row across the middle, write
# path and directory in the north band, read registers and drain in the south

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cell and macro area
set macros {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
puts [format "Slice: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Core at 52% with 25% growth for taps, repair and the clock tree. Each
# quarter of the width holds a bank and its 14 um pin channel on the west,
# and the height follows from the area in whole 2.16 um steps, so that the
# macro row sits on rows and its M4 pins on M4 tracks. The slice comes out
# about 1.7:1 rather than 2:1 because it has more cells than first planned.
# A 2:1 outline (211 x 106 um) thinned the north and south bands, which
# carry all west-east wiring since no horizontal layer crosses a macro, and
# overflowed six times as much in a quick global route, nearly all of it on
# M2 and M4.
set utilization 0.52
set growth 1.25
set macro_width 33.25
set macro_height 46.8
set channel 14.0
set pitch [expr {$macro_width + $channel}]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {4 * $pitch}]
set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Slice core %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Bank row, west to east in bank order, each with its pin channel on the west
set macro_y [expr {$margin + floor(($core_height - $macro_height) / 2.0 / 2.16) * 2.16}]
set index 0
foreach macro $macros {
  set x [expr {$margin + $index * $pitch + $channel}]
  place_macro -macro_name [$macro getName] -location [list $x $macro_y] -orientation R0
  incr index
}
set macro_top [expr {$macro_y + $macro_height}]

# Taps and end caps at the kit's 25 um, ahead of the keep-outs, which would
# otherwise cut the rows
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Pin channels: the placer keeps them at a quarter density, for the
# buffers that the macro pins need but not for ordinary logic.
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$margin + $index * $pitch}]
  create_blockage -region [list $x $macro_y [expr {$x + $channel}] $macro_top] -max_density 25
}

# The bank arbiter lands where its priority register meets the banks'
# control pins and its count meets the drain: at the mouth of the channel
# between banks 2 and 3. That area, with the north band above the east half
# of bank 2, is kept at 60% at most for the ECO.
set arbiter_x [expr {$margin + 2 * $pitch + $channel + $macro_width / 2.0}]
set arbiter_east [expr {$margin + 3 * $pitch + $channel + 4.0}]
create_blockage -max_density 60 -region [list \
  $arbiter_x [expr {$macro_top - 10.8}] $arbiter_east [expr {$macro_top + 10.8}]]

# Pin registers beside the quad pins. The north band's west end takes all
# 524 quad bits and packed its first 6 um at 75%, and that corner held 900
# of the 2,378 violations left after eight iterations of detailed route.
# The first 2.16 um beside the end caps stay free, so that the pin wires
# can change layer ahead of the first cells, and the next 12 um are kept at
# half density.
set core_top [expr {$margin + $core_height}]
set end_cap [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($micron)}]
set pin_clear [expr {$margin + $end_cap + 2.16}]
create_blockage -region [list [expr {$margin + $end_cap}] $macro_top $pin_clear $core_top]
create_blockage -max_density 50 -region [list $pin_clear $macro_top [expr {$margin + $channel}] $core_top]

# South mouths of the pin channels, where each bank's read data turns east
# into the south band. They held about 870 violations of that route.
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$margin + $index * $pitch}]
  create_blockage -max_density 50 -region [list $x [expr {$macro_y - 8.64}] [expr {$x + $channel}] $macro_y]
}

# Two spots that the fourth pass's routes left at their caps: bank 0's
# north-west corner just east of the half-density strip, where the cells
# pushed out of the strip piled up (186 of the first route's 1,053
# violations), and the south band under bank 2's east half and channel 3's
# mouth, where the read beat chain runs east to the drain (about 430). Both are held at 60%, the
# channel's own mouth at the half density set above.
set bank0_x [expr {$margin + $channel}]
create_blockage -max_density 60 -region [list \
  $bank0_x $macro_top [expr {$bank0_x + 8.64}] [expr {$macro_top + 15.12}]]
set bank2_middle [expr {$margin + 2 * $pitch + $channel + $macro_width / 2.0}]
create_blockage -max_density 60 -region [list \
  $bank2_middle [expr {$macro_y - 17.28}] [expr {$margin + 3 * $pitch}] $macro_y]

# Pins: quad lanes, configuration, reset and clock on the west edge in the
# north half, drain and counts on the east edge beside the south band, scan
# on the south edge. Bank 3 reaches the east edge, so drain pins beside it
# could only leave on M5 in the 1 um strip east of the macro: with the pins
# over the south half, that strip held 2,000 of the 3,330 overflow of the
# quick global route.
set middle [expr {$die_height / 2.0}]

# Quad pins on every second track. At one track each the 524 quad pins took
# 25 um of the edge, and their pin registers and hold cells packed beside
# them held 6,380 of the 9,277 violations left by the detailed route.
source flow/lib/pins.tcl
place_west_bus_pins {in_ray_quad in_rast_quad} [expr {$middle + 1.0}] 2

set clock_y [expr {floor($middle / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] \
  -pin_size {0.1 0.024} -force_to_die_boundary
set_io_pin_constraint -region "left:$middle-$die_height" \
  -pin_names [concat [get_ports {in_*_valid in_*_marker in_credit}] [get_ports cfg_*] [get_ports rst_n]]
set_io_pin_constraint -region "right:0-$macro_y" \
  -pin_names [concat [get_ports drain_*] [get_ports count_*]]
set_io_pin_constraint -region "bottom:*" -pin_names [get_ports scan_*]

# Beat bus in bit order, so that the top's bus runs straight in
set names {}
for {set bit 0} {$bit < [llength [get_ports drain_data*]]} {incr bit} {
  lappend names "drain_data\[$bit\]"
}
set_io_pin_constraint -group -order -pin_names $names

# Scan ports in pairs, in index order
set names {}
for {set index 0} {$index < [llength [get_ports scan_in*]]} {incr index} {
  lappend names "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -group -order -pin_names $names

# No pin on the three tracks either side of clk
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -exclude left:[expr {$clock_y - 0.15}]-[expr {$clock_y + 0.17}]
