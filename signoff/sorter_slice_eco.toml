include = "signoff/sorter_slice.limits.toml"
design = "build/eco/sorter_slice.json"

# The patched RTL's synthesis, and the ECO on the base's routed database
[files]
synth = "build/eco/sorter_slice/1_synth.v"
odb = "build/sorter_slice_eco/6_final.odb"
gds = "build/sorter_slice_eco/6_final.gds"

# The kit ships an empty stub, so the bench's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/sorter_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorter_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after synthesis, and the RTL drives scan_out low"

# Port budgets as the base slice's
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.010, 0.120]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.010, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
workload = "test=workload"

# Ports, pins, outline and the clock tree stay as the base left them. The
# frozen check has no item for the macros alone: the ECO stage holds every
# base cell in place but those that its repair resizes, and
# scripts/eco_count.tcl lists every cell that moved.
# The write stall count's three new flops and the grant decision's register
# join clock leaves of the tree.
[frozen]
start = "build/sorter_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_arbiter.write_stall*", "u_arbiter.read_wins"]
reason = "the write stall count's flops and the grant decision's register are new sinks on existing leaves of the tree"

# At most 300 cells added or moved, by the specification's ECO section
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
