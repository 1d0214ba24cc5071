# Bump pads of the top grid as power sources for the sign-off configuration,
# from a database with the grid:
#   openroad -no_splash -exit -no_init -threads 1 flow/wave_merger/bumps.tcl > build/wave_merger/bumps.toml

# Each rail has a pad of 16 um square every 50 um in both directions, on
# every second of its groups of M9 straps. The ground pads sit half a pitch
# north of the supply pads, on the ground group east of each supply column.
# A pad feeds every strap of its group at eight points, 2 um apart along the
# strap's centre line.
set database build/wave_merger/2_floorplan.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pad 16.0
set pitch 50.0

# M9 straps of a net, gathered into groups of straps less than 2 um apart
proc strap_groups {net_name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$wire xMin] / double($micron)}] [expr {[$wire xMax] / double($micron)}] \
        [expr {[$wire yMin] / double($micron)}] [expr {[$wire yMax] / double($micron)}]]
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $net_name"
  }
  set groups {}
  set group {}
  foreach strap [lsort -real -index 0 $straps] {
    if {[llength $group] && [lindex $strap 0] - [lindex $group end 1] >= 2.0} {
      lappend groups $group
      set group {}
    }
    lappend group $strap
  }
  lappend groups $group
  return $groups
}

# Centre of a group
proc group_centre {group} {
  return [expr {([lindex $group 0 0] + [lindex $group end 1]) / 2.0}]
}

set supply [strap_groups VDD]
set ground [strap_groups VSS]
set ground_centres {}
foreach group $ground {
  lappend ground_centres [group_centre $group]
}
puts "# Bump pads, written by flow/wave_merger/bumps.tcl from the floorplan database"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  set index 0
  foreach group $supply {
    if {$index % 2 == 0} {
      set first [expr {[lindex $group 0 2] + $pitch / 2.0}]
      if {$net eq "VSS"} {
        set next [lsearch -real -bisect $ground_centres [group_centre $group]]
        set group [lindex $ground [expr {$next + 1}]]
        if {$group eq ""} {
          break
        }
        set first [expr {[lindex $group 0 2] + $pitch}]
      }
      set centre [group_centre $group]
      set high [lindex $group 0 3]
      for {set y $first} {$y + $pad / 2.0 <= $high} {set y [expr {$y + $pitch}]} {
        set points {}
        foreach strap $group {
          lassign $strap x0 x1
          if {$x0 < $centre - $pad / 2.0 || $x1 > $centre + $pad / 2.0} {
            error [format "%s strap at %.3f um reaches beyond its pad" $net [expr {($x0 + $x1) / 2.0}]]
          }
          for {set offset -7.0} {$offset <= 7.0} {set offset [expr {$offset + 2.0}]} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] [expr {$y + $offset}]]
          }
        }
        puts "  [join $points {, }],"
      }
    }
    incr index
  }
  puts "\]"
}
