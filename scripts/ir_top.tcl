# Static IR drop of the top grid, each partition's power drawn along its straps

source flow/lib/platform.tcl

set database build/wave_merger/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set run build/signoff-run/wave_merger
if {[info exists ::env(SIGNOFF_RUN)]} {
  set run $::env(SIGNOFF_RUN)
}
set config signoff/wave_merger.toml
if {[info exists ::env(CONFIG)]} {
  set config $::env(CONFIG)
}
set work build/ir_top
if {[info exists ::env(IR_TOP_BUILD)]} {
  set work $::env(IR_TOP_BUILD)
}
set limits_file signoff/wave_merger.limits.toml

# Partition load: "straps" spreads each partition's power along its M5
# straps, "middle" draws it whole at the partition's terminal as the sign-off
# ir check does, for a comparison of the two on one database
set partition_load straps
if {[info exists ::env(PARTITION_LOAD)]} {
  set partition_load $::env(PARTITION_LOAD)
}

# A database that differs from the run's in a few cells still serves. Beyond
# this share of its cells, or of the table's power, the table is not its own.
set unmatched_max_pct 1.0

set check_name ir-top
source scripts/result.tcl

if {$partition_load ni {straps middle}} {
  give_up "PARTITION_LOAD is $partition_load, not straps or middle"
}

# Inputs present
set table_file $run/power/instances.tsv
set report_file $run/report.json
foreach path [list $database $table_file $report_file $config $limits_file] {
  if {![file exists $path]} {
    give_up "$path missing"
  }
}
file mkdir $work

# Limit, bump sources and the run's power figures
# The run's power check names the figure each partition was counted with,
# since the partition's own report may have been run again since.
set reader {
import json, re, sys, tomllib
limits_file, config_file, report_file = sys.argv[1:]
limit = tomllib.load(open(limits_file, "rb")).get("limits", {}).get("ir_drop_pct", "none")
print("limit", limit)
power = tomllib.load(open(config_file, "rb")).get("power", {})
for key in ("corner", "volts"):
    if key in power:
        print("unhandled", key)
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print("source", net, layer, float(x), float(y))
check = json.load(open(report_file)).get("checks", {}).get("power", {})
print("status", check.get("status", "none"))
print("total", check.get("figures", {}).get("power_mw", {}).get("value", "none"))
for note in check.get("notes", []):
    match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
    if match:
        print("partition", *match.groups())
}
if {[catch {exec python3 -c $reader $limits_file $config $report_file} settings]} {
  give_up "$limits_file, $config or $report_file not read: $settings"
}
set limit none
set sources {}
set partition_mw {}
foreach line [split $settings \n] {
  switch [lindex $line 0] {
    limit { set limit [lindex $line 1] }
    source { dict lappend sources [lindex $line 1] [lrange $line 2 4] }
    status { set power_status [lindex $line 1] }
    total { set run_mw [lindex $line 1] }
    partition { dict set partition_mw [lindex $line 1] [lindex $line 2] }
    unhandled { give_up "$config sets power.[lindex $line 1], which this check does not model" }
    default { give_up "unexpected line from the reader: $line" }
  }
}
if {![string is double -strict $limit]} {
  give_up "no ir_drop_pct in $limits_file"
}
if {$power_status ne "pass" || ![string is double -strict $run_mw]} {
  give_up "$report_file: power check $power_status, total $run_mw"
}

# Supply of the typical corner, at which the run took the power
set supply ""
set typical_lib [lindex [corner_libs TT R] 0]
catch {
  regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} [exec zcat $typical_lib] -> supply
}
if {![string is double -strict $supply] || $supply <= 0} {
  give_up "no VDD voltage_map in $typical_lib"
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances
# The platform gives each layer's resistance per micron of its least width,
# and none for M8 and M9, which take M7's.
set handle [open $platform/setRC.tcl]
set text [read $handle]
close $handle
set resistances {}
foreach {- kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $text] {
  set width [expr {$kind eq "layer" ? [[$tech findLayer $name] getWidth] / double($dbu) : 1.0}]
  dict set resistances $name [expr {$kohms * 1e3 * $width}]
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V8} {
  if {![dict exists $resistances $name]} {
    give_up "$platform/setRC.tcl gives no resistance for $name"
  }
}
dict set resistances M8 [dict get $resistances M7]
dict set resistances M9 [dict get $resistances M7]
dict for {name ohms} $resistances {
  [$tech findLayer $name] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Bump sources become the only pins of each net
# A source is a square as wide as the wire it sits on, centred on its point.
proc wire_under {boxes x y} {
  foreach box $boxes {
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return $box
    }
  }
  return ""
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![dict exists $sources $net_name]} {
    give_up "no sources for $net_name in $config"
  }
  set wire($net_name) [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire($net_name) [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend wires [[$box getTechLayer] getName] $box
      }
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach source [dict get $sources $net_name] {
    lassign $source layer_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set box ""
    if {[dict exists $wires $layer_name]} {
      set box [wire_under [dict get $wires $layer_name] $x $y]
    }
    if {$box eq ""} {
      give_up [format "%s source at (%.3f, %.3f) on %s touches no %s wire" \
        $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer_name $net_name]
    }
    set half [expr {min([$box getDX], [$box getDY]) / 2}]
    odb::dbBox_create $pin [$box getTechLayer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# Top cells' power from the run's table
set table [open $table_file]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  give_up "$table_file: unexpected header"
}
set power {}
set table_watts 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $watts]} {
    give_up "$table_file: unparsed line: $line"
  }
  dict set power [lindex $fields 0] $watts
  set table_watts [expr {$table_watts + $watts}]
}
close $table

set cells 0
set missing 0
set matched_watts 0.0
set partitions {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $partition_mw $master_name]} {
      give_up "$name ($master_name) has no power figure in $report_file"
    }
    dict set partitions $name $master_name
    continue
  }
  incr cells
  if {![dict exists $power $name]} {
    incr missing
    continue
  }
  set watts [dict get $power $name]
  set matched_watts [expr {$matched_watts + $watts}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
set missing_pct [expr {100.0 * $missing / max($cells, 1)}]
set unmatched_pct [expr {100.0 * ($table_watts - $matched_watts) / max($table_watts, 1e-12)}]
set detail [format "%d of %d top cells not in the table (%.2f%%), %.2f%% of its %.2f mW not in the database, at most %.1f%% each" \
  $missing $cells $missing_pct $unmatched_pct [expr {$table_watts * 1e3}] $unmatched_max_pct]
if {$cells == 0 || $missing_pct > $unmatched_max_pct || $unmatched_pct > $unmatched_max_pct} {
  give_up $detail
}
result INFO power $detail

# The table gives partitions no power, so with their figures it must add up
# to the run's total. The figures are rounded to 0.01 mW.
set sum_mw [expr {$table_watts * 1e3}]
dict for {name master_name} $partitions {
  set sum_mw [expr {$sum_mw + [dict get $partition_mw $master_name]}]
}
if {abs($sum_mw - $run_mw) > 0.005 * [dict size $partitions] + 1e-6} {
  give_up [format "table and partitions add up to %.3f mW, the run's total is %.3f mW" $sum_mw $run_mw]
}

# Whole partitions at their terminals
# The solver ties each partition's terminal to the middle of every one of its
# M5 pin straps and draws the partition's whole power there.
set load_count {}
if {$partition_load eq "middle"} {
  dict for {name master_name} $partitions {
    set mw [dict get $partition_mw $master_name]
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] [expr {$mw * 1e-3}]
    result INFO power [format "%s: %.2f mW at its terminal" $name $mw]
  }
  foreach net_name {VDD VSS} {
    dict set load_count $net_name [dict size $partitions]
  }
}

if {$partition_load eq "straps"} {
  # Partition straps as wires of the top
  # A partition's cells draw their current from its M5 straps wherever its M2
  # rails cross them, one rail of each net every second row, so its power is
  # spread evenly over points at that pitch along every strap. Its supply
  # terminals are disconnected, because the solver would otherwise tie all its
  # straps together at one point and draw the whole current there.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set load_pitch [expr {2 * $row_height}]
  set loads {}
  set load_widths {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    dict for {name master_name} $partitions {
      set inst [$block findInst $name]
      if {[$inst getOrient] ne "R0"} {
        give_up "$name is placed [$inst getOrient], only R0 is handled"
      }
      lassign [$inst getOrigin] origin_x origin_y
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate getNet] eq $net} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        give_up "$name has no terminal on $net_name"
      }

      set points {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          set x0 [expr {[$geometry xMin] + $origin_x}]
          set y0 [expr {[$geometry yMin] + $origin_y}]
          set x1 [expr {[$geometry xMax] + $origin_x}]
          set y1 [expr {[$geometry yMax] + $origin_y}]
          if {[$layer getName] ne "M5" || $x1 - $x0 >= $y1 - $y0} {
            give_up "$name: $net_name pin shape on [$layer getName] is not a vertical M5 strap"
          }
          odb::dbSBox_create $wire($net_name) $layer $x0 $y0 $x1 $y1 STRIPE
          set width [expr {$x1 - $x0}]
          dict set load_widths ${net_name}_$width [list $net_name $width]
          for {set y [expr {$y0 + $load_pitch / 2}]} {$y < $y1} {incr y $load_pitch} {
            lappend points [list $x0 $y $width]
          }
        }
      }
      $iterm disconnect
      if {![llength $points]} {
        give_up "$name has no $net_name strap"
      }
      dict set loads $net_name $name $points
    }
  }

  # Load cells, one for each rail and strap width, with a short M5 pin
  # They come from a LEF of their own, since the solver takes current only at
  # instance terminals.
  set lef_file $work/ir_loads.lef
  set lef [open $lef_file w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  dict for {key load} $load_widths {
    lassign $load net_name width
    set microns [expr {double($width) / $dbu}]
    set height [expr {double($row_height) / $dbu}]
    puts $lef "MACRO ir_load_$key\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $microns BY $height ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT\n      LAYER M5 ;\n        RECT 0 [expr {0.4 * $height}] $microns [expr {0.6 * $height}] ;"
    puts $lef "    END\n  END $net_name\nEND ir_load_$key"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $lef_file

  dict for {net_name by_partition} $loads {
    set net [$block findNet $net_name]
    dict set load_count $net_name 0
    dict for {name points} $by_partition {
      set mw [dict get $partition_mw [dict get $partitions $name]]
      set share [expr {$mw * 1e-3 / [llength $points]}]
      set index 0
      foreach point $points {
        lassign $point x y width
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster ir_load_${net_name}_$width] \
          ir_load_${name}_${net_name}_$index]
        $cell setOrigin $x [expr {$y - $row_height / 2}]
        $cell setPlacementStatus FIRM
        [$cell findITerm $net_name] connect $net
        psm::set_inst_power $cell [sta::cmd_scene] $share
        incr index
      }
      dict incr load_count $net_name $index
      if {$net_name eq "VDD"} {
        result INFO power [format "%s: %.2f mW over %d points a rail" $name $mw $index]
      }
    }
  }
}

# Each rail solved, with every terminal's voltage read back
proc load_partition {name} {
  global partitions
  if {[dict exists $partitions $name]} {
    return $name
  }
  if {[regexp {^ir_load_(.+)_(VDD|VSS)_[0-9]+$} $name -> partition]} {
    return $partition
  }
  return ""
}
proc place_of {name x y} {
  set at [format "(%.3f, %.3f) um" $x $y]
  set partition [load_partition $name]
  if {$partition eq $name} {
    return "at the terminal of $partition $at"
  }
  if {$partition ne ""} {
    return "on the straps of $partition at $at"
  }
  return "at $name $at"
}
foreach net_name {VDD VSS} {
  set voltages $work/$net_name.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages} message]} {
    give_up "$net_name: analyze_power_grid stopped: $message"
  }
  if {![file exists $voltages]} {
    give_up "$net_name: the solver wrote no voltages"
  }

  set worst {-1 "" "" ""}
  set top_worst {-1 "" "" ""}
  set partition_worst {}
  set loads_read 0
  set file [open $voltages]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      give_up "$voltages: unparsed line: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set place [list $drop $name $x $y]
    if {$drop > [lindex $worst 0]} {
      set worst $place
    }
    set partition [load_partition $name]
    if {$partition ne ""} {
      incr loads_read
      if {![dict exists $partition_worst $partition] || $drop > [lindex [dict get $partition_worst $partition] 0]} {
        dict set partition_worst $partition $place
      }
    } elseif {$drop > [lindex $top_worst 0]} {
      set top_worst $place
    }
  }
  close $file
  if {$loads_read != [dict get $load_count $net_name]} {
    give_up "$voltages: $loads_read of [dict get $load_count $net_name] strap points have a voltage"
  }

  # Worst drop of the rail, then at the top's cells and each partition's straps
  lassign $worst drop name x y
  set pct [expr {100.0 * $drop / $supply}]
  set detail [format "%.2f mV, %.2f%% of %.2f V %s, at most %.1f%%" \
    [expr {$drop * 1e3}] $pct $supply [place_of $name $x $y] $limit]
  if {$pct > $limit} {
    result FAIL $net_name $detail
  } else {
    result PASS $net_name $detail
  }
  foreach place [concat [list $top_worst] [lsort -index 1 [dict values $partition_worst]]] {
    lassign $place drop name x y
    if {$drop < 0} {
      continue
    }
    result INFO $net_name [format "%.2f%% %s" [expr {100.0 * $drop / $supply}] [place_of $name $x $y]]
  }
}

exit [expr {$failures > 0}]
