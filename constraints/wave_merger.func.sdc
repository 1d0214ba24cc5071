# Wave merger top, functional mode (ps, fF)

# Core clock
set core_period 943
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, asynchronous to clk
set fabric_period 2000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift and test mode off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# The driver is left out while the flow writes the block's Liberty view,
# because write_timing_model would add its delay to every arc of the view.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The partitions' timing views give their input pins no slew limit, so the
# top's wires into them are held to the cells' 320 ps here. Without it the
# sixth pass drove slice 0's ray quad pins at up to 1,115 ps.
set_max_transition 320 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West, raster quads
set_input_delay {*}$core -max 425 [get_ports {rast_valid rast_quad}]
set_input_delay {*}$core -min 0 [get_ports {rast_valid rast_quad}]
set_output_delay {*}$core -max 425 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# West, ray returns from the far neighbour
set_input_delay {*}$core -max 470 [get_ports {ray_valid ray_quad}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_quad}]
set_output_delay {*}$core -max 470 [get_ports ray_ready]
set_output_delay {*}$core -min 0 [get_ports ray_ready]

# West, core reset
# rst_n is asynchronous and reaches only the two stages of the reset
# synchronizer, which release on clk. One clk period bounds the wire so that
# both stages see the release within the same cycle or the next. Removal is
# left unchecked, since the synchronizer resolves a release at any phase.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# East, waves out and credits in
set_input_delay {*}$core -max 380 [get_ports wave_credit]
set_input_delay {*}$core -min 0 [get_ports wave_credit]
set_output_delay {*}$core -max 380 [get_ports {wave_valid wave_first wave_last wave_data wave_header}]
set_output_delay {*}$core -min 0 [get_ports {wave_valid wave_first wave_last wave_data wave_header}]

# North, AHB-Lite and its reset on hclk
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
    ahb_hwdata ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
    ahb_hwdata ahb_hready hresetn}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]

# South, scan at 40% of the period of each chain's clock
# Chains 8 and 9 belong to the register block on hclk, every other chain to
# clk. The enables are constant in this mode and take the core's budget.
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 82} {incr chain} {
    if {$chain != 8 && $chain != 9} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8] scan_out[9]}]

# The scan inputs reach only the SI pins of scan flops, which read D while
# scan_en is held at 0. The partitions' timing views keep their SI checks
# without that SE condition, so the scan inputs are not timed in this mode.
# Sign-off's equivalence of the layout with scan_en held at 0 against the
# RTL, where no scan input exists, shows that they reach no register.
set_false_path -from [get_ports scan_in*]

# Crossings between clk and hclk
source [file join [file dirname [info script]] wave_merger.crossings.sdc]
