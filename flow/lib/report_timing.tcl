# Reports after the clock tree, at both corners

# Clock arrival at the register leaves and the macro clock pins: late at SS
# (the largest of the corners) and early at FF (the smallest). The spread of
# the leaves is the skew that matters here, since report_clock_skew also
# counts the launch and capture pairs that have no path between them.
proc report_arrivals {} {
  set leaves {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend leaves $pin
    }
  }
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set values {}
    foreach pin $leaves {
      lappend values [get_property $pin $property]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s leaves %d: min %.1f mean %.1f max %.1f skew %.1f ps" $corner \
      [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    foreach pin $macros {
      set arrival [get_property $pin $property]
      puts [format "%s macro %s: %.1f ps, %.1f ps ahead of the mean leaf" $corner \
        [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
  }
}

proc report_clock_tree {prefix} {
  set file $prefix.clock.rpt
  tee -quiet -file $file {report_arrivals}
  tee -quiet -append -file $file {report_clock_latency -digits 1}
  tee -quiet -append -file $file {report_worst_slack -max -digits 1}
  tee -quiet -append -file $file {report_tns -max -digits 1}
  tee -quiet -append -file $file {report_worst_slack -min -digits 1}
  tee -quiet -append -file $file {report_tns -min -digits 1}
}

# Timing at both corners, hold buffers, area and cells after repair
proc report_repaired {prefix} {
  set file $prefix.timing.rpt
  tee -quiet -file $file {report_checks -path_delay max -scenes SS -group_path_count 10 -format summary}
  tee -quiet -append -file $file {report_checks -path_delay min -scenes FF -group_path_count 10 -format summary}
  tee -quiet -append -file $file {report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
  }
  tee -quiet -file $prefix.area.rpt [list puts "Hold buffers: $holds"]
  tee -quiet -append -file $prefix.area.rpt {report_design_area}
  tee -quiet -append -file $prefix.area.rpt {report_cell_usage -verbose}
}

# Picture of the whole die as the GUI shows it, at most pixels wide
proc save_die_image {file pixels} {
  set die [[ord::get_db_block] getDieArea]
  set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set width [expr {round($pixels * min(1.0, double([$die dx]) / [$die dy]))}]
  save_image -area $area -width $width $file
}

# Global-route congestion picture, in a session with the GUI
proc congestion_picture {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_die_image $file 400
}
