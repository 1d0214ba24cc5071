# Wave merger routing

set route_reserve {0.15 0.10}
set route_threads 8
set route_iterations 10
