# Closing ECO on the routed and repaired database

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source $::env(CLOSING)
source flow/lib/corners.tcl
set out $::env(BUILD)
set_thread_count $route_threads

read_db $out/5_3_repair.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/lib/calibration.tcl
set_route_layers $route_reserve

# Unchanged nets keep their extracted wires, and the ones that the repairs
# change are estimated from placement on the calibrated values
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_3_repair.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Every cell with its master and place, to find what the ECO changed
set block [ord::get_db_block]
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pins of every net. Nets whose pins the repairs change lose their wires,
# the ones that pin swaps and removed buffers change among them: kept, they
# left a pin unreached (DRT-0206).
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set base_pins [net_pins]

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc changed_cells {} {
  global base_cells
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Detailed placement of the given cells with every other cell locked.
# Repair buffers that land over a partition at the top go to the nearest
# channel: with 40 by 20 um, nine found no site (DPL-0036).
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 70}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets of a clock's tree, from its port through the tree's buffers
proc clock_tree_nets {port} {
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# Trees that need no trunk rule lose it and are laid again
set plain 0
foreach clock $closing_plain_clocks {
  foreach net [clock_tree_nets $clock] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      touch $net
      incr plain
    }
  }
}
puts "Trunk rule taken off $plain clock nets"

# Nets that the router left in a violation are laid again
set report [open $out/5_3_repair.drc.rpt]
set marked 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
    touch $net
    incr marked
  }
}
close $report
puts "Nets in the route's violations: $marked more"

# The level's own moves, where its settings give them
set moved {}
if {[info procs closing_moves] ne ""} {
  set moved [closing_moves]
}
puts "Cells the level moves: [llength $moved]"

# Slew and capacitance with the level's held inputs free, then setup and
# hold
foreach port $closing_free_inputs {
  unset_case_analysis [get_ports $port]
}
set_dont_use $dont_use
repair_electrical
foreach port $closing_free_inputs {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -skip_gate_cloning -setup_margin 20
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5

# The hold repair leaves some endpoints short within its margin
# (RSZ-0064), on the top's ray skid entries behind their port buffers,
# whose setup has hundreds of ps to spare. Each endpoint within 10 ps gets
# a delay cell of its own at its pin, a round at a time: on the first try,
# with none short on estimates, the route left ray_quad[247] 28 ps short.
proc hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 10] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  set pins [hold_endpoints]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    if {[get_pins -quiet $pin] eq "" || [get_property [get_pins $pin] slack_max] < 150} {
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name closing_hold_$delayed -net_name closing_hold_${delayed}_net
    incr delayed
  }
}
puts "Delay cells at hold endpoints: $delayed, [llength [hold_endpoints]] endpoints still within 10 ps"

set changed [changed_cells]
legalize $changed
check_placement -verbose
global_connect
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
    touch [$block findNet $name]
  }
}

# Touched nets lose their wires, and nets left without pins go
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Closing ECO: [llength $changed] cells new or changed, $rerouted nets to route"

# A whole global route gives the nets without wires their guides, and the
# detailed route keeps the wires that are left. With the router's
# incremental mode running through the repairs, the setup repair stopped on
# a net whose old wires missed its new pins (GRT-0703).
source $platform/setRC.tcl
set aware [expr {[info exists route_by_resistance] && !$route_by_resistance ? "" : "-resistance_aware"}]
global_route -allow_congestion -congestion_iterations 20 {*}$aware

# The route runs to the level's final cap. A late iteration can stop on a
# pin of an untouched net without an access point (DRT-1231): that net then
# loses its wires and the route starts again, at most twice.
set iterations [expr {[info exists repair_route_iterations] ? $repair_route_iterations : $route_iterations}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/5_4_closing.drc.rpt -droute_end_iter $iterations \
    -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 2 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log match inst_name pin]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "Detailed route stopped at $inst_name/$pin without an access point: [$net getName] loses its wires"
}
puts "Detailed route after the closing ECO: [drt::detailed_route_num_drvs] violations"
write_db $out/5_4_closing.odb

# Reports on extracted wires, after the database is written
read_extracted_parasitics $out/5_4_closing.spef
puts [format "After the closing ECO: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
  [sta::worst_slack -max] $setup_before [sta::worst_slack -min] $hold_before]
source flow/lib/report_timing.tcl
report_clock_tree $out/5_4_closing
report_repaired $out/5_4_closing
if {[file exists flow/$::env(LEVEL)/reports.tcl]} {
  source flow/$::env(LEVEL)/reports.tcl
  report_top $out/5_4_closing
}
