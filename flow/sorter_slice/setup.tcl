# Sorter slice
set design sorter_slice
set blackboxes {}
set top_layer M5
set threads 4
set grid partition
set place_density 0.60
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_order by_leaf
