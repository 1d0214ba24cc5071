# Sorter slice routing

# At 15% and 10% reserve the slice's global route kept 82 overflow. At 10%
# and 5% it was clean.
set route_reserve {0.10 0.05}
set route_threads 8

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after the
# repair, runs up to 40: stopped at six, the last pass left 2,745
# violations, still falling by about 15% an iteration.
set route_iterations 8
set repair_route_iterations 40
