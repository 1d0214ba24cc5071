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

# Joined parasitics and Liberty copies of this session
set work_dir build/flat_timing
if {[info exists ::env(FLAT_WORK)]} {
  set work_dir $::env(FLAT_WORK)
}
file mkdir $work_dir

# A few drivers may stay unannotated where a netlist writer and an extractor
# disagree on a tie or a feedthrough. More than that means a SPEF that does not
# belong to its netlist.
set unannotated_max 10

# Worst paths listed for each check
set listed_paths 5

set check_name "flat-timing $corner $mode"
source scripts/result.tcl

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
set libs [concat [corner_libs $corner $flavours] [list $memory_lib]]
foreach lib $libs {
  if {![file exists $lib]} {
    give_up "$lib missing"
  }
}

# The kit's clock gates carry a condition (ENA or SE) on their clock arc, and
# with SE held at 1 the timer passes no clock through them: the shift mode
# then timed 10,602 of about 81,000 endpoints. We read the sequential cells
# from a copy without that condition, as sign-off does.
set gate_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach lib $libs {
  if {![string match *_SEQ_* $lib]} {
    read_liberty $lib
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set gates [regexp -all {cell \(ICG} $text]
  set freed [regsub -all $gate_condition $text {\1} text]
  if {$freed != $gates} {
    give_up "$lib: $freed of $gates clock gates had the expected condition on their clock arc"
  }
  set copy $work_dir/$mode-[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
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

# Parasitics across the partition boundaries
# The timer keeps one parasitic network for each net of the flat design, and
# a net through a partition pin is one net there, so the SPEF read last
# replaces the other levels' parts of it: a partition's output buffer then
# drives none of the top's wire. We join the parts of every such net at the
# partition pins, with coupling taken to ground as the reader does, and read
# the joined nets last.
proc spef_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {key value} {*DIVIDER / *DELIMITER :} {
    if {![regexp "\n\\$key (\\S+)" $text -> found] || $found ne $value} {
      give_up "$file: $key is not $value"
    }
  }
  return $text
}
proc spef_units {text} {
  regexp -all -inline -line {^\*[TCRL]_UNIT .*$} $text
}
proc spef_names {text} {
  set start [string first "\n*NAME_MAP" $text]
  set end [string first "\n*D_NET " $text]
  set names [dict create]
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $start $end]] {
    dict set names $index $name
  }
  return $names
}
proc spef_net {text start file} {
  set end [string first "\n*END" $text $start]
  if {$end < 0} {
    give_up "$file: a net at byte $start has no *END"
  }
  set section header
  set net [dict create conns {} caps {} resistors {}]
  foreach line [split [string range $text $start $end] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      "" {}
      *D_NET {
        dict set net name [lindex $fields 1]
      }
      *CONN - *CAP - *RES {
        set section [lindex $fields 0]
      }
      *I - *P {
        dict lappend net conns [lrange $fields 0 2]
      }
      default {
        if {$section eq "*CAP" && [llength $fields] in {3 4}} {
          dict lappend net caps [lrange $fields 1 end]
        } elseif {$section eq "*RES" && [llength $fields] == 4} {
          dict lappend net resistors [lrange $fields 1 end]
        } else {
          give_up "$file: SPEF line not parsed: $line"
        }
      }
    }
  }
  return $net
}

set top_file [spef_of wave_merger]
set top_text [spef_text $top_file]
set top_names [spef_names $top_text]
set header [string range $top_text 0 [string first "\n*NAME_MAP" $top_text]]
set partition_index [dict create]
dict for {index name} $top_names {
  if {[dict exists $partitions $name]} {
    dict set partition_index $index $name
  }
}
if {[dict size $partition_index] != [dict size $partitions]} {
  give_up "$top_file names [dict size $partition_index] of the [dict size $partitions] partition copies"
}

# Each partition level's nets at its ports
set port_nets [dict create]
foreach level [lsort -unique [dict values $partitions]] {
  set file [spef_of $level]
  set text [spef_text $file]
  if {[spef_units $text] ne [spef_units $top_text]} {
    give_up "$file: units differ from $top_file"
  }
  dict set port_nets $level names [spef_names $text]
  foreach match [regexp -all -indices -inline {\n\*P } $text] {
    set start [string last "\n*D_NET " $text [lindex $match 0]]
    set net [spef_net $text [expr {$start + 1}] $file]
    set ports [lsearch -all -inline -index 0 [dict get $net conns] *P]
    if {[llength $ports] != 1} {
      give_up "$file: net [dict get $net name] reaches [llength $ports] ports"
    }
    dict set port_nets $level ports [lindex $ports 0 1] $net
  }
  unset text
}

# One part of a joined net: its ground caps and resistors on the joined
# net's nodes. Pins of a partition copy take its path; the partition's own
# port, and a partition pin seen from the top, become the junction node.
proc join_part {net names instance} {
  global partition_index
  upvar joined joined
  set own [string range [dict get $net name] 1 end]
  set nodes [dict create]
  foreach conn [dict get $net conns] {
    lassign $conn kind token direction
    if {$kind eq "*P" && $instance ne ""} {
      set node [junction $instance $token]
    } elseif {$kind eq "*P"} {
      set node $token
      dict lappend joined conns "*P $token $direction"
    } elseif {[regexp {^\*(\d+):(.+)$} $token -> index pin] && [dict exists $names $index]} {
      if {$instance eq "" && [dict exists $partition_index $index]} {
        set node [junction [dict get $partition_index $index] $pin]
      } else {
        set node [expr {$instance eq "" ? "" : "$instance/"}][dict get $names $index]:$pin
        dict lappend joined conns "*I $node $direction"
      }
    } else {
      give_up "SPEF pin not parsed: $token"
    }
    dict set nodes $token $node
  }
  set node_of [list apply {{nodes own token} {
    upvar joined joined
    if {[dict exists $nodes $token]} {
      return [dict get $nodes $token]
    }
    if {![regexp {^\*(\d+):(\d+)$} $token -> index number] || $index ne $own} {
      return ""
    }
    if {![dict exists $joined inner $token]} {
      dict set joined inner $token "*[dict get $joined index]:[incr ::node_count]"
    }
    return [dict get $joined inner $token]
  }} $nodes $own]
  foreach cap [dict get $net caps] {
    set value [lindex $cap end]
    set node [{*}$node_of [lindex $cap 0]]
    if {$node eq "" && [llength $cap] == 3} {
      set node [{*}$node_of [lindex $cap 1]]
    }
    if {$node eq ""} {
      give_up "SPEF cap on [dict get $net name] touches none of its nodes: $cap"
    }
    dict set joined total [expr {[dict get $joined total] + $value}]
    if {[dict exists $joined caps $node]} {
      set value [expr {[dict get $joined caps $node] + $value}]
    }
    dict set joined caps $node $value
  }
  foreach resistor [dict get $net resistors] {
    lassign $resistor from to value
    set from [{*}$node_of $from]
    set to [{*}$node_of $to]
    if {$from eq "" || $to eq ""} {
      give_up "SPEF resistor on [dict get $net name] leaves its net: $resistor"
    }
    dict lappend joined resistors "$from $to $value"
  }
  dict unset joined inner
}
proc junction {instance port} {
  upvar joined joined
  if {![dict exists $joined junctions "$instance $port"]} {
    dict set joined junctions "$instance $port" "*[dict get $joined index]:[incr ::node_count]"
  }
  return [dict get $joined junctions "$instance $port"]
}

set net_text {}
set name_map {}
set joined_count 0
set pins_inside 0
set pins_outside 0
foreach match [regexp -all -indices -inline {\n\*D_NET } $top_text] {
  set start [expr {[lindex $match 0] + 1}]
  set end [string first "\n*CAP" $top_text $start]
  set conns [string range $top_text $start $end]
  set reaches 0
  dict for {index instance} $partition_index {
    if {[regexp "\n\\*I \\*$index:" $conns]} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    continue
  }
  set net [spef_net $top_text $start $top_file]
  set ::node_count 0
  set joined [dict create index [incr joined_count] total 0 conns {} caps {} resistors {} junctions {}]
  join_part $net $top_names ""
  dict for {key node} [dict get $joined junctions] {
    lassign $key instance port
    set level [dict get $partitions $instance]
    if {![dict exists $port_nets $level ports $port]} {
      incr pins_outside
      continue
    }
    incr pins_inside
    join_part [dict get $port_nets $level ports $port] [dict get $port_nets $level names] $instance
  }
  set name [dict get $net name]
  if {[regexp {^\*(\d+)$} $name -> index] && [dict exists $top_names $index]} {
    set name [dict get $top_names $index]
  }
  lappend name_map "*$joined_count $name"
  append net_text "\n*D_NET *$joined_count [format %.6g [dict get $joined total]]\n*CONN\n"
  append net_text [join [dict get $joined conns] "\n"] "\n*CAP\n"
  set count 0
  dict for {node value} [dict get $joined caps] {
    append net_text "[incr count] $node [format %.6g $value]\n"
  }
  append net_text "*RES\n"
  set count 0
  foreach resistor [dict get $joined resistors] {
    append net_text "[incr count] $resistor\n"
  }
  append net_text "*END\n"
}
set joined_file $work_dir/boundary_${corner}_$mode.spef
set handle [open $joined_file w]
puts -nonewline $handle $header
puts $handle "*NAME_MAP\n[join $name_map \n]"
puts -nonewline $handle $net_text
close $handle
unset top_text port_nets net_text
if {!$joined_count} {
  give_up "$top_file: no net reaches a partition pin"
}
if {[catch {read_spef $joined_file} message]} {
  give_up "$joined_file: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc: $message"
}

# The partitions' memories have one typical view for every corner and take
# 10% each way in their own constraints, which the top's do not carry
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
# read and is only counted.
set text [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  give_up "annotation report not parsed: [string range [string trim $text] 0 200]"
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
set listed 0
foreach line [split $text "\n"] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set section unannotated
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "unannotated"} {
      if {[has_loads $name]} {
        incr loaded
      } else {
        incr floating
      }
    } elseif {$section eq "partial"} {
      incr listed
    }
  } elseif {[string trim $line] ne ""} {
    give_up "annotation report line not parsed: $line"
  }
}
if {$loaded + $floating != $unannotated || $listed != $partial} {
  give_up "annotation report lists $loaded + $floating and $listed drivers, against $unannotated and $partial"
}
set detail "$loaded unannotated and $partial partially annotated drivers, at most $unannotated_max in all;\
  $joined_count nets joined across the partition pins ($pins_inside pins, $pins_outside with no net inside);\
  $floating without a load not judged"
if {$loaded + $partial > $unannotated_max} {
  result FAIL parasitics $detail
} else {
  result PASS parasitics $detail
}

# Slew at the partitions' cells that the top's wires drive. Neither level's
# own run sees it, since the partition drives its pins from a BUFx4 and its
# timing view gives them no limit and takes no slew into its input checks.
set boundary_loads [dict create]
foreach {instance level} $partitions {
  foreach pin [get_pins -quiet $instance/* -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $pin]]
    if {![llength $net]} {
      give_up "[get_full_name $pin] has no net inside $instance"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict set boundary_loads [get_full_name $load] 1
    }
  }
}
set text [report_text report_check_types -max_slew -violators -digits 1]
set over 0
set worst_slew 0
set worst_pin ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)\s*$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    give_up "slew report line not parsed: $line"
  }
  if {[dict exists $boundary_loads $name]} {
    incr over
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin "$name ($slew ps against $limit ps)"
    }
  }
}
if {![dict size $boundary_loads]} {
  result FAIL "partition pin slew" "no cell inside a partition is driven from the top"
} elseif {$over} {
  result FAIL "partition pin slew" "$over of [dict size $boundary_loads] cells driven from the top over their limit, worst $worst_pin"
} else {
  result PASS "partition pin slew" "[dict size $boundary_loads] cells driven from the top within their limits"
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

# Worst paths by where they run
# A path is inside a level copy when its startpoint, its endpoint and every
# pin between them are in that copy, and crosses the boundary of every
# partition copy that it touches otherwise. Path objects give seconds.
proc place_of {name} {
  if {[regexp {^(u_slice_\d|u_assembler)/} $name -> instance]} {
    return $instance
  }
  return wave_merger
}

# A path as plain values: its slack, the copies that its data path touches,
# its startpoint and the launching clock pin, its endpoint and the capture
# clock's arrival. Path objects do not outlive the next timing query.
proc path_record {end} {
  set start [get_full_name [get_property $end startpoint]]
  set places {}
  set clock_pin ""
  set pins [[$end path] pins]
  for {set at 0} {$at < [llength $pins]} {incr at} {
    set name [get_full_name [lindex $pins $at]]
    lappend places [place_of $name]
    if {$name eq $start} {
      if {$at + 1 < [llength $pins] && [get_property [lindex $pins $at+1] is_clock]} {
        set clock_pin [get_full_name [lindex $pins $at+1]]
      }
      break
    }
  }
  list [expr {[$end slack] * 1e12}] [lsort -unique $places] $start $clock_pin \
    [get_full_name [$end pin]] [expr {[$end target_clk_delay] * 1e12}] [$end min_max]
}
proc path_text {record} {
  lassign $record slack places start clock_pin finish capture delay
  if {[llength $places] == 1} {
    set where "inside $places"
  } else {
    set where "across [join [lsearch -all -inline -not $places wave_merger] { and }]"
  }
  set text [format "slack %.1f ps %s, from %s" $slack $where $start]
  if {$clock_pin ne ""} {
    append text [format " (clock at %.1f ps)" [get_property [get_pins $clock_pin] arrival_${delay}_rise]]
  }
  append text [format " to %s (clock at %.1f ps)" $finish $capture]
  return $text
}
proc paths {args} {
  if {[catch {find_timing_paths {*}$args} ends]} {
    give_up "find_timing_paths $args: $ends"
  }
  return [lsort -real -index 0 [lmap end $ends {path_record $end}]]
}
proc judge {check records empty} {
  if {![llength $records]} {
    result FAIL $check $empty
  } elseif {[lindex $records 0 0] < 0} {
    result FAIL $check [path_text [lindex $records 0]]
  } else {
    result PASS $check [path_text [lindex $records 0]]
  }
}

# Level copies, as the cells and ports that paths start and end at
set places [list wave_merger [concat [get_cells -filter "is_hierarchical==0" *] [all_inputs] [all_outputs]]]
foreach {instance level} $partitions {
  lappend places $instance [get_cells $instance/*]
}
set paths_inside 20

foreach {check delay} {setup max hold min} {
  puts "Worst $check paths, $corner $mode"
  foreach record [lrange [paths -path_delay $delay -group_path_count $listed_paths \
      -endpoint_path_count 1] 0 [expr {$listed_paths - 1}]] {
    puts "  [path_text $record]"
  }

  # Inside each level copy, taking the worst path that stays inside
  foreach {place objects} $places {
    set inside [lsearch -all -inline -index 1 -exact [paths -path_delay $delay -from $objects -to $objects \
      -group_path_count $paths_inside -endpoint_path_count 1] $place]
    judge "$check inside $place" $inside "none of the worst $paths_inside paths from and to it stays inside"
  }

  # Across each partition copy's boundary
  foreach {instance level} $partitions {
    judge "$check across $instance" [paths -path_delay $delay -through [get_pins $instance/*] \
      -group_path_count 1 -endpoint_path_count 1] "no timed path crosses its boundary"
  }
}

exit [expr {$failures > 0}]
