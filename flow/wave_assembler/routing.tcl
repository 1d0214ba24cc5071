# Wave assembler routing

set route_reserve {0.10 0.05}
set route_threads 7

# Detailed route within 60 ps of setup at global route. The third attempt
# at 54% read -56.8 ps there on two classes: the merge buffer's read entry
# into the skid memories' write data, whose clock is hung 50 ps ahead of
# the registers for the memories' hold, and the drain valid ports into the
# pin gates' enables, fanned out to 64 gate copies. The routed repair, on
# calibrated wires with threshold voltage swaps, takes both on; in the
# second attempt it went from -114.2 ps after the first route to an
# estimate of -62.0 ps.
set route_setup_gate 60

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after
# the repair, runs up to 30. At 54% the first route run to 30 took three
# and a half hours on seven threads and stalled between 300 and 550
# violations from its eleventh iteration on, most at the north band's east
# end.
set route_iterations 8
set repair_route_iterations 30
