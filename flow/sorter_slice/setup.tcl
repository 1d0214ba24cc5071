# Sorter slice
set design sorter_slice
set blackboxes {}
set top_layer M5
set threads 4
set grid partition
set place_density 0.60
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_order by_leaf

# The M5 straps step by a ninth of the bank pitch, so that the pairs nearest
# each bank's edges stand 1.6 um outside them, in the halo. At 5.4 and 1.5
# um, pairs stood within 1 um of banks 1 and 2, and the pin wires and cells
# packed between them and the bank held most of the fifth pass's route
# violations.
set strap_pitch 5.25
set strap_offset 1.65
