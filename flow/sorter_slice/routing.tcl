# Sorter slice routing

# At 15% and 10% reserve the slice's global route kept 82 overflow. At 10%
# and 5% it was clean.
set route_reserve {0.10 0.05}
set route_threads 8

# No threshold voltage swaps in the global route stage's setup repair. The
# router's incremental route inside the repair stopped twice at one two-pin
# net across bank 2 once the repair had swapped its load from R to L
# (GRT-0183, heap underflow in the maze search), and the next global route
# then refused the block (GRT-0172). Without swaps the same repair ran
# through to -28.9 ps. Repair on placement wires instead reached -9.8 ps
# there and read -108.7 ps on the global route.
set repair_vt_swap 0

# Detailed route within 70 ps of setup at global route. Without the swaps
# the stage ended at -60.5 ps, on the directory write gate copies' enables
# from the drain's active valid, 15 cells deep, and at -66.8 ps on the same
# register's path into the partial mask once the clock port's net kept the
# minimum width. The routed repair, which swaps threshold voltages and
# times on the calibrated wires, takes them on.
set route_setup_gate 70

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after the
# repair, stops after 16.
set route_iterations 8
set repair_route_iterations 16
