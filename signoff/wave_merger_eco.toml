include = "signoff/wave_merger.limits.toml"
design = "build/eco/wave_merger.json"

# The top's own flow, run on the ECO slice's views
[files]
synth = "build/wave_merger_eco/1_synth.v"
odb = "build/wave_merger_eco/6_final.odb"
gds = "build/wave_merger_eco/6_final.gds"

# The kit ships an empty stub, so the bench's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Hardened partitions: the ECO slice and the base assembler
[[macro]]
name = "sorter_slice"
lef = "build/sorter_slice_eco/sorter_slice.lef"
gds = "build/sorter_slice_eco/6_final.gds"
report = "build/signoff-run/sorter_slice_eco/report.json"
lib = { slow = "build/sorter_slice_eco/sorter_slice_SS.lib", typical = "build/sorter_slice_eco/sorter_slice_TT.lib", fast = "build/sorter_slice_eco/sorter_slice_FF.lib" }

[[macro]]
name = "wave_assembler"
lef = "build/wave_assembler/wave_assembler.lef"
gds = "build/wave_assembler/6_final.gds"
report = "build/signoff-run/wave_assembler/report.json"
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

# The top grid is fed only at its bump pads, about 16 um square on the M9
# straps and 50 um apart per rail, never at every strap. A pad feeds its
# strap at eight points along the strap's centre line.
# Bump pads as the base top has them, written by flow/wave_merger/bumps.tcl
# from the floorplan database, which the ECO top shares
sources.VDD = [
  ["M9", 23.980, 24.471], ["M9", 23.980, 26.471], ["M9", 23.980, 28.471], ["M9", 23.980, 30.471], ["M9", 23.980, 32.471], ["M9", 23.980, 34.471], ["M9", 23.980, 36.471], ["M9", 23.980, 38.471],
  ["M9", 23.980, 74.471], ["M9", 23.980, 76.471], ["M9", 23.980, 78.471], ["M9", 23.980, 80.471], ["M9", 23.980, 82.471], ["M9", 23.980, 84.471], ["M9", 23.980, 86.471], ["M9", 23.980, 88.471],
  ["M9", 23.980, 124.471], ["M9", 23.980, 126.471], ["M9", 23.980, 128.471], ["M9", 23.980, 130.471], ["M9", 23.980, 132.471], ["M9", 23.980, 134.471], ["M9", 23.980, 136.471], ["M9", 23.980, 138.471],
  ["M9", 23.980, 174.471], ["M9", 23.980, 176.471], ["M9", 23.980, 178.471], ["M9", 23.980, 180.471], ["M9", 23.980, 182.471], ["M9", 23.980, 184.471], ["M9", 23.980, 186.471], ["M9", 23.980, 188.471],
  ["M9", 23.980, 224.471], ["M9", 23.980, 226.471], ["M9", 23.980, 228.471], ["M9", 23.980, 230.471], ["M9", 23.980, 232.471], ["M9", 23.980, 234.471], ["M9", 23.980, 236.471], ["M9", 23.980, 238.471],
  ["M9", 23.980, 274.471], ["M9", 23.980, 276.471], ["M9", 23.980, 278.471], ["M9", 23.980, 280.471], ["M9", 23.980, 282.471], ["M9", 23.980, 284.471], ["M9", 23.980, 286.471], ["M9", 23.980, 288.471],
  ["M9", 23.980, 324.471], ["M9", 23.980, 326.471], ["M9", 23.980, 328.471], ["M9", 23.980, 330.471], ["M9", 23.980, 332.471], ["M9", 23.980, 334.471], ["M9", 23.980, 336.471], ["M9", 23.980, 338.471],
  ["M9", 23.980, 374.471], ["M9", 23.980, 376.471], ["M9", 23.980, 378.471], ["M9", 23.980, 380.471], ["M9", 23.980, 382.471], ["M9", 23.980, 384.471], ["M9", 23.980, 386.471], ["M9", 23.980, 388.471],
  ["M9", 23.980, 424.471], ["M9", 23.980, 426.471], ["M9", 23.980, 428.471], ["M9", 23.980, 430.471], ["M9", 23.980, 432.471], ["M9", 23.980, 434.471], ["M9", 23.980, 436.471], ["M9", 23.980, 438.471],
  ["M9", 73.980, 24.471], ["M9", 73.980, 26.471], ["M9", 73.980, 28.471], ["M9", 73.980, 30.471], ["M9", 73.980, 32.471], ["M9", 73.980, 34.471], ["M9", 73.980, 36.471], ["M9", 73.980, 38.471],
  ["M9", 73.980, 74.471], ["M9", 73.980, 76.471], ["M9", 73.980, 78.471], ["M9", 73.980, 80.471], ["M9", 73.980, 82.471], ["M9", 73.980, 84.471], ["M9", 73.980, 86.471], ["M9", 73.980, 88.471],
  ["M9", 73.980, 124.471], ["M9", 73.980, 126.471], ["M9", 73.980, 128.471], ["M9", 73.980, 130.471], ["M9", 73.980, 132.471], ["M9", 73.980, 134.471], ["M9", 73.980, 136.471], ["M9", 73.980, 138.471],
  ["M9", 73.980, 174.471], ["M9", 73.980, 176.471], ["M9", 73.980, 178.471], ["M9", 73.980, 180.471], ["M9", 73.980, 182.471], ["M9", 73.980, 184.471], ["M9", 73.980, 186.471], ["M9", 73.980, 188.471],
  ["M9", 73.980, 224.471], ["M9", 73.980, 226.471], ["M9", 73.980, 228.471], ["M9", 73.980, 230.471], ["M9", 73.980, 232.471], ["M9", 73.980, 234.471], ["M9", 73.980, 236.471], ["M9", 73.980, 238.471],
  ["M9", 73.980, 274.471], ["M9", 73.980, 276.471], ["M9", 73.980, 278.471], ["M9", 73.980, 280.471], ["M9", 73.980, 282.471], ["M9", 73.980, 284.471], ["M9", 73.980, 286.471], ["M9", 73.980, 288.471],
  ["M9", 73.980, 324.471], ["M9", 73.980, 326.471], ["M9", 73.980, 328.471], ["M9", 73.980, 330.471], ["M9", 73.980, 332.471], ["M9", 73.980, 334.471], ["M9", 73.980, 336.471], ["M9", 73.980, 338.471],
  ["M9", 73.980, 374.471], ["M9", 73.980, 376.471], ["M9", 73.980, 378.471], ["M9", 73.980, 380.471], ["M9", 73.980, 382.471], ["M9", 73.980, 384.471], ["M9", 73.980, 386.471], ["M9", 73.980, 388.471],
  ["M9", 73.980, 424.471], ["M9", 73.980, 426.471], ["M9", 73.980, 428.471], ["M9", 73.980, 430.471], ["M9", 73.980, 432.471], ["M9", 73.980, 434.471], ["M9", 73.980, 436.471], ["M9", 73.980, 438.471],
  ["M9", 123.980, 24.471], ["M9", 123.980, 26.471], ["M9", 123.980, 28.471], ["M9", 123.980, 30.471], ["M9", 123.980, 32.471], ["M9", 123.980, 34.471], ["M9", 123.980, 36.471], ["M9", 123.980, 38.471],
  ["M9", 123.980, 74.471], ["M9", 123.980, 76.471], ["M9", 123.980, 78.471], ["M9", 123.980, 80.471], ["M9", 123.980, 82.471], ["M9", 123.980, 84.471], ["M9", 123.980, 86.471], ["M9", 123.980, 88.471],
  ["M9", 123.980, 124.471], ["M9", 123.980, 126.471], ["M9", 123.980, 128.471], ["M9", 123.980, 130.471], ["M9", 123.980, 132.471], ["M9", 123.980, 134.471], ["M9", 123.980, 136.471], ["M9", 123.980, 138.471],
  ["M9", 123.980, 174.471], ["M9", 123.980, 176.471], ["M9", 123.980, 178.471], ["M9", 123.980, 180.471], ["M9", 123.980, 182.471], ["M9", 123.980, 184.471], ["M9", 123.980, 186.471], ["M9", 123.980, 188.471],
  ["M9", 123.980, 224.471], ["M9", 123.980, 226.471], ["M9", 123.980, 228.471], ["M9", 123.980, 230.471], ["M9", 123.980, 232.471], ["M9", 123.980, 234.471], ["M9", 123.980, 236.471], ["M9", 123.980, 238.471],
  ["M9", 123.980, 274.471], ["M9", 123.980, 276.471], ["M9", 123.980, 278.471], ["M9", 123.980, 280.471], ["M9", 123.980, 282.471], ["M9", 123.980, 284.471], ["M9", 123.980, 286.471], ["M9", 123.980, 288.471],
  ["M9", 123.980, 324.471], ["M9", 123.980, 326.471], ["M9", 123.980, 328.471], ["M9", 123.980, 330.471], ["M9", 123.980, 332.471], ["M9", 123.980, 334.471], ["M9", 123.980, 336.471], ["M9", 123.980, 338.471],
  ["M9", 123.980, 374.471], ["M9", 123.980, 376.471], ["M9", 123.980, 378.471], ["M9", 123.980, 380.471], ["M9", 123.980, 382.471], ["M9", 123.980, 384.471], ["M9", 123.980, 386.471], ["M9", 123.980, 388.471],
  ["M9", 123.980, 424.471], ["M9", 123.980, 426.471], ["M9", 123.980, 428.471], ["M9", 123.980, 430.471], ["M9", 123.980, 432.471], ["M9", 123.980, 434.471], ["M9", 123.980, 436.471], ["M9", 123.980, 438.471],
  ["M9", 173.980, 24.471], ["M9", 173.980, 26.471], ["M9", 173.980, 28.471], ["M9", 173.980, 30.471], ["M9", 173.980, 32.471], ["M9", 173.980, 34.471], ["M9", 173.980, 36.471], ["M9", 173.980, 38.471],
  ["M9", 173.980, 74.471], ["M9", 173.980, 76.471], ["M9", 173.980, 78.471], ["M9", 173.980, 80.471], ["M9", 173.980, 82.471], ["M9", 173.980, 84.471], ["M9", 173.980, 86.471], ["M9", 173.980, 88.471],
  ["M9", 173.980, 124.471], ["M9", 173.980, 126.471], ["M9", 173.980, 128.471], ["M9", 173.980, 130.471], ["M9", 173.980, 132.471], ["M9", 173.980, 134.471], ["M9", 173.980, 136.471], ["M9", 173.980, 138.471],
  ["M9", 173.980, 174.471], ["M9", 173.980, 176.471], ["M9", 173.980, 178.471], ["M9", 173.980, 180.471], ["M9", 173.980, 182.471], ["M9", 173.980, 184.471], ["M9", 173.980, 186.471], ["M9", 173.980, 188.471],
  ["M9", 173.980, 224.471], ["M9", 173.980, 226.471], ["M9", 173.980, 228.471], ["M9", 173.980, 230.471], ["M9", 173.980, 232.471], ["M9", 173.980, 234.471], ["M9", 173.980, 236.471], ["M9", 173.980, 238.471],
  ["M9", 173.980, 274.471], ["M9", 173.980, 276.471], ["M9", 173.980, 278.471], ["M9", 173.980, 280.471], ["M9", 173.980, 282.471], ["M9", 173.980, 284.471], ["M9", 173.980, 286.471], ["M9", 173.980, 288.471],
  ["M9", 173.980, 324.471], ["M9", 173.980, 326.471], ["M9", 173.980, 328.471], ["M9", 173.980, 330.471], ["M9", 173.980, 332.471], ["M9", 173.980, 334.471], ["M9", 173.980, 336.471], ["M9", 173.980, 338.471],
  ["M9", 173.980, 374.471], ["M9", 173.980, 376.471], ["M9", 173.980, 378.471], ["M9", 173.980, 380.471], ["M9", 173.980, 382.471], ["M9", 173.980, 384.471], ["M9", 173.980, 386.471], ["M9", 173.980, 388.471],
  ["M9", 173.980, 424.471], ["M9", 173.980, 426.471], ["M9", 173.980, 428.471], ["M9", 173.980, 430.471], ["M9", 173.980, 432.471], ["M9", 173.980, 434.471], ["M9", 173.980, 436.471], ["M9", 173.980, 438.471],
  ["M9", 223.980, 24.471], ["M9", 223.980, 26.471], ["M9", 223.980, 28.471], ["M9", 223.980, 30.471], ["M9", 223.980, 32.471], ["M9", 223.980, 34.471], ["M9", 223.980, 36.471], ["M9", 223.980, 38.471],
  ["M9", 223.980, 74.471], ["M9", 223.980, 76.471], ["M9", 223.980, 78.471], ["M9", 223.980, 80.471], ["M9", 223.980, 82.471], ["M9", 223.980, 84.471], ["M9", 223.980, 86.471], ["M9", 223.980, 88.471],
  ["M9", 223.980, 124.471], ["M9", 223.980, 126.471], ["M9", 223.980, 128.471], ["M9", 223.980, 130.471], ["M9", 223.980, 132.471], ["M9", 223.980, 134.471], ["M9", 223.980, 136.471], ["M9", 223.980, 138.471],
  ["M9", 223.980, 174.471], ["M9", 223.980, 176.471], ["M9", 223.980, 178.471], ["M9", 223.980, 180.471], ["M9", 223.980, 182.471], ["M9", 223.980, 184.471], ["M9", 223.980, 186.471], ["M9", 223.980, 188.471],
  ["M9", 223.980, 224.471], ["M9", 223.980, 226.471], ["M9", 223.980, 228.471], ["M9", 223.980, 230.471], ["M9", 223.980, 232.471], ["M9", 223.980, 234.471], ["M9", 223.980, 236.471], ["M9", 223.980, 238.471],
  ["M9", 223.980, 274.471], ["M9", 223.980, 276.471], ["M9", 223.980, 278.471], ["M9", 223.980, 280.471], ["M9", 223.980, 282.471], ["M9", 223.980, 284.471], ["M9", 223.980, 286.471], ["M9", 223.980, 288.471],
  ["M9", 223.980, 324.471], ["M9", 223.980, 326.471], ["M9", 223.980, 328.471], ["M9", 223.980, 330.471], ["M9", 223.980, 332.471], ["M9", 223.980, 334.471], ["M9", 223.980, 336.471], ["M9", 223.980, 338.471],
  ["M9", 223.980, 374.471], ["M9", 223.980, 376.471], ["M9", 223.980, 378.471], ["M9", 223.980, 380.471], ["M9", 223.980, 382.471], ["M9", 223.980, 384.471], ["M9", 223.980, 386.471], ["M9", 223.980, 388.471],
  ["M9", 223.980, 424.471], ["M9", 223.980, 426.471], ["M9", 223.980, 428.471], ["M9", 223.980, 430.471], ["M9", 223.980, 432.471], ["M9", 223.980, 434.471], ["M9", 223.980, 436.471], ["M9", 223.980, 438.471],
  ["M9", 273.980, 24.471], ["M9", 273.980, 26.471], ["M9", 273.980, 28.471], ["M9", 273.980, 30.471], ["M9", 273.980, 32.471], ["M9", 273.980, 34.471], ["M9", 273.980, 36.471], ["M9", 273.980, 38.471],
  ["M9", 273.980, 74.471], ["M9", 273.980, 76.471], ["M9", 273.980, 78.471], ["M9", 273.980, 80.471], ["M9", 273.980, 82.471], ["M9", 273.980, 84.471], ["M9", 273.980, 86.471], ["M9", 273.980, 88.471],
  ["M9", 273.980, 124.471], ["M9", 273.980, 126.471], ["M9", 273.980, 128.471], ["M9", 273.980, 130.471], ["M9", 273.980, 132.471], ["M9", 273.980, 134.471], ["M9", 273.980, 136.471], ["M9", 273.980, 138.471],
  ["M9", 273.980, 174.471], ["M9", 273.980, 176.471], ["M9", 273.980, 178.471], ["M9", 273.980, 180.471], ["M9", 273.980, 182.471], ["M9", 273.980, 184.471], ["M9", 273.980, 186.471], ["M9", 273.980, 188.471],
  ["M9", 273.980, 224.471], ["M9", 273.980, 226.471], ["M9", 273.980, 228.471], ["M9", 273.980, 230.471], ["M9", 273.980, 232.471], ["M9", 273.980, 234.471], ["M9", 273.980, 236.471], ["M9", 273.980, 238.471],
  ["M9", 273.980, 274.471], ["M9", 273.980, 276.471], ["M9", 273.980, 278.471], ["M9", 273.980, 280.471], ["M9", 273.980, 282.471], ["M9", 273.980, 284.471], ["M9", 273.980, 286.471], ["M9", 273.980, 288.471],
  ["M9", 273.980, 324.471], ["M9", 273.980, 326.471], ["M9", 273.980, 328.471], ["M9", 273.980, 330.471], ["M9", 273.980, 332.471], ["M9", 273.980, 334.471], ["M9", 273.980, 336.471], ["M9", 273.980, 338.471],
  ["M9", 273.980, 374.471], ["M9", 273.980, 376.471], ["M9", 273.980, 378.471], ["M9", 273.980, 380.471], ["M9", 273.980, 382.471], ["M9", 273.980, 384.471], ["M9", 273.980, 386.471], ["M9", 273.980, 388.471],
  ["M9", 273.980, 424.471], ["M9", 273.980, 426.471], ["M9", 273.980, 428.471], ["M9", 273.980, 430.471], ["M9", 273.980, 432.471], ["M9", 273.980, 434.471], ["M9", 273.980, 436.471], ["M9", 273.980, 438.471],
  ["M9", 323.980, 24.471], ["M9", 323.980, 26.471], ["M9", 323.980, 28.471], ["M9", 323.980, 30.471], ["M9", 323.980, 32.471], ["M9", 323.980, 34.471], ["M9", 323.980, 36.471], ["M9", 323.980, 38.471],
  ["M9", 323.980, 74.471], ["M9", 323.980, 76.471], ["M9", 323.980, 78.471], ["M9", 323.980, 80.471], ["M9", 323.980, 82.471], ["M9", 323.980, 84.471], ["M9", 323.980, 86.471], ["M9", 323.980, 88.471],
  ["M9", 323.980, 124.471], ["M9", 323.980, 126.471], ["M9", 323.980, 128.471], ["M9", 323.980, 130.471], ["M9", 323.980, 132.471], ["M9", 323.980, 134.471], ["M9", 323.980, 136.471], ["M9", 323.980, 138.471],
  ["M9", 323.980, 174.471], ["M9", 323.980, 176.471], ["M9", 323.980, 178.471], ["M9", 323.980, 180.471], ["M9", 323.980, 182.471], ["M9", 323.980, 184.471], ["M9", 323.980, 186.471], ["M9", 323.980, 188.471],
  ["M9", 323.980, 224.471], ["M9", 323.980, 226.471], ["M9", 323.980, 228.471], ["M9", 323.980, 230.471], ["M9", 323.980, 232.471], ["M9", 323.980, 234.471], ["M9", 323.980, 236.471], ["M9", 323.980, 238.471],
  ["M9", 323.980, 274.471], ["M9", 323.980, 276.471], ["M9", 323.980, 278.471], ["M9", 323.980, 280.471], ["M9", 323.980, 282.471], ["M9", 323.980, 284.471], ["M9", 323.980, 286.471], ["M9", 323.980, 288.471],
  ["M9", 323.980, 324.471], ["M9", 323.980, 326.471], ["M9", 323.980, 328.471], ["M9", 323.980, 330.471], ["M9", 323.980, 332.471], ["M9", 323.980, 334.471], ["M9", 323.980, 336.471], ["M9", 323.980, 338.471],
  ["M9", 323.980, 374.471], ["M9", 323.980, 376.471], ["M9", 323.980, 378.471], ["M9", 323.980, 380.471], ["M9", 323.980, 382.471], ["M9", 323.980, 384.471], ["M9", 323.980, 386.471], ["M9", 323.980, 388.471],
  ["M9", 323.980, 424.471], ["M9", 323.980, 426.471], ["M9", 323.980, 428.471], ["M9", 323.980, 430.471], ["M9", 323.980, 432.471], ["M9", 323.980, 434.471], ["M9", 323.980, 436.471], ["M9", 323.980, 438.471],
]
sources.VSS = [
  ["M9", 36.480, 49.471], ["M9", 36.480, 51.471], ["M9", 36.480, 53.471], ["M9", 36.480, 55.471], ["M9", 36.480, 57.471], ["M9", 36.480, 59.471], ["M9", 36.480, 61.471], ["M9", 36.480, 63.471],
  ["M9", 36.480, 99.471], ["M9", 36.480, 101.471], ["M9", 36.480, 103.471], ["M9", 36.480, 105.471], ["M9", 36.480, 107.471], ["M9", 36.480, 109.471], ["M9", 36.480, 111.471], ["M9", 36.480, 113.471],
  ["M9", 36.480, 149.471], ["M9", 36.480, 151.471], ["M9", 36.480, 153.471], ["M9", 36.480, 155.471], ["M9", 36.480, 157.471], ["M9", 36.480, 159.471], ["M9", 36.480, 161.471], ["M9", 36.480, 163.471],
  ["M9", 36.480, 199.471], ["M9", 36.480, 201.471], ["M9", 36.480, 203.471], ["M9", 36.480, 205.471], ["M9", 36.480, 207.471], ["M9", 36.480, 209.471], ["M9", 36.480, 211.471], ["M9", 36.480, 213.471],
  ["M9", 36.480, 249.471], ["M9", 36.480, 251.471], ["M9", 36.480, 253.471], ["M9", 36.480, 255.471], ["M9", 36.480, 257.471], ["M9", 36.480, 259.471], ["M9", 36.480, 261.471], ["M9", 36.480, 263.471],
  ["M9", 36.480, 299.471], ["M9", 36.480, 301.471], ["M9", 36.480, 303.471], ["M9", 36.480, 305.471], ["M9", 36.480, 307.471], ["M9", 36.480, 309.471], ["M9", 36.480, 311.471], ["M9", 36.480, 313.471],
  ["M9", 36.480, 349.471], ["M9", 36.480, 351.471], ["M9", 36.480, 353.471], ["M9", 36.480, 355.471], ["M9", 36.480, 357.471], ["M9", 36.480, 359.471], ["M9", 36.480, 361.471], ["M9", 36.480, 363.471],
  ["M9", 36.480, 399.471], ["M9", 36.480, 401.471], ["M9", 36.480, 403.471], ["M9", 36.480, 405.471], ["M9", 36.480, 407.471], ["M9", 36.480, 409.471], ["M9", 36.480, 411.471], ["M9", 36.480, 413.471],
  ["M9", 36.480, 449.471], ["M9", 36.480, 451.471], ["M9", 36.480, 453.471], ["M9", 36.480, 455.471], ["M9", 36.480, 457.471], ["M9", 36.480, 459.471], ["M9", 36.480, 461.471], ["M9", 36.480, 463.471],
  ["M9", 86.480, 49.471], ["M9", 86.480, 51.471], ["M9", 86.480, 53.471], ["M9", 86.480, 55.471], ["M9", 86.480, 57.471], ["M9", 86.480, 59.471], ["M9", 86.480, 61.471], ["M9", 86.480, 63.471],
  ["M9", 86.480, 99.471], ["M9", 86.480, 101.471], ["M9", 86.480, 103.471], ["M9", 86.480, 105.471], ["M9", 86.480, 107.471], ["M9", 86.480, 109.471], ["M9", 86.480, 111.471], ["M9", 86.480, 113.471],
  ["M9", 86.480, 149.471], ["M9", 86.480, 151.471], ["M9", 86.480, 153.471], ["M9", 86.480, 155.471], ["M9", 86.480, 157.471], ["M9", 86.480, 159.471], ["M9", 86.480, 161.471], ["M9", 86.480, 163.471],
  ["M9", 86.480, 199.471], ["M9", 86.480, 201.471], ["M9", 86.480, 203.471], ["M9", 86.480, 205.471], ["M9", 86.480, 207.471], ["M9", 86.480, 209.471], ["M9", 86.480, 211.471], ["M9", 86.480, 213.471],
  ["M9", 86.480, 249.471], ["M9", 86.480, 251.471], ["M9", 86.480, 253.471], ["M9", 86.480, 255.471], ["M9", 86.480, 257.471], ["M9", 86.480, 259.471], ["M9", 86.480, 261.471], ["M9", 86.480, 263.471],
  ["M9", 86.480, 299.471], ["M9", 86.480, 301.471], ["M9", 86.480, 303.471], ["M9", 86.480, 305.471], ["M9", 86.480, 307.471], ["M9", 86.480, 309.471], ["M9", 86.480, 311.471], ["M9", 86.480, 313.471],
  ["M9", 86.480, 349.471], ["M9", 86.480, 351.471], ["M9", 86.480, 353.471], ["M9", 86.480, 355.471], ["M9", 86.480, 357.471], ["M9", 86.480, 359.471], ["M9", 86.480, 361.471], ["M9", 86.480, 363.471],
  ["M9", 86.480, 399.471], ["M9", 86.480, 401.471], ["M9", 86.480, 403.471], ["M9", 86.480, 405.471], ["M9", 86.480, 407.471], ["M9", 86.480, 409.471], ["M9", 86.480, 411.471], ["M9", 86.480, 413.471],
  ["M9", 86.480, 449.471], ["M9", 86.480, 451.471], ["M9", 86.480, 453.471], ["M9", 86.480, 455.471], ["M9", 86.480, 457.471], ["M9", 86.480, 459.471], ["M9", 86.480, 461.471], ["M9", 86.480, 463.471],
  ["M9", 136.480, 49.471], ["M9", 136.480, 51.471], ["M9", 136.480, 53.471], ["M9", 136.480, 55.471], ["M9", 136.480, 57.471], ["M9", 136.480, 59.471], ["M9", 136.480, 61.471], ["M9", 136.480, 63.471],
  ["M9", 136.480, 99.471], ["M9", 136.480, 101.471], ["M9", 136.480, 103.471], ["M9", 136.480, 105.471], ["M9", 136.480, 107.471], ["M9", 136.480, 109.471], ["M9", 136.480, 111.471], ["M9", 136.480, 113.471],
  ["M9", 136.480, 149.471], ["M9", 136.480, 151.471], ["M9", 136.480, 153.471], ["M9", 136.480, 155.471], ["M9", 136.480, 157.471], ["M9", 136.480, 159.471], ["M9", 136.480, 161.471], ["M9", 136.480, 163.471],
  ["M9", 136.480, 199.471], ["M9", 136.480, 201.471], ["M9", 136.480, 203.471], ["M9", 136.480, 205.471], ["M9", 136.480, 207.471], ["M9", 136.480, 209.471], ["M9", 136.480, 211.471], ["M9", 136.480, 213.471],
  ["M9", 136.480, 249.471], ["M9", 136.480, 251.471], ["M9", 136.480, 253.471], ["M9", 136.480, 255.471], ["M9", 136.480, 257.471], ["M9", 136.480, 259.471], ["M9", 136.480, 261.471], ["M9", 136.480, 263.471],
  ["M9", 136.480, 299.471], ["M9", 136.480, 301.471], ["M9", 136.480, 303.471], ["M9", 136.480, 305.471], ["M9", 136.480, 307.471], ["M9", 136.480, 309.471], ["M9", 136.480, 311.471], ["M9", 136.480, 313.471],
  ["M9", 136.480, 349.471], ["M9", 136.480, 351.471], ["M9", 136.480, 353.471], ["M9", 136.480, 355.471], ["M9", 136.480, 357.471], ["M9", 136.480, 359.471], ["M9", 136.480, 361.471], ["M9", 136.480, 363.471],
  ["M9", 136.480, 399.471], ["M9", 136.480, 401.471], ["M9", 136.480, 403.471], ["M9", 136.480, 405.471], ["M9", 136.480, 407.471], ["M9", 136.480, 409.471], ["M9", 136.480, 411.471], ["M9", 136.480, 413.471],
  ["M9", 136.480, 449.471], ["M9", 136.480, 451.471], ["M9", 136.480, 453.471], ["M9", 136.480, 455.471], ["M9", 136.480, 457.471], ["M9", 136.480, 459.471], ["M9", 136.480, 461.471], ["M9", 136.480, 463.471],
  ["M9", 186.480, 49.471], ["M9", 186.480, 51.471], ["M9", 186.480, 53.471], ["M9", 186.480, 55.471], ["M9", 186.480, 57.471], ["M9", 186.480, 59.471], ["M9", 186.480, 61.471], ["M9", 186.480, 63.471],
  ["M9", 186.480, 99.471], ["M9", 186.480, 101.471], ["M9", 186.480, 103.471], ["M9", 186.480, 105.471], ["M9", 186.480, 107.471], ["M9", 186.480, 109.471], ["M9", 186.480, 111.471], ["M9", 186.480, 113.471],
  ["M9", 186.480, 149.471], ["M9", 186.480, 151.471], ["M9", 186.480, 153.471], ["M9", 186.480, 155.471], ["M9", 186.480, 157.471], ["M9", 186.480, 159.471], ["M9", 186.480, 161.471], ["M9", 186.480, 163.471],
  ["M9", 186.480, 199.471], ["M9", 186.480, 201.471], ["M9", 186.480, 203.471], ["M9", 186.480, 205.471], ["M9", 186.480, 207.471], ["M9", 186.480, 209.471], ["M9", 186.480, 211.471], ["M9", 186.480, 213.471],
  ["M9", 186.480, 249.471], ["M9", 186.480, 251.471], ["M9", 186.480, 253.471], ["M9", 186.480, 255.471], ["M9", 186.480, 257.471], ["M9", 186.480, 259.471], ["M9", 186.480, 261.471], ["M9", 186.480, 263.471],
  ["M9", 186.480, 299.471], ["M9", 186.480, 301.471], ["M9", 186.480, 303.471], ["M9", 186.480, 305.471], ["M9", 186.480, 307.471], ["M9", 186.480, 309.471], ["M9", 186.480, 311.471], ["M9", 186.480, 313.471],
  ["M9", 186.480, 349.471], ["M9", 186.480, 351.471], ["M9", 186.480, 353.471], ["M9", 186.480, 355.471], ["M9", 186.480, 357.471], ["M9", 186.480, 359.471], ["M9", 186.480, 361.471], ["M9", 186.480, 363.471],
  ["M9", 186.480, 399.471], ["M9", 186.480, 401.471], ["M9", 186.480, 403.471], ["M9", 186.480, 405.471], ["M9", 186.480, 407.471], ["M9", 186.480, 409.471], ["M9", 186.480, 411.471], ["M9", 186.480, 413.471],
  ["M9", 186.480, 449.471], ["M9", 186.480, 451.471], ["M9", 186.480, 453.471], ["M9", 186.480, 455.471], ["M9", 186.480, 457.471], ["M9", 186.480, 459.471], ["M9", 186.480, 461.471], ["M9", 186.480, 463.471],
  ["M9", 236.480, 49.471], ["M9", 236.480, 51.471], ["M9", 236.480, 53.471], ["M9", 236.480, 55.471], ["M9", 236.480, 57.471], ["M9", 236.480, 59.471], ["M9", 236.480, 61.471], ["M9", 236.480, 63.471],
  ["M9", 236.480, 99.471], ["M9", 236.480, 101.471], ["M9", 236.480, 103.471], ["M9", 236.480, 105.471], ["M9", 236.480, 107.471], ["M9", 236.480, 109.471], ["M9", 236.480, 111.471], ["M9", 236.480, 113.471],
  ["M9", 236.480, 149.471], ["M9", 236.480, 151.471], ["M9", 236.480, 153.471], ["M9", 236.480, 155.471], ["M9", 236.480, 157.471], ["M9", 236.480, 159.471], ["M9", 236.480, 161.471], ["M9", 236.480, 163.471],
  ["M9", 236.480, 199.471], ["M9", 236.480, 201.471], ["M9", 236.480, 203.471], ["M9", 236.480, 205.471], ["M9", 236.480, 207.471], ["M9", 236.480, 209.471], ["M9", 236.480, 211.471], ["M9", 236.480, 213.471],
  ["M9", 236.480, 249.471], ["M9", 236.480, 251.471], ["M9", 236.480, 253.471], ["M9", 236.480, 255.471], ["M9", 236.480, 257.471], ["M9", 236.480, 259.471], ["M9", 236.480, 261.471], ["M9", 236.480, 263.471],
  ["M9", 236.480, 299.471], ["M9", 236.480, 301.471], ["M9", 236.480, 303.471], ["M9", 236.480, 305.471], ["M9", 236.480, 307.471], ["M9", 236.480, 309.471], ["M9", 236.480, 311.471], ["M9", 236.480, 313.471],
  ["M9", 236.480, 349.471], ["M9", 236.480, 351.471], ["M9", 236.480, 353.471], ["M9", 236.480, 355.471], ["M9", 236.480, 357.471], ["M9", 236.480, 359.471], ["M9", 236.480, 361.471], ["M9", 236.480, 363.471],
  ["M9", 236.480, 399.471], ["M9", 236.480, 401.471], ["M9", 236.480, 403.471], ["M9", 236.480, 405.471], ["M9", 236.480, 407.471], ["M9", 236.480, 409.471], ["M9", 236.480, 411.471], ["M9", 236.480, 413.471],
  ["M9", 236.480, 449.471], ["M9", 236.480, 451.471], ["M9", 236.480, 453.471], ["M9", 236.480, 455.471], ["M9", 236.480, 457.471], ["M9", 236.480, 459.471], ["M9", 236.480, 461.471], ["M9", 236.480, 463.471],
  ["M9", 286.480, 49.471], ["M9", 286.480, 51.471], ["M9", 286.480, 53.471], ["M9", 286.480, 55.471], ["M9", 286.480, 57.471], ["M9", 286.480, 59.471], ["M9", 286.480, 61.471], ["M9", 286.480, 63.471],
  ["M9", 286.480, 99.471], ["M9", 286.480, 101.471], ["M9", 286.480, 103.471], ["M9", 286.480, 105.471], ["M9", 286.480, 107.471], ["M9", 286.480, 109.471], ["M9", 286.480, 111.471], ["M9", 286.480, 113.471],
  ["M9", 286.480, 149.471], ["M9", 286.480, 151.471], ["M9", 286.480, 153.471], ["M9", 286.480, 155.471], ["M9", 286.480, 157.471], ["M9", 286.480, 159.471], ["M9", 286.480, 161.471], ["M9", 286.480, 163.471],
  ["M9", 286.480, 199.471], ["M9", 286.480, 201.471], ["M9", 286.480, 203.471], ["M9", 286.480, 205.471], ["M9", 286.480, 207.471], ["M9", 286.480, 209.471], ["M9", 286.480, 211.471], ["M9", 286.480, 213.471],
  ["M9", 286.480, 249.471], ["M9", 286.480, 251.471], ["M9", 286.480, 253.471], ["M9", 286.480, 255.471], ["M9", 286.480, 257.471], ["M9", 286.480, 259.471], ["M9", 286.480, 261.471], ["M9", 286.480, 263.471],
  ["M9", 286.480, 299.471], ["M9", 286.480, 301.471], ["M9", 286.480, 303.471], ["M9", 286.480, 305.471], ["M9", 286.480, 307.471], ["M9", 286.480, 309.471], ["M9", 286.480, 311.471], ["M9", 286.480, 313.471],
  ["M9", 286.480, 349.471], ["M9", 286.480, 351.471], ["M9", 286.480, 353.471], ["M9", 286.480, 355.471], ["M9", 286.480, 357.471], ["M9", 286.480, 359.471], ["M9", 286.480, 361.471], ["M9", 286.480, 363.471],
  ["M9", 286.480, 399.471], ["M9", 286.480, 401.471], ["M9", 286.480, 403.471], ["M9", 286.480, 405.471], ["M9", 286.480, 407.471], ["M9", 286.480, 409.471], ["M9", 286.480, 411.471], ["M9", 286.480, 413.471],
  ["M9", 286.480, 449.471], ["M9", 286.480, 451.471], ["M9", 286.480, 453.471], ["M9", 286.480, 455.471], ["M9", 286.480, 457.471], ["M9", 286.480, 459.471], ["M9", 286.480, 461.471], ["M9", 286.480, 463.471],
]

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
reason = "the east header's bits 63 to 21 are defined as zero and tied at the top"

# AHB inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is active whenever HTRANS[1] is set, since the slave treats SEQ as NONSEQ, and the widest register, the 26-bit hash key, leaves write data bits 31 to 26 unused"

# The top is built again on the ECO slice's views: its logic, ports, pins
# and outline stay the base top's, while repair may size and buffer anew
[frozen]
start = "build/wave_merger/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
