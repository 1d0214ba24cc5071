# Top reports: the partitions' reset hops and clock balance

# Setup slack at each partition's rst_n pin, with the distance from the pin
# to its driver and to the reset register behind it
proc report_partition_resets {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm rst_n]
    lassign [$pin getAvgXY] found x y
    set driver [[$pin getNet] getFirstOutput]
    set register [[[[[$driver getInst] findITerm A] getNet] getFirstOutput] getInst]
    set distances {}
    foreach item [list [$driver getInst] $register] {
      set box [$item getBBox]
      lappend distances [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + \
        abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    }
    set slack [get_property [get_pins [$inst getName]/rst_n] slack_max]
    puts [format "%-12s rst_n slack %6.1f ps, driver %s (%s) %.1f um, register %s %.1f um" \
      [$inst getName] $slack [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [lindex $distances 0] [$register getName] [lindex $distances 1]]
  }
}

# Arrival at the top's own leaves on clk and at each partition's clock pin,
# late at SS and early at FF. The partition's leaves follow its pin by its
# own insertion delay.
proc report_partition_clocks {} {
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set values {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $::blackboxes} {
        lappend values [get_property $pin $property]
      }
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s top leaves %d: min %.1f mean %.1f max %.1f skew %.1f ps" $corner \
      [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set arrival [get_property [get_pins [$inst getName]/clk] $property]
        puts [format "%s %s/clk: %.1f ps, %.1f ps ahead of the top's mean leaf" $corner \
          [$inst getName] $arrival [expr {$mean - $arrival}]]
      }
    }
  }
}

# Both reports into one file beside the stage's others
proc report_top {prefix} {
  tee -quiet -file $prefix.partitions.rpt {report_partition_resets}
  tee -quiet -append -file $prefix.partitions.rpt {report_partition_clocks}
}
