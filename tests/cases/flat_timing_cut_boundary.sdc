# The top's functional constraints with every path through slice 0's pins
# cut, which leaves no timed path across its boundary

source constraints/wave_merger.func.sdc
set_false_path -through [get_pins u_slice_0/*]
