# Bump pads of the top grid as power sources for the sign-off configuration,
# from a database with the grid:
#   openroad -exit -no_init flow/wave_merger/bumps.tcl > build/wave_merger/bumps.toml

# Each rail has a pad of 16 um square every 50 um in both directions, on
# every second of its M9 straps. The ground pads sit half a pitch north of
# the supply pads, on the ground strap east of each supply column. A pad
# feeds its strap at eight points, 2 um apart along the strap's centre line.
read_db build/wave_merger/2_floorplan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pad 16.0
set pitch 50.0

proc straps {net_name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $micron}] \
        [expr {[$wire yMin] / double($micron)}] [expr {[$wire yMax] / double($micron)}]]
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $net_name"
  }
  return [lsort -real -index 0 $straps]
}

set supply [straps VDD]
set ground [straps VSS]
puts "# Bump pads, written by flow/wave_merger/bumps.tcl from the floorplan database"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  set index 0
  foreach strap $supply {
    if {$index % 2 == 0} {
      lassign $strap x low high
      set first [expr {$low + $pitch / 2.0}]
      if {$net eq "VSS"} {
        set next [lsearch -real -index 0 -bisect $ground $x]
        lassign [lindex $ground [expr {$next + 1}]] x low high
        if {$x eq ""} {
          break
        }
        set first [expr {$low + $pitch}]
      }
      for {set y $first} {$y + $pad / 2.0 <= $high} {set y [expr {$y + $pitch}]} {
        set points {}
        for {set offset -7.0} {$offset <= 7.0} {set offset [expr {$offset + 2.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
        puts "  [join $points {, }],"
      }
    }
    incr index
  }
  puts "\]"
}
