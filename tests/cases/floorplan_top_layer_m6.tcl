# Slice settings that route signals up to M6, one layer above the partitions' limit
set design sorter_slice
set top_layer M6
set utilization 0.52
set growth 1.25
