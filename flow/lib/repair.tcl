# Routing layers and repair steps shared by the stages

# Signal and clock layers, and the global router's reserve on M2 and M3 and
# from M4 up, as a pair of fractions
proc set_route_layers {reserve} {
  global top_layer
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-M3 [lindex $reserve 0]
  set_global_routing_layer_adjustment M4-$top_layer [lindex $reserve 1]
}

# Threshold voltage swaps in the global route stage's setup repair, unless
# the level's routing settings turn them off with repair_vt_swap 0
proc vt_swap {} {
  global repair_vt_swap
  return [expr {[info exists repair_vt_swap] && !$repair_vt_swap ? "-skip_vt_swap" : ""}]
}

# Slew, capacitance and fanout repair, with repair_design's options. The
# functional mode holds scan_en low, which leaves its nets out, so they are
# repaired once more with the case analysis lifted: they fan out to every
# clock gate's SE pin.
proc repair_electrical {args} {
  repair_design {*}$args
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
