# Sorter slice routing

# At 15% and 10% reserve the slice's global route kept 82 overflow. At 10%
# and 5% it was clean, but the detailed route fell only 3 to 5% an
# iteration from 29,796 violations (8,644 after eight, 11 minutes each on
# seven threads, 9,692 after six), so the first pass to GDS stops it after
# six, and the detailed route after the repair on extracted wires after six
# more.
set route_reserve {0.10 0.05}
set route_threads 8
set route_iterations 6
