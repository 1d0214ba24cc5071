# Targets of one level that sign-off does not measure (LEVEL, DATABASE, IR_REPORTS)

source flow/lib/platform.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)

# Sign-off reports, one folder a level
set ir_reports build/signoff-run
if {[info exists ::env(IR_REPORTS)]} {
  set ir_reports $::env(IR_REPORTS)
}

# Limits of the specification
set slvt_max_pct 35.0
set ir_share_pct {sorter_slice 1.0 wave_assembler 1.0 wave_merger 2.0}
set ir_total_pct 3.0
set partitions {sorter_slice wave_assembler}

set check_name "targets $level"
source scripts/result.tcl

if {![dict exists $ir_share_pct $level]} {
  result FAIL level "no targets for $level"
  exit 1
}
if {![file exists $database]} {
  result FAIL database "$database missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# SLVT share
# Cells are every standard-cell instance but taps, fillers and decaps, which
# carry no logic. Partitions and memories are not cells of the level.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  result FAIL slvt "no standard cell in $database"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set detail [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells $share $slvt_max_pct]
  if {$share > $slvt_max_pct} {
    result FAIL slvt $detail
  } else {
    result PASS slvt $detail
  }
}

# Clock insertion delay and skew at SS, from propagated clocks
# The figures are recorded here. Their budget is what the level's clock
# report gives, so only a missing figure fails.
foreach lib [concat [corner_libs SS {L R SL}] [list $memory_lib]] {
  read_liberty $lib
}
if {$level eq "wave_merger"} {
  foreach partition $partitions {
    set view build/$partition/${partition}_SS.lib
    if {![file exists $view]} {
      result FAIL clocks "$view missing"
      exit 1
    }
    read_liberty $view
  }
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set values {}
  set unset 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unset
    } else {
      lappend values $arrival
    }
  }
  if {![llength $values] || $unset} {
    result FAIL clocks "$name: [llength $values] leaves with an arrival, $unset without"
    continue
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  result PASS clocks [format "%s: %d leaves, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $name [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Static IR drop, the level's share and, at the top, the sum of the levels
# Drops add along the path from a bump to a cell, so the top's grid and the
# worst partition's add up.
proc ir_drop {name} {
  global ir_reports
  set report $ir_reports/$name/report.json
  if {![file exists $report]} {
    return [list "" "$report missing"]
  }
  set script {
import json, sys
report = json.load(open(sys.argv[1]))
ir = report.get("checks", {}).get("ir", {})
figure = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
if isinstance(figure, dict):
    figure = figure.get("value")
if ir.get("status") not in ("pass", "fail", "open") or figure is None:
    print("none", ir.get("status", "not run"))
else:
    print(float(figure), ir["status"])
  }
  if {[catch {exec python3 -c $script $report} output]} {
    return [list "" "$report not read: $output"]
  }
  lassign $output figure status
  if {$figure eq "none"} {
    return [list "" "$report has no IR figure (check $status)"]
  }
  return [list $figure ""]
}

set levels [list $level]
if {$level eq "wave_merger"} {
  set levels [concat $partitions [list wave_merger]]
}
set drops {}
foreach name $levels {
  lassign [ir_drop $name] figure problem
  set share [dict get $ir_share_pct $name]
  if {$figure eq ""} {
    result FAIL ir "$name: $problem"
    continue
  }
  dict set drops $name $figure
  set detail [format "%s: %.2f%%, at most %.1f%%" $name $figure $share]
  if {$figure > $share} {
    result FAIL ir $detail
  } else {
    result PASS ir $detail
  }
}
if {$level eq "wave_merger" && [dict size $drops] == [llength $levels]} {
  set worst [tcl::mathfunc::max {*}[lmap name $partitions {dict get $drops $name}]]
  set total [expr {[dict get $drops wave_merger] + $worst}]
  set detail [format "top grid and worst partition: %.2f%%, at most %.1f%%" $total $ir_total_pct]
  if {$total > $ir_total_pct} {
    result FAIL ir $detail
  } else {
    result PASS ir $detail
  }
}

exit [expr {$failures > 0}]
