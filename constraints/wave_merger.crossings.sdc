# Crossings between clk and hclk, read by both modes (ps)
# Every path here ends in the first stage of a synchronizer, or in a register
# that copies data which a four-phase handshake holds still. The receiving
# clock samples it at any phase, so there is no hold check, and the delay is
# bounded by one period of clk, the faster clock, with latency ignored. Held
# data is copied no sooner than two receiving edges after its handshake
# signal reaches the first synchronizer stage, so the bound keeps the data
# well ahead of it.
set crossing_bound 943

# Handshake requests into clk
set request_stages [get_pins {u_config_crossing.u_config_request_sync.stage1*/D
    u_config_crossing.u_snapshot_request_sync.stage1*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $request_stages
set_false_path -hold -from [get_clocks hclk] -to $request_stages

# Acknowledges, core reset state and flush busy into hclk
set status_stages [get_pins {u_config_crossing.u_config_acknowledge_sync.stage1*/D
    u_config_crossing.u_snapshot_acknowledge_sync.stage1*/D u_config_crossing.u_core_reset_sync.stage1*/D
    u_config_crossing.u_flush_busy_sync.stage1*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $status_stages
set_false_path -hold -from [get_clocks clk] -to $status_stages

# Configuration held for the request, copied on clk
set held_configuration [get_cells u_config_crossing.transfer_*]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_configuration -to [get_clocks clk]
set_false_path -hold -from $held_configuration -to [get_clocks clk]

# Counters held for the snapshot, copied on hclk
set held_counters [get_cells u_config_crossing.held_*]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_counters -to [get_clocks hclk]
set_false_path -hold -from $held_counters -to [get_clocks hclk]
