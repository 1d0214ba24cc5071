# Wave assembler routing

# Five threads beside the slice's ten. The first pass to GDS stops the
# detailed route after twenty iterations.
set route_reserve {0.10 0.05}
set route_threads 5
set route_iterations 20
