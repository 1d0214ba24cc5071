# Reports of a placed level at the loaded corner

proc report_placed {prefix} {
  estimate_parasitics -placement

  # Timing
  set file $prefix.timing.rpt
  tee -quiet -file $file {report_worst_slack -max -digits 1}
  tee -quiet -append -file $file {report_tns -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 10 -format summary}
  tee -quiet -append -file $file {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  # Area and cells
  tee -quiet -file $prefix.area.rpt {report_design_area}
  tee -quiet -append -file $prefix.area.rpt {report_cell_usage -verbose}

  # Quick global route for congestion
  global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $prefix.congestion.rpt
}
