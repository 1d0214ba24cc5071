# Wave assembler floorplan: a tall block on the top's east edge. The skid
# buffer's two macros sit between three logic bands: drain 0 in the north
# band, drains 1 and 2 and the east output in the middle band, drain 3 in
# the south band. Beside the macros, east of them, a logic strip joins the
# bands.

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
puts [format "Assembler: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Core at 54% with 25% growth for taps, repair and the clock tree. The
# shape is 1:2.6, which beside the slice column makes the whole block about
# 1:1.6. At 55 um wide the placed block had 370 ps of buffered wire from the
# merge buffer's read select to the skid macros, and at 1:3.9 (72 x 283 um)
# its vertical layers overflowed, M3 most.
set utilization 0.54
set growth 1.25
set macro_width 33.25
set macro_height 46.8
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area / 2.6) / 0.054) * 0.054}]
set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Assembler core %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Logic bands of nine and eight rows north and south, and the rest between.
# The middle band's west edge takes the 1,024 drain 1 and 2 data pins on
# every second track, split at its centre, which need 99.5 um of it; their
# pin registers and hold cells pile up in the 10 um beside it, and with a
# middle band of half the height all the overflow lay there. The first
# macro (low half of each beat) is the northern one. The bands are whole
# 2.16 um steps, so that the macros sit on rows and their M4 pins on tracks.
set north_band [expr {9 * 2.16}]
set south_band [expr {8 * 2.16}]
set channel 14.04
set macro_x $margin
set south_macro_y [expr {$margin + $south_band}]
set north_macro_y [expr {$margin + $core_height - $north_band - $macro_height}]

# Both macros stand against the west edge, mirrored about their vertical
# axis so that their M4 pins and the pin channel face east, towards
# the merge buffer and the east output. With the pins west, the channels met
# the drain 1 and 2 pins at the west ends of the middle band, and the quick
# global route of the placement overflowed 5,734 times there and in the
# channels, against 2,577 with the pins east. The south macro is turned as
# well (R180, both mirrors), which puts its read pins next to the middle
# band, as the north macro's are.
place_macro -macro_name [[lindex $macros 0] getName] -location [list $macro_x $north_macro_y] \
  -orientation MY
place_macro -macro_name [[lindex $macros 1] getName] -location [list $macro_x $south_macro_y] \
  -orientation R180

# Taps and end caps at the kit's 25 um, ahead of the keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Pin channels east of the macros at a quarter density
set channel_x [expr {$macro_x + $macro_width}]
foreach y [list $north_macro_y $south_macro_y] {
  create_blockage -region [list $channel_x $y [expr {$channel_x + $channel}] [expr {$y + $macro_height}]] \
    -max_density 25
}

# Pins: drain 0 on the north edge, drain 3 and scan on the south edge, drains
# 1 and 2 on the west edge beside the middle band, waves on the east edge at
# the middle. Configuration, counts, flush and reset take the west edge of
# the north band, since the macros close the west edge beside them.
set middle_low [expr {$south_macro_y + $macro_height}]
set middle_high $north_macro_y
set middle [expr {($middle_low + $middle_high) / 2.0}]
set north_low [expr {$north_macro_y + $macro_height}]

# Drain 1 and 2 data pins on every second track, from the low end of their
# halves of the middle band's west edge. At one track each, the data pins,
# their pin registers and hold cells packed into 25 um of the edge held 4,400
# of the 5,115 violations left by the detailed route.
source flow/lib/pins.tcl
place_west_bus_pins drain2_data [expr {$middle_low + 0.5}] 2
place_west_bus_pins drain1_data [expr {$middle + 0.6}] 2

set clock_y [expr {floor($middle / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] \
  -pin_size {0.1 0.024} -force_to_die_boundary

# Drain 0 and 3 data pins on every third track along the whole north and
# south edges, which each band spans. Packed on every track into the 42 um
# east of the pin channels, their wires jogged on M2 and M4 along the edge
# under the pins: the first routes of both earlier attempts at 54% left
# 251 and 479 violations there, at the band that held the pins.
set edge_low [expr {($die_width - 512 * 3 * 0.048) / 2.0}]
place_edge_bus_pins drain0_data top $edge_low 3
set edge_high [place_edge_bus_pins drain3_data bottom $edge_low 3]
set_io_pin_constraint -region "top:$edge_high-$die_width" \
  -pin_names [get_ports -filter {name !~ drain0_data*} drain0_*]
set_io_pin_constraint -region "bottom:$edge_high-$die_width" \
  -pin_names [concat [get_ports -filter {name !~ drain3_data*} drain3_*] [get_ports scan_*]]
set_io_pin_constraint -region "left:$middle-$middle_high" \
  -pin_names [get_ports -filter {name !~ drain1_data*} drain1_*]
set_io_pin_constraint -region "left:$middle_low-$middle" \
  -pin_names [get_ports -filter {name !~ drain2_data*} drain2_*]
set_io_pin_constraint -region "left:$north_low-$die_height" \
  -pin_names [concat [get_ports cfg_*] [get_ports count_*] [get_ports flush_*] [get_ports rst_n]]
set_io_pin_constraint -region "right:$middle_low-$middle_high" -pin_names [get_ports wave_*]

# Wave bus in bit order, so that the top's bus runs straight in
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

# No pin on the three tracks either side of clk. With drain pins on the
# next tracks, the final route kept violations at the clock pin.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -exclude left:[expr {$clock_y - 0.15}]-[expr {$clock_y + 0.17}]
