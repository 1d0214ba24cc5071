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
source $platform/setRC.tcl
source flow/lib/calibration.tcl
set_route_layers $route_reserve

# Unchanged nets keep their extracted wires, and the ones that the repairs
# change are estimated from placement on the calibrated values
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_3_repair.spef
}

# The constraints come after the wires, since their port budgets count from
# the registers' mean clock arrival when they are read, as in sign-off. Read
# ahead of the wires, the budgets put the top's ray quad inputs 29 ps of
# hold at FF ahead of sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

source flow/lib/eco.tcl
record_base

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
puts "Nets in the route's violations: [touch_violations $out/5_3_repair.drc.rpt] more"

# Moves, where the level's settings give them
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
legalize $changed {100 70}
check_placement -verbose
global_connect
set rerouted [take_up_wires $changed]
puts "Closing ECO: [llength $changed] cells new or changed, $rerouted nets to route"

# A whole global route gives the nets without wires their guides, and the
# detailed route keeps the wires that are left. With the router's
# incremental mode running through the repairs, the setup repair stopped on
# a net whose old wires missed its new pins (GRT-0703).
source $platform/setRC.tcl
global_route -allow_congestion -congestion_iterations 20 {*}[layer_assignment]

# The route runs to the level's final cap
set iterations [expr {[info exists repair_route_iterations] ? $repair_route_iterations : $route_iterations}]
route_with_retry $out/5_4_closing.drc.rpt $iterations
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
