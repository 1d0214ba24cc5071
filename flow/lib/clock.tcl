# Macro clock pins and trunk rules around the tree builder

# The builder gives macro clock pins a branch of their own off the root, so
# they come off the net while the register tree is built. Each macro keeps
# the flops of its own clock net, to find its branch again afterwards.
proc unhook_macro_clocks {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set flops {}
    foreach iterm [$net getITerms] {
      if {[is_register_leaf $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops [$iterm getInst]
      }
    }
    $pin disconnect
    lappend macros [list $inst $net $flops]
  }
  return $macros
}

# Each macro goes on the clock net nearby whose driver switches closest to
# `lead` ps ahead of the mean register leaf at this corner
proc hang_macro_clocks {macros lead} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0
  set leaves 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr leaves
  }
  set target [expr {$sum / $leaves - $lead}]
  set reach [ord::microns_to_dbu 40]

  foreach item $macros {
    lassign $item inst net flops
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach candidate [[ord::get_db_block] getNets] {
      if {[$candidate getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
      }
      set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
        arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < $error} {
        set best $candidate
        set error [expr {abs($arrival - $target)}]
        set chosen $arrival
      }
    }
    if {$best eq ""} {
      error "no clock net within reach of [$inst getName]"
    }
    $pin connect $best
    puts [format "Macro %s on %s, driven at %.1f ps for a target of %.1f ps" \
      [$inst getName] [$best getName] $chosen $target]
  }
}

# Triple width and double spacing on the trunks next to the root: the nets
# of the three buffer levels below the clock port. With two levels, a net of
# the third level in the routed slice had 87 ps of wire delay at SS. The
# port's own net keeps the minimum width of its pin, since M4 to M7 may not
# bend, and a wide wire on a narrow pin, inside a partition or where the
# top's wire meets it in the merged layout, is a bend.
# With the rule on every net that drives no register leaf (75 nets in the
# slice), the global router dropped it net by net while overflow remained
# and started its rip-up iterations again each time, for over an hour.
proc protect_trunks {} {
  create_ndr -name clock_trunk -spacing {M4 *2 M5 *2} -width {M4 *3 M5 *3}
  set level {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend level $net
    }
  }
  set trunks {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
    set trunks [concat $trunks $next]
  }
  set trunks [lsort -unique $trunks]
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "Trunk rule on [llength $trunks] clock nets"
}

proc is_register_leaf {iterm} {
  set cell [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$cell isBlock]} {
    return [expr {$name eq "clk"}]
  }
  return [expr {$name eq "CLK" && ![string match ICG* [$cell getName]]}]
}

# Sinks halved across their longer side until each group holds at most
# `size` of them within a box of `reach` um each way
proc cluster_sinks {sinks size reach} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $sinks] <= $size && max($width, $height) <= $reach * $micron} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [cluster_sinks [lrange $sinks 0 [expr {$half - 1}]] $size $reach] \
    [cluster_sinks [lrange $sinks $half end] $size $reach]]
}

# Clock gates split by location into copies of at most `size` registers
# each, of a drive that clocks them with no buffer between. The builder hung
# a gate's registers three or four buffers below it, so the gate's clock pin
# came 200 to 250 ps ahead of the registers that launch its enable, and the
# gating checks lost that much (-249 ps on the slice's write gate). Each
# copy's registers also lie within 12 um each way: grouped by count alone,
# one input ring register 55 um from its seven neighbours read 108 ps of
# clock slew at TT against the limit of 60 ps.
proc split_clock_gates {size master} {
  set master [[ord::get_db] findMaster $master]
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    $gate swapMaster $master
    set clusters [cluster_sinks $sinks $size 12]
    if {[llength $clusters] == 1} {
      continue
    }

    # The first cluster keeps the gate, the others get copies
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $cluster {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach sink $cluster {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "Clock gates: [llength $gates], $copies copies added"
}

# The builder balances the gates' clock pins against the free registers'
# clock pins, so a gated register comes a gate's delay later than a free
# one: 28 ps at SS in the placed slice, where nine registers in ten are
# gated. The branch of the free registers gets buffers at its root until its
# mean arrival is within half a buffer of the gated registers' mean. The
# first guess of a buffer's delay, 25 ps, is a BUFx12 at SS with its wire.
proc delay_free_registers {master} {
  set root [[ord::get_db_block] findInst clkbuf_regs_0_]
  if {$root eq "NULL"} {
    puts "No branch of free registers"
    return
  }
  set_propagated_clock [all_clocks]
  set added 0
  while {1} {
    estimate_parasitics -placement
    set gated {}
    set free {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        lappend gated [get_property $pin arrival_max_rise]
      } else {
        lappend free [get_property $pin arrival_max_rise]
      }
    }
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set gap [expr {$gated_mean - $free_mean}]
    puts [format "Gated registers %d at %.1f ps, free registers %d at %.1f ps, %d buffers added" \
      [llength $gated] $gated_mean [llength $free] $free_mean $added]
    if {$added > 0} {
      set step [expr {$last_gap - $gap}]
    } else {
      set step 25.0
    }
    if {$gap < $step / 2.0 || $added >= 4} {
      break
    }
    set last_gap $gap
    incr added
    delay_pin [$root findITerm A] free_register_delay_$added $master
  }
}

# A buffer of its own ahead of one clock pin, placed on the pin
proc delay_pin {iterm name master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set driver_net [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
