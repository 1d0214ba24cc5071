# Functional ECO on a level's routed database

source flow/lib/platform.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/routing.tcl
source flow/lib/corners.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/dump.tcl
set out $::env(BUILD)
set base $::env(ECO_BASE)
set boundary $::env(ECO_BOUNDARY)
set_thread_count $::env(THREADS)

read_db $base/6_final.odb
read_both_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_route_layers $route_reserve

source flow/lib/eco.tcl
set block [ord::get_db_block]
record_base

# Patch from the changed modules of the base and the patched RTL, with
# arrivals and slack on the base's extracted wires. On placement estimates
# the patch clocked read_wins from a leaf that arrives 87 ps earlier routed.
write_netlist_dump $out/eco.routed.txt
read_spef -corner SS $base/6_final_SS.spef
write_timing_dump $out/eco.timing.txt
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
if {[catch {exec $python $eco_dir/patch.py --routed $out/eco.routed.txt \
    --old $boundary/base.txt --new $boundary/patched.txt --target $boundary/flat.txt \
    --liberty {*}[corner_libs SS {R L SL}] --inserted {scan_out*} --timing $out/eco.timing.txt \
    --out $out/eco.patch.tcl --report $out/eco.patch.rpt} output]} {
  puts $output
  error "no patch for the routed netlist"
}
puts $output

# The patch's commands. Each records the nets whose pins change, which
# lose their wires before the route.
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
  if {[odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name] eq "NULL"} {
    error "no cell $name of $master"
  }
}

proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "cannot connect $inst_name/$pin to $net_name"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc eco_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_place {inst_name x y} {
  set inst [[ord::get_db_block] findInst $inst_name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Dont-touch on every cell and signal net but the given nets and the
# cells on them, or on nothing. The resizer refuses to buffer a net that
# has a held load (RSZ-3006), while it sizes a cell whose other nets are
# held.
proc hold_all_but {nets} {
  set block [ord::get_db_block]
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  set cells [lsort -unique $cells]
  set nets [lsort -unique $nets]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {[llength $nets] > 0 && [lsearch -sorted $cells $inst] < 0}]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net setDoNotTouch [expr {[llength $nets] > 0 && [lsearch -sorted $nets $net] < 0}]
    }
  }
}

# Touched nets that still exist, clock nets aside, or all of them
proc touched_nets {{clocks 0}} {
  global touched
  set nets {}
  dict for {name flag} $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ($clocks || [$net getSigType] ne "CLOCK")} {
      lappend nets $net
    }
  }
  return $nets
}

# Fill comes out here and goes back in the final stage
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "Fill removed: $fill cells"

# The patch, and its cells legalized with the rest locked
source $out/eco.patch.tcl
global_connect
set added [changed_cells]
legalize $added {40 20}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
}

# Slew, capacitance and setup repair of the patch's nets and the cells on
# them, with the rest of the block held, on placement estimates. Those read
# the patch's long nets at a third of their extracted load (30 fF to a bank
# 50 um away), so the slew and capacitance limits get a margin. On the
# global route's estimates the unrouted base read -3,197 ps and the repair
# chased it over 577 cells. Hold is judged on the routed timing: on
# estimated wires the base itself reads hundreds of hold misses, and the
# repair stopped on one of them (RSZ-3009). Threshold voltages stay, since
# a swap can stop the global router (GRT-0183).
estimate_parasitics -placement
hold_all_but [touched_nets]
set_dont_use $dont_use
repair_electrical -slew_margin 40 -cap_margin 40
repair_timing -setup -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_vt_swap
hold_all_but {}
set changed [changed_cells]
legalize $changed {40 20}
check_placement -verbose
global_connect
set changed_nets [take_up_wires $changed]
puts "ECO: [llength $added] cells from the patch, [llength $changed] cells new or changed after repair,\
  $changed_nets nets whose pins or cells changed"

# Every clock net that kept its pins keeps the base's wires through the
# route, and every other net is laid again from a whole global route. From
# the base's signal wires, with only the trunks held, the route stayed at
# 946 violations around the arbiter after 16 iterations and laid 11 other
# clock nets again; with every clock net held there it stopped on three
# unchanged pins without an access point (DRT-1231). From empty signal
# nets no such pin came up.
set held [hold_clock_wires all]
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Clock nets held: [llength $held], signal nets laid again: $cleared"

# The global router leaves the held wires out of its capacity, since they
# belong to special nets that are not supply nets, and its guides then laid
# signal wires over them. Routed so, the base slice itself had 3,271
# violations after five iterations, where its own final route had 279.
# Blockages on the held wires' metal keep their tracks for the global route
# and go before the detailed route, which sees the wires themselves.
set blockages {}
foreach entry $held {
  foreach box [[lindex $entry 2] getWires] {
    if {![$box isVia]} {
      lappend blockages [odb::dbObstruction_create $block [$box getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "Blockages on held clock wires: [llength $blockages]"
global_route -allow_congestion -congestion_iterations 20 {*}[layer_assignment] -verbose
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set iterations [expr {[info exists repair_route_iterations] ? $repair_route_iterations : $route_iterations}]
route_with_retry $out/5_3_repair.drc.rpt $iterations
puts "Detailed route after the ECO: [drt::detailed_route_num_drvs] violations"
release_clock_wires $held
write_db $out/5_3_repair.odb

# Reports on extracted wires, after the database is written: extraction
# rewrites every wire without the router's patches
read_extracted_parasitics $out/5_3_repair.spef
puts [format "After the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
source flow/lib/report_timing.tcl
report_clock_tree $out/5_3_repair
report_repaired $out/5_3_repair
