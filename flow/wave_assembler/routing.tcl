# Wave assembler routing

# M2 and M3 keep 8% of their tracks for pin access. At 10% the global
# route after hold repair kept two overflows after its twenty rip-up
# iterations, one track each at the north skid memory's read data pins,
# which leave on every M4 track of 12 um of its east edge.
set route_reserve {0.08 0.05}
set route_threads 7

# Detailed route within 90 ps of setup at global route. The third attempt
# at 54% read -56.8 ps there on two classes: the merge buffer's read entry
# into the skid memories' write data, whose clock is hung 50 ps ahead of
# the registers for the memories' hold, and the drain valid ports into the
# pin gates' enables, fanned out to 64 gate copies. The routed repair, on
# calibrated wires with threshold voltage swaps, takes both on; in the
# second attempt it went from -114.2 ps after the first route to an
# estimate of -62.0 ps. The pass after it read -84.2 ps at the end of the
# stage on one path, an AOI21x1 driving 18.8 fF into the first skid
# memory's write data, after setup repair had ended at -54.5 ps and the
# hold repair's buffers had been placed and routed; the next path read
# -50.8 ps. The routed repair sizes such a gate.
set route_setup_gate 90

# The first detailed route only lays wires for the extraction that the
# repair times, so it stops after eight iterations. The final one, after
# the repair, runs up to 30. At 54% the first route run to 30 took three
# and a half hours on seven threads and stalled between 300 and 550
# violations from its eleventh iteration on, most at the north band's east
# end.
set route_iterations 8
set repair_route_iterations 30
