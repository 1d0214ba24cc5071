# Wave assembler routing

# The first pass to GDS stops the detailed route after six iterations, as
# in the slice, and again after the repair on extracted wires.
set route_reserve {0.10 0.05}
set route_threads 7
set route_iterations 6
