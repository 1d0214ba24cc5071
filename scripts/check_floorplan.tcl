# Floorplan and scan targets of a placed level (LEVEL, DATABASE, SETTINGS)

set level $::env(LEVEL)
set database $::env(DATABASE)

# Flow settings, or the files that SETTINGS names in their place
if {[info exists ::env(SETTINGS)]} {
  set settings_files $::env(SETTINGS)
} else {
  set settings_files [list flow/$level/setup.tcl flow/$level/floorplan.tcl]
}

# Targets
# Pin sides and bands are the plan's. Ports that no rule names are listed,
# not judged. Own chains give the scan port indices on each clock; at the top
# the other indices pass through to the partitions.
set targets {
  sorter_slice {
    utilization 52
    top_layer M5
    supply_layer M5
    sides {west {in_*} east {drain_*} south {scan_*}}
    bands {north {in_*} south {drain_*}}
    chains {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
    scan_ports 12
    orientations {R0}
  }
  wave_assembler {
    utilization 54
    top_layer M5
    supply_layer M5
    sides {west {drain1_* drain2_*} north {drain0_*} south {drain3_* scan_*} east {wave_*}}
    bands {}
    chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}}
    scan_ports 24
    orientations {MY R180}
  }
  wave_merger {
    utilization {}
    top_layer M7
    supply_layer M9
    sides {west {rast_* ray_* clk rst_n} east {wave_*} north {hclk hresetn ahb_*} south {scan_*}}
    bands {}
    chains {clk {0 1 2 3 4 5 6 7} hclk {8 9}}
    scan_ports 82
    orientations {R0}
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set utilization_tolerance 2.0
set channel_min_um 13.0
set channel_plan_um 14.04
set channel_density_max 35.0
set partition_channel_max_um 12.0
set chain_max 599

# Results
set passed 0
set failed 0
set open 0
set skipped 0
proc report {status check detail} {
  global passed failed open skipped
  puts [format "%-4s %-13s %s" $status $check $detail]
  switch $status {
    PASS {incr passed}
    FAIL {incr failed}
    OPEN {incr open}
    N/A {incr skipped}
  }
}

# Plain "set NAME VALUE" lines of the settings, read without running them
set settings {}
foreach file $settings_files {
  if {![file exists $file]} {
    continue
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set\s+(\w+)\s+([^\s;]+)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}

proc um {dbu} {
  global micron
  return [expr {double($dbu) / $micron}]
}

# Boxes as {xmin ymin xmax ymax} in database units
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc area_um2 {box} {
  lassign $box xl yl xh yh
  return [expr {[um [expr {$xh - $xl}]] * [um [expr {$yh - $yl}]]}]
}

proc overlap_um2 {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set width [expr {min($axh, $bxh) - max($axl, $bxl)}]
  set height [expr {min($ayh, $byh) - max($ayl, $byl)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {[um $width] * [um $height]}]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_xl die_yl die_xh die_yh
lassign $core core_xl core_yl core_xh core_yh

# Instances by kind
set macros {}
set cells {}
set boxes {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # A final database's fill and decap cells fill the rows after routing,
  # so they count neither as cells nor in the pin channels
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set boxes $inst [box [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set memories {}
set partitions {}
foreach inst $macros {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend memories $inst
  } else {
    lappend partitions $inst
  }
}

# Utilization
# Taps and macros count with the cells, as in sign-off. The flow sizes the
# core for its cells after repair and the clock tree, so the placed cells
# must fill the core to no more than the target, and with the flow's growth
# allowance to no less, each within the tolerance.
set wanted [dict get $target utilization]
set core_area [area_um2 $core]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$wanted eq ""} {
  report N/A utilization [format "no target at this level, %.1f%% placed" $placed]
} elseif {![dict exists $settings utilization] || ![dict exists $settings growth]} {
  report FAIL utilization "the settings give no utilization and growth"
} else {
  set setting [expr {100.0 * [dict get $settings utilization]}]
  set growth [dict get $settings growth]
  set grown [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
  set detail [format "%.1f%% placed, %.1f%% with growth %.2f, setting %.0f%%, target %d%% +- %.0f" \
    $placed $grown $growth $setting $wanted $utilization_tolerance]
  if {abs($setting - $wanted) > 0.01 || $placed > $wanted + $utilization_tolerance ||
      $grown < $wanted - $utilization_tolerance} {
    report FAIL utilization $detail
  } else {
    report PASS utilization $detail
  }
}

# Macros: placed, inside the core, on the manufacturing grid and apart.
# Cells over a macro are left to detailed placement and sign-off, since a
# global placement is not legal yet.
set grid [$tech getManufacturingGrid]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $inst] xl yl xh yh
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend faults "$name unplaced"
    continue
  }
  if {$xl < $core_xl || $yl < $core_yl || $xh > $core_xh || $yh > $core_yh} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] > 0 &&
        [overlap_um2 [dict get $boxes $inst] [dict get $boxes $other]] > 0} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  report FAIL macros "no macro in the design"
} elseif {[llength $faults]} {
  report FAIL macros [join [lrange $faults 0 5] ", "]
} else {
  report PASS macros "[llength $macros] placed inside the core, on the grid, apart"
}

# Orientation: M4 pins run horizontally, so nothing is turned by 90
# degrees. Mirrors keep the pins on M4: MX and R180 put the read pins at the
# top of the pin edge, MY and R180 put the pin edge on the east.
set allowed [dict get $target orientations]
set turned {}
foreach inst $macros {
  if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $turned]} {
  report FAIL orientation [join $turned ", "]
} else {
  report PASS orientation "[llength $macros] macros in [join $allowed { or }]"
}

# Pin channels beside each memory's pin edge, west in R0 and MX and east in
# MY and R180, kept for its pin wires and buffers
set faults {}
set fullest 0.0
set narrowest 1e9
foreach inst $memories {
  lassign [dict get $boxes $inst] xl yl xh yh
  set east [expr {[$inst getOrient] in {MY R180}}]
  set edge [expr {$east ? $core_xh : $core_xl}]
  foreach other $macros {
    lassign [dict get $boxes $other] oxl oyl oxh oyh
    if {$oyh <= $yl || $oyl >= $yh} {
      continue
    }
    if {$east && $oxl >= $xh} {
      set edge [expr {min($edge, $oxl)}]
    } elseif {!$east && $oxh <= $xl} {
      set edge [expr {max($edge, $oxh)}]
    }
  }
  set width [um [expr {$east ? $edge - $xh : $xl - $edge}]]
  set narrowest [expr {min($narrowest, $width)}]
  if {$width < $channel_min_um} {
    lappend faults [format "%s %.1f um wide" [$inst getName] $width]
    continue
  }
  # Density over the channel's planned width next to the pins, since east of
  # the assembler's memories the free space runs on into the logic strip
  set strip [expr {round(min($width, $channel_plan_um) * $micron)}]
  set channel [expr {$east ? [list $xh $yl [expr {$xh + $strip}] $yh] : [list [expr {$xl - $strip}] $yl $xl $yh]}]
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap_um2 $channel [dict get $boxes $cell]]}]
  }
  set density [expr {100.0 * $used / [area_um2 $channel]}]
  set fullest [expr {max($fullest, $density)}]
  if {$density > $channel_density_max} {
    lappend faults [format "%s %.0f%% full" [$inst getName] $density]
  }
}
if {![llength $memories]} {
  report N/A keep-outs "no memory at this level"
} elseif {[llength $faults]} {
  report FAIL keep-outs "pin channels under $channel_min_um um or over $channel_density_max%: [join $faults {, }]"
} else {
  report PASS keep-outs [format "pin channels at least %.1f um wide, at most %.0f%% full" $narrowest $fullest]
}

# Channels between partitions, at the top
# Each partition is measured to the nearest partition east of it and the
# nearest north of it that share part of its span. One further off faces it
# across that neighbour, not across a channel.
if {[llength $partitions]} {
  set faults {}
  set placed_partitions {}
  foreach inst $partitions {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "[$inst getName] unplaced"
    } else {
      lappend placed_partitions $inst
    }
  }
  set gaps {}
  foreach inst $placed_partitions {
    lassign [dict get $boxes $inst] xl yl xh yh
    set east {}
    set north {}
    foreach other $placed_partitions {
      if {$other eq $inst} {
        continue
      }
      lassign [dict get $boxes $other] oxl oyl oxh oyh
      if {$oyh > $yl && $oyl < $yh && $oxl >= $xh} {
        set gap [um [expr {$oxl - $xh}]]
        if {![llength $east] || $gap < [lindex $east 1]} {
          set east [list [$other getName] $gap]
        }
      }
      if {$oxh > $xl && $oxl < $xh && $oyl >= $yh} {
        set gap [um [expr {$oyl - $yh}]]
        if {![llength $north] || $gap < [lindex $north 1]} {
          set north [list [$other getName] $gap]
        }
      }
    }
    foreach nearest [list $east $north] {
      if {![llength $nearest]} {
        continue
      }
      lassign $nearest neighbour gap
      lappend gaps $gap
      if {$gap > $partition_channel_max_um} {
        lappend faults [format "%s %.1f um from %s" [$inst getName] $gap $neighbour]
      }
    }
  }
  if {[llength $faults]} {
    report FAIL channels [join $faults ", "]
  } elseif {[llength $placed_partitions] > 1 && ![llength $gaps]} {
    report FAIL channels "no two partitions face each other"
  } elseif {![llength $gaps]} {
    report N/A channels "one partition at this level"
  } else {
    report PASS channels [format "%d between partitions, %.1f to %.1f um wide, at most %.0f um" \
      [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $partition_channel_max_um]
  }
}

# Pin sides
proc side_of {bterm} {
  global die_xl die_yl die_xh die_yh
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box $box] xl yl xh yh
      if {$xl <= $die_xl} {
        lappend sides west
      } elseif {$xh >= $die_xh} {
        lappend sides east
      } elseif {$yl <= $die_yl} {
        lappend sides south
      } elseif {$yh >= $die_yh} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc ruled {name rules} {
  set base [regsub {\[\d+\]$} $name ""]
  dict for {place patterns} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $place
      }
    }
  }
  return ""
}

set faults {}
set unruled {}
set middle [expr {($die_yl + $die_yh) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set sides [side_of $bterm]
  set wanted [ruled $name [dict get $target sides]]
  if {$sides eq ""} {
    lappend faults "$name unplaced"
  } elseif {$wanted eq ""} {
    lappend unruled [regsub {\[\d+\]$} $name ""]
  } elseif {$sides ne $wanted} {
    lappend faults "$name on $sides, wanted $wanted"
  }
  set band [ruled $name [dict get $target bands]]
  if {$band ne "" && $sides ne ""} {
    lassign [box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] xl yl xh yh
    set y [expr {($yl + $yh) / 2}]
    if {($band eq "north") != ($y >= $middle)} {
      lappend faults "$name outside the $band band"
    }
  }
}
set unruled [lsort -unique $unruled]
if {[llength $faults]} {
  report FAIL pin-sides "[llength $faults] pins: [join [lrange $faults 0 5] {, }]"
} else {
  report PASS pin-sides "as planned; not ruled: [expr {[llength $unruled] ? [join $unruled {, }] : {none}}]"
}

# Routing layers: the flow's setting, the pins and the supply straps
proc level_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set faults {}
set top [dict get $target top_layer]
set supply [dict get $target supply_layer]
if {![dict exists $settings top_layer]} {
  lappend faults "the settings give no top_layer"
} elseif {[dict get $settings top_layer] ne $top} {
  lappend faults "the settings route to [dict get $settings top_layer]"
}
# Supply pins may go up to the supply layer, every other pin to the top layer
set high {}
foreach bterm [$block getBTerms] {
  set limit $top
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    set limit $supply
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [level_of $limit]} {
        lappend high "[$bterm getName] on [$layer getName] above $limit"
      }
    }
  }
}
if {[llength $high]} {
  lappend faults "pins above their layer ([llength $high]): [join [lrange $high 0 3] {, }]"
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        dict set strap_layers [$layer getName] [$layer getRoutingLevel]
      }
    }
  }
}
set highest [lindex [lsort -integer -stride 2 -index 1 $strap_layers] end-1]
if {$highest eq ""} {
  lappend faults "no supply straps"
} elseif {$highest ne $supply} {
  lappend faults "supply straps up to $highest, wanted $supply"
}
if {[llength $faults]} {
  report FAIL layers [join $faults ", "]
} else {
  report PASS layers "signal pins to $top, supply pins and straps to $supply"
}

# Supplies: every power and ground pin on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  report FAIL supplies "[llength $loose] supply pins open: [join [lrange $loose 0 3] {, }]"
} else {
  report PASS supplies "every supply pin on its net"
}

# Scan chains
# A chain runs from scan_in[i] through buffers and inverters to the SI pin
# of a scan flop, on from its QN, and ends at scan_out[i].
proc is_repeater {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  return [expr {$inputs eq "A" && $outputs eq "Y"}]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition "[$inst getName]/$pin"]
      } elseif {[is_repeater $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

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
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set faults {}
set passing_faults {}
set lengths {}
set on_chains 0
dict for {clock indices} [dict get $target chains] {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_in\[$index\] missing"
      continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set domains {}
    set end ""
    while {1} {
      if {[llength $loads] != 1} {
        set end [expr {[llength $loads] ? "forks" : "ends open"}]
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind ne "flop"} {
        set end $item
        break
      }
      incr length
      dict set domains [clock_root [$item findITerm CLK]] 1
      set output [$item findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set end "ends open"
        break
      }
      set loads [scan_loads [$output getNet]]
    }
    incr on_chains $length
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "chain $index $end after $length flops"
    } elseif {$length > $chain_max} {
      lappend faults "chain $index holds $length flops"
    } elseif {[dict keys $domains] ne $clock} {
      lappend faults "chain $index on [join [dict keys $domains] {, }], wanted $clock"
    }
  }
}

# Chains that pass through the top to a partition
set own [concat {*}[dict values [dict get $target chains]]]
set passing 0
for {set index 0} {$index < [dict get $target scan_ports]} {incr index} {
  if {$index in $own} {
    continue
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  set loads {}
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set loads [scan_loads [$port getNet]]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "partition"} {
    incr passing
  } else {
    lappend passing_faults "scan_in\[$index\] reaches no partition's scan input"
  }
}

set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set detail "[llength $lengths] own chains of at most $longest flops, $on_chains of $scan_flops scan flops on them"
if {[llength $own] < [dict get $target scan_ports]} {
  append detail ", $passing passed to partitions"
}
set faults [concat $passing_faults $faults]
if {$on_chains == 0 && ![llength $passing_faults]} {
  report OPEN chains "not stitched: no scan_in port reaches a scan flop ($scan_flops scan flops)"
} elseif {[llength $faults]} {
  report FAIL chains "[join [lrange $faults 0 5] {, }]; $detail"
} elseif {$on_chains != $scan_flops} {
  report FAIL chains "[expr {$scan_flops - $on_chains}] scan flops on no chain; $detail"
} else {
  report PASS chains $detail
}

puts "check_floorplan $level: $passed passed, $failed failed, $open open, $skipped not applicable"
exit [expr {$failed > 0}]
