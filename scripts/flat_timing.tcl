# Flat timing of the block across its levels, one corner and one mode a session

set corner $::env(CORNER)
set mode $::env(MODE)

# Final views of each level, as the flow writes them
set build_dir build
if {[info exists ::env(FLAT_BUILD)]} {
  set build_dir $::env(FLAT_BUILD)
}
set levels {wave_merger sorter_slice wave_assembler}
set partitions {
  u_slice_0 sorter_slice
  u_slice_1 sorter_slice
  u_slice_2 sorter_slice
  u_slice_3 sorter_slice
  u_assembler wave_assembler
}
proc netlist_of {level} {
  global build_dir
  return $build_dir/$level/6_final.v
}
proc spef_of {level} {
  global build_dir corner
  return $build_dir/$level/6_final_$corner.spef
}
set sdc constraints/wave_merger.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}

# A few drivers may stay unannotated where a netlist writer and an extractor
# disagree on a tie or a feedthrough. More than that means a SPEF that does not
# belong to its netlist.
set unannotated_max 10

set failures 0
proc result {status check detail} {
  global failures corner mode
  puts "$status flat-timing $corner $mode $check: $detail"
  if {$status ne "PASS"} {
    incr failures
  }
}
proc give_up {detail} {
  result FAIL inputs $detail
  exit 1
}

# Inputs present
if {$corner ni {SS FF}} {
  give_up "unknown corner $corner"
}
set inputs [list $sdc]
foreach level $levels {
  lappend inputs [netlist_of $level] [spef_of $level]
}
foreach file $inputs {
  if {![file exists $file]} {
    give_up "$file missing"
  }
}

# Kit Liberty of the corner, with SLVT where a netlist uses it
source flow/lib/platform.tcl
set flavours {L R}
foreach level $levels {
  set handle [open [netlist_of $level]]
  set text [read $handle]
  close $handle
  if {[string first _ASAP7_75t_SL $text] >= 0} {
    lappend flavours SL
    break
  }
}
foreach lib [concat [corner_libs $corner $flavours] [list $memory_lib]] {
  if {![file exists $lib]} {
    give_up "$lib missing"
  }
  read_liberty $lib
}

# Netlists linked flat, with the partitions as modules of the top
foreach level $levels {
  read_verilog [netlist_of $level]
}
# A missing module leaves no network rather than an error from the link
if {[catch {link_design -no_black_boxes wave_merger} message] ||
    [catch {get_cells -quiet *}]} {
  give_up "link: wave_merger not linked, a module is missing (see the warnings above)"
}
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    give_up "$instance is not linked to the $level netlist"
  }
}

# Parasitics of every partition copy and of the top
foreach {instance level} $partitions {
  if {[catch {read_spef -path $instance [spef_of $level]} message]} {
    give_up "[spef_of $level] on $instance: $message"
  }
}
if {[catch {read_spef [spef_of wave_merger]} message]} {
  give_up "[spef_of wave_merger]: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc: $message"
}

# Text of a report command, for parsing
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    give_up "[lindex $args 0]: $message"
  }
  return $text
}

# Annotation
# A driver with no load, such as a tree's dummy load, has no parasitics to
# read and is only counted. A net that crosses a partition's boundary is
# annotated from the driver's side only, because each level's SPEF ends at the
# partition pin and the reader does not join the two, so the receiving side's
# wire is left out. Partition inputs are registered at the pin, so that wire is
# short, and these nets are counted apart rather than judged.
set text [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  give_up "annotation report not parsed: [string range [string trim $text] 0 200]"
}
proc instance_prefix {name} {
  if {[regexp {^(u_slice_\d|u_assembler)/} $name -> prefix]} {
    return $prefix
  }
  return top
}
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}
set section ""
set floating 0
set loaded 0
set crossing 0
set inside 0
set driver ""
set driver_crosses 0
foreach line [split $text "\n"] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set section unannotated
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    if {[instance_prefix $load] ne [instance_prefix $driver]} {
      set driver_crosses 1
    }
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "unannotated"} {
      if {[has_loads $name]} {
        incr loaded
      } else {
        incr floating
      }
    } elseif {$section eq "partial"} {
      if {$driver ne ""} {
        incr [expr {$driver_crosses ? "crossing" : "inside"}]
      }
      set driver $name
      set driver_crosses 0
    }
  } elseif {[string trim $line] ne ""} {
    give_up "annotation report line not parsed: $line"
  }
}
if {$driver ne ""} {
  incr [expr {$driver_crosses ? "crossing" : "inside"}]
}
if {$loaded + $floating != $unannotated || $crossing + $inside != $partial} {
  give_up "annotation report lists $loaded + $floating and $crossing + $inside drivers, against $unannotated and $partial"
}
set detail "$loaded unannotated and $inside partially annotated drivers, at most $unannotated_max in all;\
  $crossing partial at a partition boundary and $floating without a load not judged"
if {$loaded + $inside > $unannotated_max} {
  result FAIL parasitics $detail
} else {
  result PASS parasitics $detail
}

# Worst slack, total negative slack and violating endpoints
foreach {check delay} {setup max hold min} {
  set text [report_text report_worst_slack -$delay -digits 1]
  if {![regexp "worst slack $delay (-?\[0-9.\]+)" $text -> worst]} {
    result FAIL $check "worst slack not parsed: [string trim $text]"
    continue
  }
  set text [report_text report_tns -$delay -digits 1]
  if {![regexp "tns $delay (-?\[0-9.\]+)" $text -> tns]} {
    result FAIL $check "total negative slack not parsed: [string trim $text]"
    continue
  }
  set violating [sta::endpoint_violation_count $delay]
  set detail "worst slack $worst ps, TNS $tns ps, $violating violating endpoints"
  if {$worst < 0 || $violating > 0} {
    result FAIL $check $detail
  } else {
    result PASS $check $detail
  }
}

# Hold on the paths that cross each partition's boundary
foreach {instance level} $partitions {
  set pins [get_pins $instance/*]
  set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1]
  if {![llength $ends]} {
    result FAIL "hold across $instance" "no timed path crosses its boundary"
    continue
  }
  set end [lindex $ends 0]
  # Path objects give seconds, whatever the report unit
  set slack [format %.1f [expr {[$end slack] * 1e12}]]
  set endpoint [get_full_name [[$end path] pin]]
  set detail "worst slack $slack ps, ending at $endpoint"
  if {$slack < 0} {
    result FAIL "hold across $instance" $detail
  } else {
    result PASS "hold across $instance" $detail
  }
}

exit [expr {$failures > 0}]
