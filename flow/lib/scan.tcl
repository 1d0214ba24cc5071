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
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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
# east order.
proc stitch_scan_chains {scan_name chains_by_clock} {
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
      set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
      set index [lindex $ports_by_x $chain 1]

      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach item [concat $north $south] {
        set inst [lindex $item 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName].scan"]
          $output connect $previous
        }
      }
      set port [$block findBTerm "scan_out\[$index\]"]
      set old [$port getNet]
      $port disconnect
      $port connect $previous
      remove_dangling_driver $old
    }
  }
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
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
