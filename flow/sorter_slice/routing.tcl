# Sorter slice routing

# At 15% and 10% reserve the slice's global route kept 82 overflow. At 10%
# and 5% it was clean.
set route_reserve {0.10 0.05}
set route_threads 8

# Setup repair in the global route stage on placement wires. On global-route
# wires the router's incremental route inside the repair stopped at a
# two-pin net across bank 2 once the repair had swapped its load's threshold
# voltage (GRT-0183, heap underflow in the maze search), twice at the same
# net, and the next global route then refused the block (GRT-0172).
set setup_repair_on_placement 1

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after the
# repair, stops after 16 on 14 threads: run to 40 on eight, it took 100
# minutes and ended at 20 violations, with 170 left after the sixteenth.
set route_iterations 8
set repair_route_iterations 16
set repair_route_threads 14
