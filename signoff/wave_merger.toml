include = "signoff/wave_merger.limits.toml"
design = "designs/wave_merger.json"

[files]
synth = "build/wave_merger/1_synth.v"
odb = "build/wave_merger/6_final.odb"
gds = "build/wave_merger/6_final.gds"

# The kit ships an empty stub, so the bench's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Hardened partitions, from their own builds
[[macro]]
name = "sorter_slice"
lef = "build/sorter_slice/sorter_slice.lef"
gds = "build/sorter_slice/6_final.gds"
lib = { slow = "build/sorter_slice/sorter_slice_SS.lib", typical = "build/sorter_slice/sorter_slice_TT.lib", fast = "build/sorter_slice/sorter_slice_FF.lib" }

[[macro]]
name = "wave_assembler"
lef = "build/wave_assembler/wave_assembler.lef"
gds = "build/wave_assembler/6_final.gds"
lib = { slow = "build/wave_assembler/wave_assembler_SS.lib", typical = "build/wave_assembler/wave_assembler_TT.lib", fast = "build/wave_assembler/wave_assembler_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wave_merger.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wave_merger.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after synthesis, and the RTL drives their scan_out bits low"

# AHB reset, synchronous to hclk like the bus
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# Core reset: asserted at any time, released by the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset; the reset synchronizer releases it on clk"

# Four-phase handshake requests from the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.config_request", "u_config_crossing.snapshot_request"]
reason = "configuration and snapshot requests, held until acknowledged"

# Acknowledges and flush busy back to the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.config_acknowledge_clk", "u_config_crossing.snapshot_acknowledge_clk",
        "u_flush_control.busy"]
reason = "acknowledges are held until the request falls; flush busy is a level read as STATUS"

# Core reset state, read as STATUS. Synthesis merges the equal reset
# registers of the top and the partitions under any one of their names.
[[crossing]]
scheme = "synchroniser"
from = ["*reset_n"]
to = ["u_config_crossing.u_core_reset_sync.stage1"]
reason = "the registered core reset is a level that changes only at a reset's edges"

# Configuration held still from the request to the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.transfer_*"]
reason = "copied on clk when the synchronized configuration request rises"

# Counters held still from the snapshot request to the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_*"]
reason = "copied on hclk when the synchronized snapshot acknowledge rises"

[power]
workload = "test=workload"
