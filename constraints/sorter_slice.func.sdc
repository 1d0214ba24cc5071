# Sorter slice, functional mode (ps, fF)

# Core clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has one typical view for every corner, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan shift off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The driver is left out while the flow writes the partition's Liberty view,
# because write_timing_model would add its delay to every arc of the view.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every partition port but rst_n is a flop at the pin on both sides. At SS a
# hop costs about 120 ps on the driving side (clock to QN and the port
# buffer), a few ps of channel, and 100 ps on the receiving side (port
# buffer, setup and the hold buffers that the margin below asks for). Of the
# 915 ps left after uncertainty, each side gets 395 ps and the channel 125
# ps, so the outside delay of a port is 520 ps in both directions. The
# receiving side's -min allows 30 ps for the skew and OCV between two trees
# built apart, less 20 ps of the driving pin register's clock to QN, which
# is at least 26.7 ps at FF with the early derate. Hold is repaired at
# this slice's own port registers against the remaining 10 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 520
set hold_margin 10

# West, quads from the top and credits back
set_input_delay {*}$outside -max $port_budget [get_ports {in_rast_* in_ray_*}]
set_input_delay {*}$outside -min -$hold_margin [get_ports {in_rast_* in_ray_*}]
set_output_delay {*}$outside -max $port_budget [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# West, configuration and count from the top
set_input_delay {*}$outside -max $port_budget [get_ports cfg_timeout]
set_input_delay {*}$outside -min -$hold_margin [get_ports cfg_timeout]
set_output_delay {*}$outside -max $port_budget [get_ports count_complete]
set_output_delay {*}$outside -min 0 [get_ports count_complete]

# West, reset from the top
# rst_n drives every synchronous reset and clock gate enable here with no pin
# register. Its source is a register of its own in the top, beside this pin,
# so outside lie only that register's clock to QN (74 ps at SS with 4 fF on
# QN), at most 20 um of wire from its driver to the pin (13 ps into 18 fF),
# and 30 ps for the top's leaf arriving late against ours. We round the 117 ps
# up to 120 ps. The driver itself is the BUFx4 set above.
set reset_budget 120
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min -$hold_margin [get_ports rst_n]

# East, drain to the assembler
set drain_outputs [get_ports {drain_request drain_loaded drain_partial drain_shader drain_count
    drain_valid drain_first drain_last drain_data drain_flush}]
set_input_delay {*}$outside -max $port_budget [get_ports drain_grant]
set_input_delay {*}$outside -min -$hold_margin [get_ports drain_grant]
set_output_delay {*}$outside -max $port_budget $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# South, scan at 40% of the period
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
