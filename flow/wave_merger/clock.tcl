# Wave merger clock trees

# Clock wires are estimated on M5, as in the partitions
set_wire_rc -clock -layer M5

source flow/lib/clock.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Insertion delay of each partition's own tree, the mean leaf arrival at SS,
# from the report of the repair on its routed database once it is routed
# and from its tree's report before that. A placed partition's view carries
# the delay of the unbuffered clock net rather than a tree's.
set insertion {}
foreach design $blackboxes {
  set file build/$design/4_cts.clock.rpt
  if {[file exists build/$design/6_final.odb]} {
    set file build/$design/5_3_repair.clock.rpt
  }
  set report [open $file]
  set found [regexp {SS leaves \d+: min [\d.]+ mean ([\d.]+)} [read $report] match mean]
  close $report
  if {!$found} {
    error "no SS leaf arrival in $file"
  }
  dict set insertion $design $mean
  puts "Insertion of $design: $mean ps from $file"
}

# Partition clock pins go on a net of their own, the top's clock pins on
# another, each with a root buffer at the port
set port_net [$block findNet clk]
set core_net [odb::dbNet_create $block clk_core]
set partition_net [odb::dbNet_create $block clk_partitions]
$core_net setSigType CLOCK
$partition_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set net $core_net
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set net $partition_net
  }
  $iterm disconnect
  $iterm connect $net
}
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set root_x [expr {[[$block getCoreArea] xMin] + round(2 * $micron)}]
set root_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {name net} [list clock_core_root $core_net clock_partition_root $partition_net] {
  set inst [odb::dbInst_create $block $root_buffer $name]
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  $inst setLocation $root_x $port_y
  $inst setPlacementStatus PLACED
}

# Each partition pin gets a driver of its own beside it. The placed views
# give the slice's clock pin 415 fF, the load of its unbuffered clock net,
# and a tree buffer 280 um away brought it 4 ns late.
foreach iterm [$partition_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    delay_pin $iterm [[$iterm getInst] getName]_clock_driver BUFx12_ASAP7_75t_L
  }
}

split_clock_gates 8 ICGx5_ASAP7_75t_L

# The skids' gate enables get their own copy of the logic from each west
# valid port, port buffer included. The skid's own registers take valid
# through one to three gates and miss hold at FF, since every port path
# carries the OCV of the whole tree, and hold repair pads them at the first
# driver that they share with the enables: its HB4 cell on the port buffer's
# output (148 ps at SS) took the enables 133 ps past setup at global route.

# Cells between a net and the clock gate enables behind it, the last first
proc enable_cone {net cells_name seen_name} {
  upvar $cells_name cells $seen_name seen
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set found [expr {$found || [[$iterm getMTerm] getName] eq "ENA"}]
      continue
    }
    if {[$master isBlock] || [$master isSequential] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    if {![dict exists $seen $inst]} {
      dict set seen $inst 0
      if {[enable_cone [[$inst getFirstOutput] getNet] cells seen]} {
        dict set seen $inst 1
        lappend cells $inst
      }
    }
    set found [expr {$found || [dict get $seen $inst]}]
  }
  return $found
}

proc separate_enables {port} {
  set block [ord::get_db_block]
  set cells {}
  set seen [dict create]
  enable_cone [[$block findBTerm $port] getNet] cells seen
  if {[llength $cells] == 0} {
    error "no clock gate enable behind $port"
  }

  # Copies from the port on, each fed from the copies before it
  set copies [dict create]
  foreach inst [lreverse $cells] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_enable"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $copies [$driver getInst]]} {
        set net [[[dict get $copies [$driver getInst]] getFirstOutput] getNet]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set output [$inst getFirstOutput]
    set copy_net [odb::dbNet_create $block "[[$output getNet] getName]_enable"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set copies $inst $copy
  }

  # The enables move to the copies, and originals left without a load go
  set moved 0
  dict for {inst copy} $copies {
    set copy_net [[$copy getFirstOutput] getNet]
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
        $iterm disconnect
        $iterm connect $copy_net
        incr moved
      }
    }
  }
  set removed 0
  foreach inst $cells {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Enables behind $port: [llength $cells] cells copied, $moved enables moved, $removed originals removed"
}
separate_enables rast_valid
separate_enables ray_valid

# Cells that serve only the register block join its group, so that the
# legalizer keeps them in its region rather than at its edge: gate copies
# and the placement's repair buffers now, tree buffers once the tree is
# built. Port buffers stay in the rows left for them above the region.
# Placement's repair buffers on the block's own nets joined no group, so
# the legalizer kept them out of the region: in the fourth pass two on the
# AHB read path sat 2 um below its foot.
proc at_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc join_register_block {} {
  set block [ord::get_db_block]
  set group [$block findGroup register_block]
  while {1} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set clock [expr {[$net getSigType] eq "CLOCK"}]
      if {!$clock && ([$net getSigType] ne "SIGNAL" || [$inst findITerm CLK] ne "NULL" ||
          [at_port $inst])} {
        continue
      }
      set inside 1
      set loads 0
      foreach load [$net getITerms] {
        if {$load eq $output} {
          continue
        }
        incr loads
        set own [[$load getInst] getGroup]
        if {$own eq "NULL" || [$own getName] ne "register_block"} {
          set inside 0
        }
      }
      if {$inside && $loads > 0} {
        $group addInst $inst
        incr added
      }
    }
    if {$added == 0} {
      return
    }
  }
}
join_register_block
detailed_placement -max_displacement {100 70}

# Trees on the two nets of clk and on hclk, with wires cut for 60 ps of slew
# at SS as in the partitions. The gates drive their registers directly.
# Insertion delay from the views is left out, since the views have none
# worth using. Leaf clusters hold at most 10 sinks within 12 um: left to
# choose, the builder took 30 sinks within 25 um, about 100 fF on each
# leaf buffer, and the routed top read up to 145 ps of clock slew at TT on
# those leaves against the limit of 60 ps.
configure_cts_characterization -max_slew 60
clock_tree_synthesis -clk_nets {clk_core clk_partitions hclk} -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 12 \
  -apply_ndr none -no_insertion_delay

# The builder's leaf clusters keep to the sink count but not to the
# diameter: one leaf of the ray skid's gates spanned 142 um of the strip,
# its far gates came 33 ps after its near ones, and the ray quad inputs
# then took three hold cells each. A leaf whose sinks spread beyond 50 um is
# split into groups within 50 um, and every group but the first gets a copy
# of the leaf buffer on the same input net. Leaves up to 50 um spread their
# sinks by 5 ps at most. The builder's dummy loads stay on the first group.
proc split_wide_leaves {size reach} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk_core [$net getName]]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set clusters [cluster_sinks $sinks $size $reach]
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set buffer $driver
      } else {
        set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$index"]
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
        $copy_net setSigType CLOCK
        [$buffer findITerm Y] connect $copy_net
        foreach sink $cluster {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr added
      }
      set x 0
      set y 0
      foreach sink $cluster {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "Wide leaves: $added leaf buffers added"
}
split_wide_leaves 12 50

# The builder copies a root buffer onto the port net for sinks far from the
# root (clone_*). The stages that the balance puts ahead of the core root
# miss such a copy, so the fourth pass clocked assembler_reset_n from a copy
# at 142 ps against 638 ps at the reset synchronizer. Its hop into the
# assembler then took four hold buffers, 479 ps at SS, and the
# synchronizer's hop into it missed setup by 186 ps. Each copy that clocks
# the top's own registers gets stages of its own below.
set root_copies {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in {clock_core_root clock_partition_root} || ![$iterm isInputSignal]} {
    continue
  }
  set registers 0
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[is_register_leaf $load] && ![[[$load getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend root_copies $inst
  }
  puts "Root copy [$inst getName] with $registers register leaves"
}

# The builder balances the gates' clock pins against the free registers'
# clock pins, so a free register comes a gate's delay ahead of the gated
# ones: 36 ps at TT in the fourth pass, where the free port registers were
# the earliest at FF and the AHB read data register lost that much on
# hclk. The free registers of each tree net get one buffer of their own.
# The reset synchronizer and the partitions' reset registers keep their
# place, since their hops are timed against the partitions' trees: behind
# such a buffer, slice 0's reset hop read -122.3 ps at global route, and
# -60.6 ps without it.
proc delay_free_leaves {master} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set driver [[[$inst findITerm rst_n] getNet] getFirstOutput]
      lappend kept [[[[[$driver getInst] findITerm A] getNet] getFirstOutput] getInst]
    } elseif {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"} {
      lappend kept $inst
    }
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set free {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register_leaf $iterm] && ![[$inst getMaster] isBlock] && $inst ni $kept} {
        lappend free $iterm
      }
    }
    if {[llength $free] == 0} {
      continue
    }
    set name [$net getName]_free
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set free_net [odb::dbNet_create $block ${name}_net]
    $free_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $free_net
    set x 0
    set y 0
    foreach iterm $free {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm disconnect
      $iterm connect $free_net
    }
    $buffer setLocation [expr {$x / [llength $free]}] [expr {$y / [llength $free]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "Free registers: $added buffers ahead of them, [llength $kept] reset registers left in place"
}
delay_free_leaves BUFx6f_ASAP7_75t_L

# The long clock wires are buffered before the balance. The repair stage did
# it afterwards and took the top's mean leaf from 700.3 to 516.8 ps at SS,
# so that a balance made on the unbuffered tree left the top's leaves about
# 280 ps ahead of the slices' on the routed wires.
estimate_parasitics -placement
repair_clock_nets
join_register_block

# Mean arrival at the top's own register leaves on clk, and the lateness of
# those leaves against each partition's leaves, at SS
proc clock_balance {insertion {wires placement}} {
  estimate_parasitics -$wires
  set sum 0
  set leaves 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [dict keys $insertion]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr leaves
    }
  }
  set mean [expr {$sum / $leaves}]
  set balance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      set late [expr {$mean - $arrival - [dict get $insertion [[$inst getMaster] getName]]}]
      dict set balance [$inst getName] $late
    }
  }
  return [list $mean $balance]
}

# The top's leaves are brought to the partitions' leaf arrival by buffers
# ahead of the top's root, then each partition that is still early gets
# buffers ahead of its pin driver. A stage is about 25 ps at SS ahead of the
# root and about 40 ps ahead of a pin driver, so each partition ends within
# about 20 ps. The stages are LVT, as the trees are, so that the top's
# leaves move with the partitions' between corners: with RVT stages the
# top's mean leaf stood on the flat mean at SS and 30 ps ahead of it at FF.
set_propagated_clock [all_clocks]
set step 30.0
set stages 0
lassign [clock_balance $insertion] mean balance
while {[tcl::mathfunc::min {*}[dict values $balance]] < -$step / 2} {
  delay_pin [[$block findInst clock_core_root] findITerm A] clock_core_delay_$stages BUFx4_ASAP7_75t_L
  incr stages
  if {$stages > 30} {
    error "top leaves still early after 30 stages"
  }
  lassign [clock_balance $insertion] mean balance
  puts [format "Stage %d: top leaves at %.1f ps, late against the partitions by %s" $stages $mean $balance]
}
puts [format "Top leaves at %.1f ps after %d stages ahead of the root" $mean $stages]

# Stages ahead of each root copy until its registers are within half a
# stage of the top's mean leaf
proc copy_lateness {copy mean} {
  set sum 0
  set leaves 0
  foreach pin [get_pins -of_objects [get_nets [[[$copy getFirstOutput] getNet] getName]] -filter "direction == input"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr leaves
  }
  return [expr {$sum / $leaves - $mean}]
}
foreach copy $root_copies {
  set added 0
  set late [copy_lateness $copy $mean]
  while {$late < -$step / 2 && $added < 30} {
    delay_pin [$copy findITerm A] [$copy getName]_delay_$added BUFx4_ASAP7_75t_L
    incr added
    lassign [clock_balance $insertion] mean balance
    set late [copy_lateness $copy $mean]
  }
  puts [format "Root copy %s: %d stages, its leaves %.1f ps late against the top's mean leaf" \
    [$copy getName] $added $late]
}
foreach {name late} $balance {
  set added 0
  while {$late > $step / 2 && $added < 20} {
    delay_pin [[$block findInst ${name}_clock_driver] findITerm A] ${name}_clock_delay_$added \
      BUFx4_ASAP7_75t_L
    incr added
    lassign [clock_balance $insertion] mean balance
    set late [dict get $balance $name]
  }
  puts [format "Partition %s: %d stages at its pin, top leaves %.1f ps late against its leaves" \
    $name $added $late]
}
detailed_placement -max_displacement {100 70}

# The balance again on the global route's wires. The partitions' branches
# go up to M6 and M7 there (11.9 ohm/um against the estimate's 19.3 on M5),
# and the last build's assembler pin came 85 ps earlier than estimated,
# while the top's leaves held their estimate. Each partition that is early
# on those wires gets a stage of about 40 ps at its pin for each 40 ps; the
# stages go in after the route, so they are not timed again here. The route
# assigns layers by resistance, as the global route stage does: assigned by
# length alone, slice 0's pin read 40 ps late here and came 30 ps early in
# that stage.
source flow/$::env(LEVEL)/routing.tcl
set_route_layers $route_reserve
global_route -allow_congestion -congestion_iterations 20 -resistance_aware
lassign [clock_balance $insertion global_routing] mean balance
foreach {name late} $balance {
  set stages [expr {max(0, int(round($late / 40.0)))}]
  for {set index 0} {$index < $stages} {incr index} {
    delay_pin [[$block findInst ${name}_clock_driver] findITerm A] ${name}_clock_route_delay_$index \
      BUFx4_ASAP7_75t_L
  }
  puts [format "Partition %s on global route wires: top leaves at %.1f ps, %.1f ps late, %d stages added" \
    $name $mean $late $stages]
}
detailed_placement -max_displacement {100 70}

# The partitions' reset registers take their clock from three levels up
# the tree, through a buffer of their own beside them. Their hops into the
# partitions' rst_n pins carry the whole unshared tree of both sides, and
# slice 0's read -89.2 ps at global route with its register on a leaf at
# 764 ps. Hung straight on the leaf's parent net it gained 35 ps, and the
# long wire to its clock pin read 129 ps of slew. The registers take the
# reset synchronizer's output with over 600 ps to spare, and hold at the
# pins is left to the repair that follows. A leaf buffer left without a
# load goes, and so do the buffers ahead of it that then drive nothing, since
# the router stops at a net with a driver alone. A root copy that clocked
# only such a register leaves its whole chain of balance stages so.
proc advance_reset_registers {levels} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set moved 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inverter [[[[$inst findITerm rst_n] getNet] getFirstOutput] getInst]
    set register [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
    set clock [$register findITerm CLK]
    set net [$clock getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set name [$register getName]_clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set leaf_net [$clock getNet]
    $clock disconnect
    $clock connect $buffer_net
    while {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
      set leaf [[$leaf_net getFirstOutput] getInst]
      if {![string match BUF* [[$leaf getMaster] getName]]} {
        break
      }
      set input_net [[$leaf findITerm A] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      set leaf_net $input_net
      incr removed
    }
    set group [$register getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  detailed_placement -max_displacement {100 70}
  puts "Reset registers: $moved clocked from $levels levels up the tree, $removed buffers left without a load removed"
}
advance_reset_registers 3

# The reset registers' buffers hang on the root's net and make it about
# 390 um long. The repair stage buffered it after the balance, which took
# the north branch 64 ps earlier, so the long wires are buffered again here.
estimate_parasitics -placement
repair_clock_nets

# The port registers of clk are brought within about 20 ps of their mean
# arrival. The sixth-pass rehearsal clocked the ray skid's gated entry
# registers up to 76 ps after that mean, since the builder's south branch
# carries a repair buffer and 100 um leaf wires that the north one does
# not, and the routed top then missed hold by 85 ps at SS on 779 ray quad
# inputs and port skew by 29 ps. Each gate or leaf buffer whose port
# registers are early gets a stage ahead of its clock pin, a round at a
# time, so that the mean rises to the late ones. The arrivals are read on
# the global route's wires: on placement estimates the sixth pass put the
# ray skid's leaves 46 to 60 ps later than on its routed wires, and the
# raster skid's 7 to 12 ps.
proc clock_port {iterm} {
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers that take a data input port at D or drive an output port,
# within six gates. The resets and the scan ports carry no budget against
# the clock's mean, and the reset bypass would bring in the partitions'
# reset registers, which are clocked early on purpose.
proc port_register_clocks {clock} {
  set block [ord::get_db_block]
  set seen [dict create]
  set pins {}
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[regexp {^(rst_n|hresetn|scan_)} [$bterm getName]]} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend front [list $net [$bterm getIoType]]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net direction
      set iterms [$net getITerms]
      if {$direction eq "OUTPUT"} {
        set iterms [list [$net getFirstOutput]]
      }
      foreach iterm $iterms {
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {$direction eq "INPUT" && [[$iterm getMTerm] getName] in {SE SI SETN RESETN}} {
          continue
        }
        if {[dict exists $seen "$inst $direction"] || [[$inst getMaster] isBlock] ||
            ($direction eq "INPUT" && ![$iterm isInputSignal])} {
          continue
        }
        dict set seen "$inst $direction" 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[clock_port $clock_pin] eq $clock} {
            lappend pins $clock_pin
          }
          continue
        }
        if {$direction eq "INPUT"} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] INPUT]
          }
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
              lappend next [list [$input getNet] OUTPUT]
            }
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $pins]
}

proc balance_port_registers {clock master tolerance} {
  set pins [port_register_clocks $clock]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    global_route -allow_congestion -congestion_iterations 20 -resistance_aware
    estimate_parasitics -global_routing
    set groups [dict create]
    set sum 0
    foreach iterm $pins {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      set sum [expr {$sum + $arrival}]
      dict lappend groups [[$iterm getNet] getFirstOutput] $arrival
    }
    set mean [expr {$sum / [llength $pins]}]
    set all [concat {*}[dict values $groups]]
    puts [format "Port registers of %s, round %d: %d registers, mean %.1f ps, from %.1f to %.1f ps" \
      $clock $round [llength $pins] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    set delayed 0
    dict for {driver arrivals} $groups {
      if {[tcl::mathfunc::max {*}$arrivals] < $mean - $tolerance} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
          set input [$inst findITerm CLK]
        }
        delay_pin $input [$inst getName]_port_delay_$round $master
        incr delayed
      }
    }
    incr added $delayed
    if {$delayed == 0} {
      break
    }
  }
  join_register_block
  detailed_placement -max_displacement {100 70}
  puts "Port registers of $clock: $added stages added"
}
balance_port_registers clk BUFx2_ASAP7_75t_L 20.0
