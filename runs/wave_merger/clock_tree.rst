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
gets a BUFx12 beside it, and the builder balances those five drivers.

With the clock gates split into copies of at most 24 registers, as in the
partitions, the top's leaves spread over 424.5 ps at SS. The latest were the
23 registers of one copy of a west skid buffer's gate, at 1,023.7 ps with a
slew of 74 ps, and the gating checks of the west input gates lost that
skew (-440 ps at `u_quad_distributor.u_ray_gate.u_cell_3/ENA`). The top's
registers lie in a strip 10.8 um wide and 480 um tall, so a copy's
registers are strung along the strip. Copies of at most 12 registers
brought the spread to 250.9 ps. That tree is the current one::

    Top leaves at 838.7 ps after 8 stages ahead of the root
    Partition u_assembler: 2 stages at its pin, top leaves 9.2 ps late against its leaves
    Partition u_slice_0: 0 stages at its pin, top leaves 4.1 ps late against its leaves
    Partition u_slice_1: 2 stages at its pin, top leaves -15.8 ps late against its leaves
    Partition u_slice_2: 1 stages at its pin, top leaves 14.8 ps late against its leaves
    Partition u_slice_3: 1 stages at its pin, top leaves -6.3 ps late against its leaves

============== ========== ========== ====================================
pin            SS (ps)    FF (ps)    ahead of the top's mean leaf at SS
============== ========== ========== ====================================
`u_slice_0`    521.3      468.2      321.6 ps
`u_slice_1`    539.3      483.7      303.6 ps
`u_slice_2`    508.4      456.2      334.5 ps
`u_slice_3`    529.4      475.0      313.5 ps
`u_assembler`  531.6      476.2      311.3 ps
============== ========== ========== ====================================

The top's own leaves read::

    SS top leaves 1871: min 706.1 mean 842.9 max 957.0 skew 250.9 ps
    FF top leaves 1871: min 625.1 mean 738.7 max 842.7 skew 217.7 ps

=========================== ============ ============ ============ ==========
tree                        mean (ps)    skew (ps)    WNS (ps)     hold (ps)
=========================== ============ ============ ============ ==========
gate copies of 24           838.3        424.5        -440.0       -337.3
gate copies of 12           842.9        250.9        -476.1       -328.3
=========================== ============ ============ ============ ==========

Both the insertion delay and the skew are still far too large. Most of the
insertion is on the partition side: a BUFx12 into the slice view's 415 fF
and 280 um of trunk bring the partition pins to about 520 ps, and the top's
leaves must follow by the partitions' 300 to 316 ps. Eight stages at the
root add about 260 ps to a tree that would otherwise have about 580 ps. With
5% OCV on about 840 ps of unshared tree on each side of a partition hop,
about 80 ps is lost, against the 30 ps that the partition budgets allow. On
views whose clock pins carry their real load, the partition side should be
well under 200 ps and the top's tree could stay near its own insertion.

Timing against the placed views
-------------------------------

Because the views carry no tree latency, the top's timing at the partition
boundary is wrong by the partitions' insertion delay once their pins are
clocked early. Paths into a partition lose about 316 ps at setup and paths
out of it lose as much at hold::

    worst slack max -476.1
    worst slack min -328.3
    u_slice_0/count_complete[4]  u_config_crossing.held_complete[4]/D   -337.31 (gate copies of 24)

The rst_n hops read -117.1 to -80.9 ps of setup slack at the slices' pins
and +20.9 ps at the assembler's on these views, against 188 to 246 ps with ideal clocks (see the placement
record). Views written from the partitions' databases after their trees are
needed before the top's boundary timing means anything.

Not run
-------

The repair stage stopped at once, because the flow now reads each
partition's fast view and the assembler has none yet::

    Error: cts_repair.tcl, 10 cannot read file build/wave_assembler/wave_assembler_FF.lib.

Repair, hold at FF with both corners loaded and the trunk rule were
therefore not run on this tree.

To judge routability, the tree's database was routed globally outside the
flow, with the global-route stage's layers and adjustments and 50 rip-up
iterations, but without repair. It converged with no overflow in 3 min 43 s
on four threads::

    M5             1506145        297744           19.77%             0 /  0 /  0
    M6             2070250         83888            4.05%             0 /  0 /  0
    M7             3399525        286349            8.42%             0 /  0 /  0
    Total         11856180       1205985           10.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 728273 um

Timing on those wires, at SS on the placed views and before any repair
after the tree, read a worst setup slack of -970.5 ps (an AHB input into the
counter copies of the `hclk` domain), -198.1 ns in total, and -289.1 ps of
hold. The rst_n hops read -274.2 to -111.4 ps. Detailed route was not
started, since setup is nowhere near met and the tree must first be
repaired on views that carry the partitions' tree latency. The partitions'
new outlines had not arrived, so the run is on the old abstracts. The flow
was run stage by stage with the stage scripts and the environment that make
gives them, because `make floorplan` at the top also rebuilds the
partitions' views.

Tree on the new partition outlines
----------------------------------

With the slice's chained bank mux and the assembler's memories facing east,
the top was placed again on the partitions' placed views (setup +1.7 ps at SS
on ideal clocks, 20,289 quick overflow; layout.png and congestion.png in
this folder) and its tree and repair stages ran through make. The tree balanced the top's leaves to the
partitions' tree reports (slice 301.4 ps, assembler 293.0 ps)::

    SS top leaves 1871: min 488.8 mean 648.2 max 814.0 skew 325.1 ps
    SS u_slice_0/clk: 477.3 ps, 170.9 ps ahead of the top's mean leaf
    SS u_assembler/clk: 473.3 ps, 174.9 ps ahead of the top's mean leaf

After repair at both corners the worst setup slack at SS is -136.7 ps, on
the scan path from scan_in[10] into slice 0, where the placed view gives a
setup time of 173.9 ps at the partition pin, and hold at FF is met with
5.0 ps. The partition pins arrive about 170 ps ahead of the top's mean leaf
and the slices' own trees add 301 ps, so the partitions' leaves come about
130 ps after the top's, and the top's leaves spread over 325 ps. Both need the partitions' routed views,
whose clock pins carry their trees, before the top's tree can be judged;
global and detailed route of the top were not run on this tree.
