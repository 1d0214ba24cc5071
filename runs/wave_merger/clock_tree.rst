Wave merger clock tree
======================

The top's tree has two branches from the `clk` port. One drives the four
slices' and the assembler's clock pins, the other the top's own 1,871
register leaves and its clock gates. A partition's own leaves arrive one
insertion delay of its tree after its pin, so the partition pins must be
clocked that much ahead of the top's leaves. The insertion delays are the
mean SS leaf arrivals of the partitions' trees (315.5 ps for the slice and
298.1 ps for the assembler, from their clock tree reports), because their
timing views are written from placed databases and carry no tree latency.
After the builder has run, buffers are added ahead of the top's root until
its leaves are late enough, and then ahead of the partitions' pin drivers
until each partition is within about 20 ps. Arrivals below are on
placement parasitics, with clock wires estimated on M5, from the database
after the tree and before repair, with the slow corner alone for SS and the
fast corner's arrivals taken as the early ones.

Runs
----

The first build gave each partition pin a tree buffer 280 um away. The
slice's view gives its clock pin 415 fF, the load of its unbuffered clock
net, and the slices' pins then arrived 2.9 to 4.2 ns after the edge::

    Stage 1: top leaves at 705.1 ps, late against the partitions by
      u_assembler -25.2 u_slice_0 -4146.8 u_slice_1 -2895.0 ...

The balancing stopped at its limit of 20 stages. Each partition pin now
gets a BUFx12 beside it, and the builder balances those five drivers. The
top's leaves then needed five stages at the root, and four partitions one or
two stages at their drivers::

    Top leaves at 836.2 ps after 5 stages ahead of the root
    Partition u_assembler: 2 stages at its pin, top leaves 6.9 ps late against its leaves
    Partition u_slice_0: 0 stages at its pin, top leaves 12.1 ps late against its leaves
    Partition u_slice_1: 1 stages at its pin, top leaves 14.0 ps late against its leaves
    Partition u_slice_2: 1 stages at its pin, top leaves 11.3 ps late against its leaves
    Partition u_slice_3: 1 stages at its pin, top leaves -9.6 ps late against its leaves

============== ========== ========== ====================================
pin            SS (ps)    FF (ps)    ahead of the top's mean leaf at SS
============== ========== ========== ====================================
`u_slice_0`    508.0      456.2      330.3 ps
`u_slice_1`    506.6      454.6      331.7 ps
`u_slice_2`    509.2      456.9      329.1 ps
`u_slice_3`    530.2      475.7      308.1 ps
`u_assembler`  531.5      476.1      306.8 ps
============== ========== ========== ====================================

The top's own leaves read::

    SS top leaves 1871: min 599.2 mean 838.3 max 1023.7 skew 424.5 ps
    FF top leaves 1871: min 532.1 mean 724.3 max 875.6 skew 343.5 ps

Both the insertion delay and the skew are far too large. The top's leaves
spread over the full 480 um height of the west strip and the channels, and
the builder put 196 sinks (the split gates and the ungated registers) six
levels below the root with 290 um of wire to an average sink. The gating
checks of the west input gates lose that skew (-440 ps at
`u_quad_distributor.u_ray_gate.u_cell_3/ENA`). The five stages at the root
add another 166 ps, and 5% OCV on about 840 ps of unshared tree on each
side of a partition hop costs about 80 ps, against the 30 ps that the
partition budgets allow.

Timing against the placed views
-------------------------------

Because the views carry no tree latency, the top's timing at the partition
boundary is wrong by the partitions' insertion delay once their pins are
clocked early. Paths into a partition lose about 316 ps at setup and paths
out of it lose as much at hold::

    worst slack max -440.0
    worst slack min -337.3
    u_slice_0/count_complete[4]  u_config_crossing.held_complete[4]/D   -337.31

The rst_n hops read -300.3 to -87.1 ps of setup slack at the slices' pins on
these views, against 188 to 246 ps with ideal clocks (see the placement
record). Views written from the partitions' databases after their trees are
needed before the top's boundary timing means anything.

Not run
-------

The repair stage stopped at once, because the flow now reads each
partition's fast view and the assembler has none yet::

    Error: cts_repair.tcl, 10 cannot read file build/wave_assembler/wave_assembler_FF.lib.

Repair, hold at FF with both corners loaded, the trunk rule, global route
and detailed route were therefore not run on this tree. The partitions'
new outlines had not arrived, so the run is on the old abstracts. The flow
was run stage by stage with the stage scripts and the environment that make
gives them, because `make floorplan` at the top also rebuilds the
partitions' views.
