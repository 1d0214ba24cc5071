include = "signoff/sorter_slice.limits.toml"
design = "designs/sorter_slice.json"

[files]
synth = "build/sorter_slice/1_synth.v"
odb = "build/sorter_slice/6_final.odb"
gds = "build/sorter_slice/6_final.gds"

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

# Scan ports, as at the top
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Reset from the top's register beside the pin, with no pin register here
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.010, 0.120]

# Partition ports: flop to flop across the channel, 520 ps outside in both
# directions, and a 10 ps hold margin for two trees built apart
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.010, 0.520]
output_ns = [0.0, 0.520]

# Functional ports during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The top's flops and clock buffers drive these pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
workload = "test=workload"
