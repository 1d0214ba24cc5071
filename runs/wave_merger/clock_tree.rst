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

Fifth pass: root copies, free registers and leaf clusters
---------------------------------------------------------

The fourth pass's sign-off run found the top's worst setup path, its clock
slew and its port register skew all in the top's own tree. These runs took
the fourth pass's placed top (`3_place.odb`) and the partitions' fourth-pass
views, and ran the tree, its repair and the global route by hand in a
scratch build, so each change is judged against that build on the same
placement. Figures are at SS on the global route's wires unless marked.

The builder copies a root buffer onto the port net for sinks far from the
root, and it did so for the core root (`clone_1_clock_core_root`) because
`assembler_reset_n` stands beside the assembler's pin, 200 um east of the
root. The balance put its stages ahead of the core root's own input, so the
copy missed all eleven of them. On the sign-off's database the register was
clocked at 141.7 ps, and the reset synchronizer's last stage at 638.4 ps::

     1084.6 ^ clone_1_clock_core_root/Y (BUFx12_ASAP7_75t_L)
     1084.7 ^ assembler_reset_n/CLK (SDFHx1_ASAP7_75t_L)
     -185.6   slack (VIOLATED)

Hold repair then saw the register launch 170 ps ahead of the assembler's
clock pin and put four `HB4xp67` cells on the hop into the assembler's
`rst_n` (`hold7357`, `hold7354`, `hold7358` before the pin driver and
`hold7359` after it), 479 ps at SS, which left the hop 30.5 ps of its 400
ps. The hold was fixed at its cause: the tree stage now finds every copy on
the port net that clocks the top's registers and puts stages ahead of it
until its registers are within half a stage of the top's mean leaf (16
stages here). The hop carries no hold cell, and the synchronizer's path into
the register reads +14.9 ps at global route in trial 4 below, where it read
-185.6 ps at sign-off and -254.4 ps at the fourth pass's tree. The path
crosses the block, 320 um from the west strip to the assembler, so it stays
among the closer ones.

The top's registers on a tree net arrived a gate's delay ahead of the
registers behind the gates on that net: at TT on the sign-off's wires, 446.0
ps for the 105 free registers and 484.8 ps for the 1,766 gated ones. The
skid entries behind their gates were the latest port registers at SS, and
the free ones the earliest at FF. The free registers of each tree net now
get a `BUFx6f` of their own. The reset synchronizer and the partitions'
reset registers are left where they are, because their hops are timed
against the partitions' trees. Behind such a buffer slice 0's reset hop read
-122.3 ps at global route in the first trial, and -60.6 ps in the second,
with those registers left in place.

Left to choose its clusters, the builder took up to 31 sinks within 25 um
for each leaf buffer, about 100 fF, and those twelve leaf nets held the 183
pins over the 60 ps limit at TT. Leaf clusters now hold at most 10 sinks
within 12 um, and the gate copies keep their registers within 12 um each way
(flow/lib/clock.tcl's `split_clock_gates`, unchanged here).

The balance on the global route's wires used a route that assigned layers by
length alone, while the global route stage assigns them by resistance. In
trial 2 the tree stage read slice 0's leaves 40.5 ps late against the top's,
and the global route stage read them 29.8 ps early. The tree stage now
routes as that stage does. The delay stages are `BUFx4` in LVT now: with
eleven RVT stages ahead of the root the top's leaves moved more between
corners than the partitions' trees did, and the top's mean leaf came 30 ps
ahead of the flat mean at FF while it stood on it at SS.

Runs
~~~~

Each trial builds on the one before. Trial 1 puts stages ahead of the root
copy, clusters the leaves and buffers the free registers on nets that also
drive gates. Trial 2 buffers the free registers on every tree net and leaves
the reset registers out. Trial 3 joins placement's repair buffers to the
register block's group (see the placement record) and routes the balance by
resistance. Trial 4 makes the delay stages LVT and keeps the port buffers
out of the group. Trial 5 adds a scan buffer at each reset register (below).
WNS and hold are the global route stage's own figures (hold at FF), the hold
cells those of the tree repair, and the clock slew our own reading at TT, on
a global route of the stage's database, at every input pin of the clock
nets. On the routed fourth-pass top sign-off read 145.5 ps at 183 pins.

============== ======== ======== ======= ====== =============== =============== ============
trial          tree WNS GR WNS   GR hold hold   top leaves at   clock slew      port regs
                                         cells  SS (ps)         at TT           over, SS/FF
============== ======== ======== ======= ====== =============== =============== ============
fourth pass    -254.4   -127.2   0.1     1,668  184.7 to 718.5  146.3 ps, 332   27 / 8
1              -93.2    -122.3   4.8     252    601.2 to 713.2  not read        2 / 0
2              -112.6   -60.6    3.8     158    601.3 to 703.0  not read        not read
3              -93.8    -25.4    1.7     238    601.4 to 703.6  not read        0 / 0
4              -104.4   -49.1    3.1     211    607.1 to 717.6  79.6 ps, 9      0 / 0
5              -104.4   -50.0    3.4     213    607.1 to 717.2  not read        not read
============== ======== ======== ======= ====== =============== =============== ============

The flow now stands at trial 4. Its worst paths at global route::

    slice_reset_n[0]/QN   u_slice_0/rst_n                        -49.09
    scan_in[20] (input)   u_slice_0/scan_in[10]                  -10.59
    u_config_crossing.cfg_hash[8]/QN   u_rast_skid.marker_ahead[1]/D   -8.59
    ray_valid (input)     u_ray_skid.u_entry_0_gate.u_cell/ENA    -3.50

`rast_valid` into the raster skid's gate enables reads +9.7 ps, with no hold
cell on the port's net (its port buffer drives `_7144_` and `_8498_`
directly), the synchronizer into `assembler_reset_n` +14.9 ps, and the hop
from that register into the assembler +61.2 ps of setup and +64.0 ps of
hold, with no hold cell. The top's mean leaf is 678.3 ps at SS and 349.7 ps
at FF, against our flat means of 666.9 and 357.1 ps, and the worst port
registers stand at +34.3 ps (SS) and -18.8 ps (FF) from them. The worst
clock slew at TT is at the leaf buffers' inputs (79.6 ps at
`clkbuf_leaf_18_clk_core/A`), so the wires between tree levels still need
cutting for the limit.

The port register figures are our own estimate, not sign-off's: each
partition's registers are taken at its pin's arrival plus its own mean leaf
arrival (slice 373.3 ps at SS and 207.5 ps at FF, assembler 317.1 and 164.5
ps, from their routed repair reports), weighted by their count, and the
top's registers on paths from the west ports are compared with that mean. On
the fourth pass's global route it counts 27 over at SS and 8 at FF, where
sign-off counted 31 and 3 on the routed top.

Slice 0's reset hop is the worst path of trials 4 and 5. Its register takes
114.4 ps from clock to QN at 8.5 fF, where the partitions' reset budget
counts 74 ps at 4 fF, and those 40 ps are most of the miss. Besides the
pin's inverter, the QN drives the next flop of the register's scan chain.
Trial 5 put that scan load behind a `BUFx2` beside the register, but the
tree repair rebuffered the net (`rebuffer9184`) and the QN kept its 8.5 fF,
so the step was taken out again. In trials 2 to 5 the hop read between -25.4
and -60.6 ps, as the pin stages fell, which is at the edge of the 5% gate
before detailed route.

Not run
~~~~~~~

Detailed route, extraction, the routed repair and a sign-off run were not
run on these trials, so no figure here is on extracted wires, and the clock
slew at TT, the port register skew and hold at FF are estimates on the
global route's wires. The shift mode was not timed. The trials used the
fourth pass's partition views; the partitions' fifth-pass views will move
every arrival above.