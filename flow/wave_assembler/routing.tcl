# Wave assembler routing

set route_reserve {0.10 0.05}
set route_threads 7

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after
# the repair, runs up to 30. At 54% the first route run to 30 took three
# and a half hours on seven threads and stalled between 300 and 550
# violations from its eleventh iteration on, most at the north band's east
# end.
set route_iterations 8
set repair_route_iterations 30
