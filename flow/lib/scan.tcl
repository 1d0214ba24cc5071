# Scan flops and chains, by odb edits on the linked netlist

# Replace each plain flop by the scan flop with the same name. SE goes to
# scan_en and SI stays open until the chains are stitched. Flops whose names
# start with an instance path listed in exclude_file keep their plain cell.
proc replace_scan_flops {plain_name scan_name exclude_file} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_name]
  set scan_enable [$block findNet scan_en]

  set prefixes {}
  set file [open $exclude_file]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend prefixes "$line."
    }
  }
  close $file

  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_name} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr replaced
  }
  puts "Scan flops: $replaced replaced, $kept synchronizer flops kept"
}

# Clock port that reaches a pin through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# Stitch the scan flops of each clock into the chains that chains_by_clock
# gives (clock port, then the scan port indices). The scan ports are on the
# south edge, so each chain takes a vertical strip of flops, runs north
# through the strip's west half and back south through its east half, and
# starts and ends near the edge. Strips go to ports in the ports' west to
# east order. Once the tree is built, order by_leaf keeps each leaf net's
# flops together along the same path (see order_by_leaf).
proc stitch_scan_chains {scan_name chains_by_clock {order location} {ends {}}} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_name} {
      dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
  }

  dict for {clock ports} $chains_by_clock {
    if {![dict exists $flops $clock]} {
      error "no scan flops on clock $clock"
    }
    set placed {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      lappend placed [list $x $y [$inst getName] $inst]
    }
    set placed [lsort -integer -index 0 [lsort -index 2 $placed]]
    set count [llength $placed]
    set chains [llength $ports]
    puts "Scan chains on $clock: $count flops in $chains chains"

    set ports_by_x {}
    foreach index $ports {
      set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
      lappend ports_by_x [list [[$pin getBBox] xMin] $index]
    }
    set ports_by_x [lsort -integer -index 0 $ports_by_x]

    for {set chain 0} {$chain < $chains} {incr chain} {
      set strip [lrange $placed [expr {$chain * $count / $chains}] \
        [expr {($chain + 1) * $count / $chains - 1}]]
      set half [expr {[llength $strip] / 2}]
      if {$order eq "by_leaf"} {
        set path [order_by_leaf $strip [lindex $strip $half 0]]
      } else {
        set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set path [concat $north $south]
      }
      set index [lindex $ports_by_x $chain 1]

      if {[dict exists $ends $index]} {
        lassign [dict get $ends $index] previous exit
      } else {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set exit ""
      }
      foreach item $path {
        set inst [lindex $item 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName].scan"]
          $output connect $previous
        }
      }
      if {$exit ne ""} {
        $exit connect $previous
        continue
      }
      set port [$block findBTerm "scan_out\[$index\]"]
      set old [$port getNet]
      $port disconnect
      $port connect $previous
      remove_dangling_driver $old
    }
  }
}

# A chain's flops grouped by the leaf net at their clock pins. Groups whose
# centre lies west of split_x go north in order of height, the rest come
# back south, and each group's flops follow one another in the same
# direction. Chained by location alone, about one shift path in three joined
# flops on different leaves and needed a hold buffer, since at FF the shift
# path has only about 17 ps to spare against their skew.
proc order_by_leaf {strip split_x} {
  set groups [dict create]
  foreach item $strip {
    set leaf [[[lindex $item 3] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $item
  }

  set north {}
  set south {}
  dict for {leaf items} $groups {
    set x 0
    set y 0
    foreach item $items {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set count [llength $items]
    set centre [list [expr {$x / $count}] [expr {$y / $count}] $leaf $items]
    if {[lindex $centre 0] < $split_x} {
      lappend north $centre
    } else {
      lappend south $centre
    }
  }

  set path {}
  foreach group [lsort -integer -index 1 [lsort -index 2 $north]] {
    lappend path {*}[lsort -integer -index 1 [lsort -index 2 [lindex $group 3]]]
  }
  foreach group [lsort -integer -decreasing -index 1 [lsort -index 2 $south]] {
    lappend path {*}[lsort -integer -decreasing -index 1 [lsort -index 2 [lindex $group 3]]]
  }
  return $path
}

# Take the chains apart: every scan flop's SI left open and the buffers
# that fed only an SI removed. The port buffers stay. For each chain index
# we return the net that fed its first SI and the pin or port that its last
# flop drove, where stitch_scan_chains joins them again.
proc unstitch_scan_chains {scan_name} {
  set block [ord::get_db_block]
  set ends [dict create]

  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] match index]} {
      continue
    }
    set net [$port getNet]
    while 1 {
      set next "NULL"
      set found 0
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq $scan_name && [[$load getMTerm] getName] eq "SI"} {
          set found 1
        } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$found} {
        break
      }
      if {$next eq "NULL"} {
        error "scan_in\[$index\] reaches no scan flop"
      }
      set net $next
    }
    dict set ends $index [list $net ""]
  }

  set entries [lmap {index end} $ends {lindex $end 0}]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] match index]} {
      continue
    }
    set exit $port
    set net [$port getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan_out\[$index\] has no driver"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq $scan_name} {
        break
      }

      # A buffer that also drives logic stays, and the chain is cut below it.
      # Cut above it, the logic went with the chain to its new last flop.
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        break
      }
      set exit [$inst findITerm A]
      set net [$exit getNet]
    }
    $exit disconnect
    dict set ends $index [list [lindex [dict get $ends $index] 0] $exit]
  }

  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_name} {
      set input [$inst findITerm SI]
      lappend nets [$input getNet]
      $input disconnect
    }
  }
  foreach net [lsort -unique $nets] {
    if {[lsearch -exact $entries $net] < 0} {
      remove_dangling_driver $net
    }
  }
  return $ends
}

# The RTL drives scan outputs low: drop the tie cells and buffers left alone
proc remove_dangling_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[[$inst getMaster] isSequential]} {
      return
    }
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
