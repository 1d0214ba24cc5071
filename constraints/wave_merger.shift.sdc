# Wave merger top, scan shift mode (ps, fF)

# Shift clock, 100 MHz on both clock ports
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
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

# Scan shift on, with every clock gate open and the core reset held off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port at 40% of the shift period, on the clock of its logic
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set port_budget [expr {0.4 * $shift_period}]

# North, AHB-Lite, its reset and the register block's chains 8 and 9 on hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    hresetn scan_in[8] scan_in[9]}]
set fabric_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out[8] scan_out[9]}]
set_input_delay {*}$fabric -max $port_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $port_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# West, east and the other chains on clk
set core_inputs {rast_valid rast_quad ray_valid ray_quad wave_credit scan_en scan_mode}
set core_outputs {rast_ready ray_ready wave_valid wave_first wave_last wave_data wave_header}
for {set chain 0} {$chain < 82} {incr chain} {
    if {$chain != 8 && $chain != 9} {
        lappend core_inputs "scan_in\[$chain\]"
        lappend core_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max $port_budget [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max $port_budget [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# West, core reset
# rst_n is asynchronous and reaches only the two stages of the reset
# synchronizer, which scan_mode keeps from the logic during shift. Its bound
# is that of the functional mode.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
source [file join [file dirname [info script]] wave_merger.crossings.sdc]
