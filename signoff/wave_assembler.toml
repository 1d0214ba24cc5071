include = "signoff/wave_assembler.limits.toml"
design = "designs/wave_assembler.json"

[files]
synth = "build/wave_assembler/1_synth.v"
odb = "build/wave_assembler/6_final.odb"
gds = "build/wave_assembler/6_final.gds"

# The kit ships an empty stub, so the bench's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/wave_assembler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wave_assembler.shift.sdc"]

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

# East ports, which reach the block's pins through the top's port buffers:
# the block's 380 ps and 70 ps for the top's part
[[timing.port]]
name = ["wave_*"]
modes = ["func"]
input_ns = [-0.010, 0.450]
output_ns = [0.0, 0.450]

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

# Header bits 63 to 21 are zero by the interface
[[allow]]
what = "constant_output"
names = [
  "wave_header[21]", "wave_header[22]", "wave_header[23]", "wave_header[24]", "wave_header[25]", "wave_header[26]",
  "wave_header[27]", "wave_header[28]", "wave_header[29]", "wave_header[30]", "wave_header[31]", "wave_header[32]",
  "wave_header[33]", "wave_header[34]", "wave_header[35]", "wave_header[36]", "wave_header[37]", "wave_header[38]",
  "wave_header[39]", "wave_header[40]", "wave_header[41]", "wave_header[42]", "wave_header[43]", "wave_header[44]",
  "wave_header[45]", "wave_header[46]", "wave_header[47]", "wave_header[48]", "wave_header[49]", "wave_header[50]",
  "wave_header[51]", "wave_header[52]", "wave_header[53]", "wave_header[54]", "wave_header[55]", "wave_header[56]",
  "wave_header[57]", "wave_header[58]", "wave_header[59]", "wave_header[60]", "wave_header[61]", "wave_header[62]",
  "wave_header[63]",
]
reason = "the east header's bits 63 to 21 are defined as zero"
