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

# Clock cells that serve only the register block join its group, so that
# the legalizer keeps them in its region rather than at its edge: gate
# copies now, tree buffers once the tree is built
proc join_register_block {} {
  set block [ord::get_db_block]
  set group [$block findGroup register_block]
  while {1} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set inside 1
      foreach load [[$output getNet] getITerms] {
        set own [[$load getInst] getGroup]
        if {$load ne $output && ($own eq "NULL" || [$own getName] ne "register_block")} {
          set inside 0
        }
      }
      if {$inside} {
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
# worth using.
configure_cts_characterization -max_slew 60
clock_tree_synthesis -clk_nets {clk_core clk_partitions hclk} -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -apply_ndr none -no_insertion_delay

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
# buffers ahead of its pin driver. A stage is about 33 ps at SS ahead of the
# root and about 40 ps ahead of a pin driver, so each partition ends within
# about 20 ps.
set_propagated_clock [all_clocks]
set step 30.0
set stages 0
lassign [clock_balance $insertion] mean balance
while {[tcl::mathfunc::min {*}[dict values $balance]] < -$step / 2} {
  delay_pin [[$block findInst clock_core_root] findITerm A] clock_core_delay_$stages BUFx4_ASAP7_75t_R
  incr stages
  if {$stages > 20} {
    error "top leaves still early after 20 stages"
  }
  lassign [clock_balance $insertion] mean balance
  puts [format "Stage %d: top leaves at %.1f ps, late against the partitions by %s" $stages $mean $balance]
}
puts [format "Top leaves at %.1f ps after %d stages ahead of the root" $mean $stages]
foreach {name late} $balance {
  set added 0
  while {$late > $step / 2 && $added < 20} {
    delay_pin [[$block findInst ${name}_clock_driver] findITerm A] ${name}_clock_delay_$added \
      BUFx4_ASAP7_75t_R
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
# stages go in after the route, so they are not timed again here.
source flow/$::env(LEVEL)/routing.tcl
set_route_layers $route_reserve
global_route -allow_congestion
lassign [clock_balance $insertion global_routing] mean balance
foreach {name late} $balance {
  set stages [expr {max(0, int(round($late / 40.0)))}]
  for {set index 0} {$index < $stages} {incr index} {
    delay_pin [[$block findInst ${name}_clock_driver] findITerm A] ${name}_clock_route_delay_$index \
      BUFx4_ASAP7_75t_R
  }
  puts [format "Partition %s on global route wires: top leaves at %.1f ps, %.1f ps late, %d stages added" \
    $name $mean $late $stages]
}
detailed_placement -max_displacement {100 70}
