# Wave assembler routing

# Up to 30 iterations of detailed route. Stopped at six in the first
# passes, the last left 803 violations, falling by about a quarter an
# iteration.
set route_reserve {0.10 0.05}
set route_threads 7
set route_iterations 30
