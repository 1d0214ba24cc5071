# Wave merger routing

set route_reserve {0.15 0.10}
set route_threads 8
set route_iterations 10

# Detailed route within 47 ps of setup at global route, 5% of the period
set route_setup_gate 47

# No repair on the global route's wires. After repair_design and
# legalization the full route overflowed 17,248 times on M5 and M7 where the
# first had been clean.
set global_route_repair 0

# The routed repair lays the whole route again, about 25 minutes on eight
# threads. Without it the fourth pass's top read slew up to 0.49 ns on 479
# pins at sign-off, on wires that the placement estimate had kept short.
