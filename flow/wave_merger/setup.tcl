# Wave merger top
set design wave_merger
set blackboxes {sorter_slice wave_assembler}
set top_layer M7
set threads 4
set grid top
set place_density 0.60
set scan_chains {clk {0 1 2 3 4 5 6 7} hclk {8 9}}
set scan_order location
# Hold is repaired on the routed wires, in the routed repair, since the top
# has no repair on the global route's wires either. On the placement's estimates
# the tree stage padded the skids' gate enables behind the west valid ports
# with a 132 ps hold cell, which left them -85.3 ps short of setup at global
# route; on a rehearsal build's global route the tightest of those enables
# held +17.5 ps of hold without the cell.
set tree_hold_repair 0
