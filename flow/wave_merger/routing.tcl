# Wave merger routing

set route_reserve {0.15 0.10}
set route_threads 8
set route_iterations 10

# No repair on the global route's wires. After repair_design and
# legalization the full route overflowed 17,248 times on M5 and M7 where the
# first had been clean.
set global_route_repair 0

# No repair on the routed database either, since it lays the whole route
# again and the top's detailed route alone takes about 75 minutes on eight
# threads. The top is repaired after its tree only.
set route_repair 0

# Detailed route within 130 ps. The worst paths at global route run from
# rast_valid into the raster skid's gate copies (-127.2 ps), behind a hold
# buffer of 149 ps that the repair put on the port's net ahead of the split
# to the gates' enables, so they are left to the next pass's repair.
set route_setup_gate 130
