# Wave merger top
set design wave_merger
set blackboxes {sorter_slice wave_assembler}
set top_layer M7
set threads 4
set grid top
set place_density 0.60
set scan_chains {clk {0 1 2 3 4 5 6 7} hclk {8 9}}
set scan_order location
