# Wave assembler
set design wave_assembler
set blackboxes {}
set top_layer M5
set threads 4
set grid partition
set place_density 0.60
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}}
set scan_order by_leaf
# Layer assignment by net length alone: resistance-aware assignment raised
# the global route's overflow of the tree database from 1,251 to 3,707,
# on every layer
set route_by_resistance 0
# Routability-driven placement: the assembler's congestion lies in logic,
# at the drain pins' registers and hold cells, which it spreads
set place_routability 1
