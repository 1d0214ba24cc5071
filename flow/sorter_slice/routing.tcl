# Sorter slice routing

# At 15% and 10% reserve the slice's global route kept 82 overflow. At 10%
# and 5% it was clean.
set route_reserve {0.10 0.05}
set route_threads 8

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after the
# repair, stops after 16 on 14 threads: run to 40 on eight, it took 100
# minutes and ended at 20 violations, with 170 left after the sixteenth.
set route_iterations 8
set repair_route_iterations 16
set repair_route_threads 14
