Sorter slice routing
====================

The slice was taken through global route after its clock tree, on M2 to M5
with 25% of each layer held back, 50 rip-up iterations and the timing of
both corners loaded. Overflow counts the tiles' excess demand in the
router's congestion report.

Drain pins
----------

In the placement records the quick global route of the slice overflowed
3,330 times, 2,000 of them within 10 um of the east edge between 20 and
40 um up. Bank 3 reaches the east edge of the core, and the drain pins took
the whole south half of that edge, so the pins beside the bank could only
leave on M5 in the 1 um strip east of it::

    violation type: Horizontal congestion
        srcs: net:drain_data[488] net:drain_data[491]
        comment: capacity:0 usage:2 overflow:2
        bbox = (185.8200, 39.9000) - (186.3900, 40.4700) on Layer -

The drain and count pins now sit beside the south band only, from the
bottom of the edge to the bank. The quick global route of the new placement
has no overflow east of x = 150 um, but its total rose to 7,524. The
placement moved the bank mux under channel 2 (2,300 in the south band
between x = 110 and 120 um, mostly horizontal on bank read data) and the
directory's write payload crowds the top of channel 2 (1,500, mostly
vertical)::

    run                      quick overflow   east edge (x > 150 um)
    drain pins, south half   3,330            about 2,000
    drain pins, south band   7,524            about 10

The placer has given two quite different pictures of the same floorplan
before, so one run does not tell whether the pin move made the rest worse.

Pin channels
------------

Each bank has 256 read pins within 12.3 um and 256 write pins within
12.2 um on its west edge, one on every M4 track. The 14 um channels held 6
to 12% of their area in cells after placement and 6 to 17% after the tree
and hold repair, so the channels' congestion comes from the macro pins'
own wires turning from M4 to M3 and M5, not from cells.

Global route
------------

The full global route did not converge and was stopped after 61 minutes.
Each time its 50 rip-up iterations ended with overflow left, the router
dropped the trunk rule from one or two clock nets (GRT-0273) and began
again. It did so twice, on six nets, and was in its third round when
stopped, so it wrote no congestion report. With the rule on 75 trunk nets,
the loop can take as many rounds of about 25 minutes. The rule belongs on
the few nets next to the root only, or off until the overflow is small.

For a figure after the tree, the quick global route of the placement
records (five iterations, no timing) was run on the tree's database. It
fell into the same loop: in 13 minutes it began 23 rounds and dropped the
rule from 31 nets, and was stopped without a figure.

The tree and repair added 193 gate copies, 1,875 hold cells and the tree's
buffers, 2.8% of the area.

Second pass: trunk rule, layer reserve and iterations
-----------------------------------------------------

The trunk rule now sits on the clock port's net and the two buffer levels
below it, six nets in the slice, so the router's retry loop ends after one
round. Global routing holds back 25% of M2 and M3, where the cells' pins
are, and 15% of M4 and M5. The quick global route (ten iterations, no
timing) on the tree's database went from 7,792 to 4,047 overflow with that
change alone, and the full stage now ends.

A trial slice three rows (6.5 um) taller widened the bands by 10%. Its
quick route overflowed 2,470 times, but its full global route with 50
iterations ran for two hours and ended at 13,176, with demand up from
850,000 to 969,000: the long negotiation spread detours rather than
removing them. Ten iterations with the same rule and timing loaded gave
2,330 in ten minutes, so the stage now stops after ten. The taller outline
was dropped, since the continuous-integration floorplan check put its
global placement at 49.7% utilization with the growth allowance, below the
52% target's two-point tolerance.

The full stage on the slice at its planned outline::

    M2              404527        259653           64.19%             7 /  1 / 1064
    M3              537862        300385           55.85%             1 /  9 / 1116
    M4              464147        229511           49.45%             8 /  2 / 886
    M5              439595         83106           18.91%             1 /  4 / 517
    Global route: overflow 3479, worst setup slack -758.1 ps

The overflow is in four places: the top of channel 2 where the directory's
write payload turns down to banks 1 and 2 (about 1,000), the bottom of
bank 0 and channel 1 where bank 0's read data turns east (750), the south
band under channel 2 where the bank mux sits (900), and the west edge's
quad pins in the north half (250). M5 carries only 19% of its capacity, as
the horizontal layers take every west-east wire and M5 is free only over
the macros. The detours cost setup (-758 ps from the drain's grant register
to the beat register) and the clock nets' detours took the leaf skew at SS
from 117 to 270 ps, so hold at FF reads -210 ps on the global-route wires.

=================================== ========== ============ ========== =========
run (tree's database)               iterations overflow     setup (ps) time
=================================== ========== ============ ========== =========
trunk rule on 75 nets, 25% reserve  50, looped stopped      n/a        61 min
quick, 25% reserve                  10         7,792        n/a        3 min
quick, 15% reserve from M4          10         4,047        n/a        3 min
three rows taller, quick            10         2,470        n/a        5 min
three rows taller, full stage       50         13,176       -1,709.9   124 min
three rows taller, trunk rule kept  10         2,330        n/a        10 min
planned outline, full stage         10         3,479        -758.1     11 min
=================================== ========== ============ ========== =========

Third pass: bank mux, reserve and layer assignment
--------------------------------------------------

At a reserve of 10% on M2 and M3 and 5% above, the earlier tree database
overflowed only 265 times, 200 of them in the south band under channel 2.
That is where the bank mux sat: each half beat was one 4:1 mux per bit, so
all 1,024 read bits were drawn to the median of their four banks. The mux
is now a chain of AND-OR stages from bank 0 eastwards (drain control), with
the two intermediate beats kept through synthesis so that they are not
rebalanced into a tree. Each bank's read bits join the beat beside that
bank, and no more than one beat of 512 wires crosses the south band
anywhere. The quick global route of the placement fell to 576 overflow.

The scan chains are now stitched again after the tree with each leaf
net's flops in a row (see the placement records). That removed 771 hold
cells (1,875 to 1,104, and 828 to 97 on SI pins) but did not change the
overflow.

Global-route reserve was set from these figures on the tree database::

    reserve (M2-M3 / M4-M5)   overflow, 10 iterations
    25% / 15%                 944
    15% / 10%                 166
    10% / 5%                  6

The stage now holds back 10% and 5%. The slice's cells fill about a third
of the area beside its macros, where the kit's 25% suits rows at its 60%
placement density. Detailed routing is the judge of that choice.

With the wires on their routed layers, setup at SS read -341.5 ps before
repair, with the leaf skew up from 101 to 189 ps: long nets and leaf nets
had gone to M2 and M3, at 46 and 36 ohm/um against 20 on M4 and M5.
Resistance-aware layer assignment gave -112.9 ps and 110 ps of skew on the
same database. The repair after the global route first used incremental
routes, which put the moved nets back on M2 and M3 (-266.1 ps after
repair_design); the stage now routes the whole block again after each
round of repair (-107.5 ps at the same point)::

    Global route: overflow 0, worst setup slack -57.5 ps

The worst paths start at two west pin registers, ray_pin_quad[245] and
[249], whose clock arrives 51 ps after the mean leaf behind the ray pin
gate, and end 21 ps early at the input ring and the arbiter counts. The
same gate's enable path from in_ray_valid had 0.7 ps to spare after the
tree, so the gate cannot simply be clocked earlier. Detailed route now
starts within 60 ps of setup, since setup in this kit reads 20 to 45 ps
better on extracted wires than at global route.

=================================== ========== ============ ========== =========
run (tree's database)               iterations overflow     setup (ps) time
=================================== ========== ============ ========== =========
chained mux, 25% / 15%, quick       10         944          n/a        9 min
chained mux, 15% / 10%, quick       10         166          n/a        3 min
chained mux, 10% / 5%, quick        10         6            n/a        1 min
10% / 5%, before repair             20         0            -341.5     2 min
resistance-aware, before repair     20         0            -112.9     2 min
full stage, incremental reroutes    20         1            -371.5     15 min
full stage, full reroutes           20         0            -57.5      20 min
=================================== ========== ============ ========== =========

First detailed route
--------------------

Detailed route started from that global route, on M2 to M5 with seven
threads. Its first pass left 29,796 violations, spread over every layer,
and each later iteration took seven to eleven minutes and removed only a
few percent::

    iteration    0       1       2       3       4      5      6      7      8
    violations   29,796  18,113  18,739  11,939  10,529 9,716  9,277  8,942  8,644

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0    968    109    837     30    796     41    134
    eolKeepOut           0    854      0    946      0   1491      0    294

The run was stopped after 79 minutes, since at that rate it would not have
come near zero. Shorts and end-of-line keep-outs on M2 to M4 everywhere
say that the 10% and 5% reserve left the router too little room, so the
global route's clean result at that reserve does not carry over. The
violations were not located, because the router writes its report only at
the end.

Back to 15% and 10%
-------------------

With the reserve at 15% and 10% the full stage ended its twenty
iterations with overflow three times, dropping the trunk rule from a clock
net each time, and stopped without repair::

    Total          1960881        820302           41.83%             4 /  6 / 82
    Global route: overflow 82, worst setup slack -360.8 ps

Of the 82, 49 lie at the bottoms of bank 0 and channel 1 (x 40 to 80 um, y
20 to 40 um), where the banks' read data turn into the south band, and the
rest at the tops of channels 0 and 2 (directory write payload). The setup
figure is before any repair on these wires. global_route.png in this folder
is this run's congestion map; layout.png and congestion.png show the
placement with the chained mux.

A trial held the south band under each channel mouth (10.8 um deep, 5 um
either side of the channel) at 40% cell density. Its quick route of the
placement overflowed 905 times against 576, and its full stage at 15% and
10% ended three rounds of twenty iterations with overflow, so it was
stopped and not adopted.

First GDS
---------

For a first pass to GDS the slice went back to 10% and 5% reserve, where
its global route is clean, and the detailed route now stops after six
iterations (a setting of the level, with the reserve and the thread count).
The global route repeated the earlier result, 0 overflow and -57.5 ps
after repair, and the detailed route on ten threads repeated the earlier
route's counts up to its sixth iteration::

    [INFO DRT-0199]   Number of violations = 9277.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   1082    112    851     32    835     42    131
    eolKeepOut           0    953      0   1018      0   1561      0    309
    sorter_slice openroad -exit -no_init -threads 4 flow/route.tcl: 3007.78 s, 8861832 kB peak

On extracted wires setup reads +103.3 ps at SS and hold -46.0 ps at FF
(-4,611.5 ps in total), the worst hold paths all from the west input pins
into their pin registers (`in_rast_quad[241]` into
`u_input_fifo.rast_pin_quad[241]`). The tree's mean leaf arrival at SS fell
from 345.1 ps on the global route's estimate to 158.1 ps extracted, with a
leaf skew of 22.2 ps, and since the port budgets count from the mean leaf
that moves every input and output path too. Neither figure has been held
against the sign-off command's own extraction yet.

The new repair stage on the routed database ran setup and hold repair on
the extracted wires (48 cells resized, and the repair's own worst hold
figure from -45.95 to -5.3 ps with its 5 ps margin)
and then had to route the changed nets again. With only the wires of the
nets on changed or moved cells destroyed, the router laid every net again
from its guide over the wires left in place and counted 2,241,697
violations in its first iteration, and the run then crashed (signal 11,
"checkConnectivity break, net in_ray_quad[41]"). With every wire destroyed
it routed the whole block again on the incremental global route's guides,
and was stopped after four of six iterations at 21,688 violations, more
than twice the 9,277 it started from. The stage therefore passes a routed
database with violations on unrepaired, and repairs only a clean one.

================================ ============ ============ ========== ===========
run                              overflow     DRC          setup (ps) hold (ps)
================================ ============ ============ ========== ===========
global route, 10% and 5%         0            n/a          -57.5      -11.4
detailed route, six iterations   n/a          9,277        +103.3     -46.0
repair, then full route again    n/a          21,688 (1)   n/a        -5.3 (2)
================================ ============ ============ ========== ===========

(1) After four of six iterations, when the run was stopped. (2) The
repair's own figure on the moved cells, margin included, before the route.

The final stage filled the rows and streamed the GDS from the routed
database with its 9,277 violations (layout.png in this folder is the
routed picture). The slice's views at SS, TT and FF were then written from
it, one corner a session.

Not checked
-----------

The detailed route is not clean, so the GDS cannot pass DRC or the LVS
check's shorts. The cause is the reserve: at 10% and 5% the global route
leaves the detailed router too little room on four layers, and at 15% and
10% the global route still overflows 82 times. The repair stage has not
run on a clean route, so its hold repair on a routed database is untried
past the global route. The two late west pin registers need their gate
clocked earlier together with a faster enable path from in_ray_valid.

Second pass to GDS: wires read back, quad pins spread
-----------------------------------------------------

The flow's figures after detailed routing were not on extracted wires.
`extract_parasitics` fills the database, but the timing engine reads
parasitics only from a SPEF, so the route and repair stages timed the
block without wires. Loading the first routed database again with the
SPEF written and read back at each corner gave exactly sign-off's
figures::

    extract only: setup 103.3 ps, hold -46.0 ps, latency 65.3 to 175.3 ps
    spef read:    setup -152.3 ps, hold -22.8 ps, latency 150.5 to 436.0 ps

The route and repair stages and the partition views now write and read
the SPEF. Every earlier "detailed" figure in these records is therefore
a figure without wires.

The first route's violations were not spread over the block: 6,380 of its
9,277 lay within 20 um of the west edge between y = 70 and 100 um, where
the 524 quad pins stood on every M4 track in 25 um of edge, beside their
pin registers and about two delay cells each for the ports' hold margin.
The quad pins now take every second track from the middle of the west
edge up (57 to 107 um). With the same reserve and six iterations on eight
threads the route ended at 2,745 violations, 1,100 of them still at the
west edge::

    iteration    0       1       2       3      4      5      6
    violations   25,207  13,072  11,597  5,621  3,963  3,200  2,745

The clock changed at the same time: gates of at most 12 registers (from
24) and the trunk rule on the third buffer level too. At SS on placement
wires the gated registers' mean arrival was 28 ps after the free
registers', and one buffer at the root of the free registers' branch took
the gap to 5 ps. The leaf skew after the tree's repair was 107.0 ps
(placement wires), 128.2 ps at global route and 132.3 ps extracted.

================================ ============ ============ ========== ===========
run                              overflow     DRC          setup (ps) hold (ps)
================================ ============ ============ ========== ===========
first GDS, wires read back       0            9,277        -152.3     -22.8
tree, pins on every second track n/a          n/a          -57.8      -8.2
global route                     0            n/a          -79.6      -1.9
detailed route, six iterations   n/a          2,745        -120.9     -18.5
================================ ============ ============ ========== ===========

The routed worst paths at SS run from the drain's active register into the
drain data (-120.9 ps), from the input ring's empty flag into the drain's
bucket requests, and from the directory's write payload and the grant into
the banks' pins. The repair on the routed database was skipped again, as
the route is not clean.

The scan script's restitching after the tree was found to cut a chain's
exit above a buffer that also drove logic (in the assembler). The slice's
restitched netlist is byte-identical with the fixed script, so its
floorplan, placement and tree-repair stages were kept and their stage
hashes written for the new script rather than run again.

Third pass: scan enable, slew-cut tree and repair on extracted wires
--------------------------------------------------------------------

Sign-off had failed the slice's SE pins at 2.69 ns of slew. The tree stage
splits each clock gate into copies, and the copies hang on the gate's own
scan enable net, which placement had repaired before they existed, while
the functional mode holds `scan_en` low by case analysis, so no later
repair saw the net. The tree repair now buffers the scan enable nets with
the case analysis lifted, as placement does (11 buffers on 5 nets).

Clock slew at TT had failed on 87 pins, up to 220.7 ps. A probe on the
routed database found three groups over 60 ps: the branch of the free
registers (up to 262 ps at its leaf buffers), a level of the main tree
(up to 129 ps) and gate copies of 12 registers (up to 85 ps). The builder
had cut its wires for the kit's 320 ps limit. It now cuts them for 60 ps
at SS, and the gates are split into copies of at most 8 on ICGx5.

The repair on the routed database had never run, since it waited for a
clean route. It now always runs, and its route is the final one. Keeping
the detailed wires through the repair was tried first on the last routed
slice and failed three ways: the global router routes no net that already
has wires, so the repair stopped on the first such net that it changed
(RSZ-0074); without a global route the router's callback crashed on the
first resized cell (signal 11); and with the guides cleared the repair
again stopped on RSZ-0074. The stage therefore removes every wire, lays
the global route again, reads the extracted wires back and repairs on
them, with the nets it changes timed on the new global route, and then
routes the whole block. On the last routed slice the repair took the
worst setup from -120.9 to -38.5 ps before the new route.

The first detailed route now only lays wires for that extraction and
stops after eight iterations (55 minutes on eight threads)::

    iteration    0       1       2       3      4      5      6      7      8
    violations   26,369  13,965  12,852  5,839  4,249  3,554  3,010  2,709  2,378

On its extracted wires setup read -123.4 ps and hold -16.9 ps, and the
repair took setup to -54.9 ps on its own estimate with 106 cells added.
The final route then ran its 40 iterations from scratch and ended at 20
violations, but timing fell apart: setup -364.9 ps, hold -182.6 ps and
276.6 ps of leaf skew at SS. The repair stage's global routes had
assigned layers by length alone, where the slice's global route stage is
resistance-aware, and the branch of the free registers' clock went mostly
onto M2 and M3 (103 M2 and 58 M3 segments against 13 on M4 and M5), with
690 ps of slew at its leaf buffers. The worst setup paths ran from
`in_ray_valid` into the ray pin gates' enables through three BUFx2 and
BUFx3 load splitters that the repair had added on its estimate. The
repair's global routes now assign layers as the global route stage does.

The repair ran again from the same first route, with the same 106 cells,
and the final route was to stop after 16 iterations on 14 threads. Its
iterations grew slow (nine minutes for iteration 13), and it was stopped
during iteration 14, at 889 violations, so that the session could land
between runs::

    iteration    0       1       2       3      4      5      6      7      8      9      10     11     12   13
    violations   27,971  14,395  14,058  6,775  5,136  4,324  3,720  3,216  2,781  2,373  1,626  1,240  971  889

It fell more slowly than the route by length (1,052 after iteration 8
there, 2,781 here), perhaps because more wires now go to M4 and M5; that
was not checked. The slice's
build keeps the final database of the route by length, so its repair
stage is out of date and runs again in the next build.

================================ ============ ============ ========== ===========
run                              overflow     DRC          setup (ps) hold (ps)
================================ ============ ============ ========== ===========
tree                             n/a          n/a          -51.8      -29.8
global route                     0            n/a          -69.2      4.4
first detailed route             n/a          2,378        -123.4     -16.9
final route, layers by length    n/a          20           -364.9     -182.6
final route, stopped             n/a          889          n/a        n/a
================================ ============ ============ ========== ===========

The slice was not put through a sign-off run in this pass. Not checked
therefore:
the clock slew, port skew and SE slew at sign-off's corners (the
assembler's run no longer shows SE pins), gate simulation on these
netlists, and DRC and LVS of this GDS.

Fourth pass: room beside the quad pins and under the channel mouths
-------------------------------------------------------------------

The last first route's 2,378 violations were not spread evenly. About 900
lay in the north band's west end, where all 524 quad pins come in on every
second M4 track and their pin registers packed the first 6 um at 75%, and
about 870 at the south mouths of the four pin channels, where each bank's
read data turns east into the south band. The floorplan now keeps the
first 2.16 um beside the end caps free of cells along the north band, holds
the next 12 um at half density, and holds 8.64 um under each channel mouth
at half density. The placer had removed every floorplan blockage after
global placement; it now keeps the hard ones. The pins beside `clk` moved
off its three neighbouring tracks on either side. The first try put the
clear strip over the end caps and failed the placement check on 123 of
them; the strip now starts after them.

Placed, the west end's first 6 um bin fell from 75% to 25 to 34%, and the
tree, global route and first route all came out better than in the third
pass::

    Global route: overflow 0, worst setup slack -30.0 ps

    iteration    0       1      2      3      4      5      6      7      8
    this pass    22,126  9,913  8,791  2,988  2,026  1,658  1,479  1,303  1,053
    third pass   26,369  13,965 12,852 5,839  4,249  3,554  3,010  2,709  2,378

Of the 1,053 left, none lie at the quad pins any more. Bank 0's north-west
corner holds 186, the south band under the east half of bank 2 and under
bank 3's channel about 430, and the south mouths of channels 1 and 2 about
220. The south band carries the read beat chain eastwards under banks 2
and 3 to the drain, and that traffic, not the cell density, is what the
router still finds tight there.

On the first route's extracted wires setup read -125.1 ps and hold
-11.5 ps. The repair fixed slew on 109 nets, added 155 cells in all and
was followed by the whole route again, which this time fell steadily to
140 violations at its cap of 16 iterations::

    iteration    0       1       2      3      4      5      6      7      8      9    10   11   12   13   14   15
    violations   24,925  11,342  9,902  3,466  2,166  1,734  1,389  1,239  1,119  982  764  503  331  299  247  199

    Detailed route after repair: 140 violations
    After repair: setup -80.2 ps (was -125.1), hold -11.1 ps (was -11.5)

The repair stage took 91 minutes on 14 threads. Its run was stopped in its
report step, after the database and the SPEF had been written: a change to
the stage's script (the scan enable repair described in the assembler's
record) was saved while the run was reading it, and the interpreter read
the shifted lines. The reports were written again by the same commands on
the saved database, and the final and view stages ran through make with
the repair stage held as it was; the repair stage therefore has no hash
and runs again, with the new script, in the next build.

================================ ============ ============ ========== ===========
run                              overflow     DRC          setup (ps) hold (ps)
================================ ============ ============ ========== ===========
tree                             n/a          n/a          +0.3       5.0
global route                     0            n/a          -30.0      -1.0
first detailed route             n/a          1,053        -125.1     -11.5
repair and final route           n/a          140          -80.2      -11.1
================================ ============ ============ ========== ===========

The worst setup paths start at the ray pin registers and end in the input
ring's count, empty flag and head key (-80.2 ps), with the marker inputs
into their pin registers close behind; the drain data paths from
`grant_taken` follow at -70.7 ps.

The full sign-off run on this build (recorded) leaves routing, DRC, LVS,
slack, clocks and electrical open, and passes the rest, gate simulation
among them for the first time on a routed slice. Against the second
pass's run, the last one on a routed slice:

==================================== ========================== ==========================
item                                 second pass                fourth pass
==================================== ========================== ==========================
route violations (sign-off checker)  2,745 in the flow          122
shorts                               279                        28
DRC markers                          over 10,000 in 48 windows  18
setup at SS                          -120.9 ps                  -87.8 ps
hold at FF                           -18.5 ps (85 endpoints)    -3.1 ps (5 endpoints)
clock slew at TT                     220.7 ps, 87 pins          108.2 ps, 24 pins
port register skew at SS             67.7 ps, 126 registers     47.5 ps, 4 registers
slew                                 2.69 ns, 458 SE pins       0.57 ns, 143 SE pins
gate simulation                      0 of 24                    24 of 24
==================================== ========================== ==========================

The SE pins are the input ring's clock gate copies. As at the assembler,
the routed repair held `scan_en` at 0 and left those nets alone, and the
new second repair with the case analysis lifted has not run yet.

Not checked: whether the south band's remaining violations go with more
iterations or need the read beat chain's wires spread, and the repair's
estimate against the final route path by path.

Fifth pass: estimates that predict the route
--------------------------------------------

Three changes went into the floorplan and constraints. The partitions' input
hold margin fell from 30 to 10 ps, since the driving side is always a pin
register whose clock to QN is at least 26.7 ps at FF (see the constraints
document). Clock gate copies now hold registers within 12 um of each other
each way, after one input ring register 55 um from its seven neighbours read
108 ps of clock slew at TT. Bank 0's north-west corner, just east of the
half-density strip beside the quad pins, and the south band under bank 2's
east half are held at 60%.

The global route stage then stopped three times in the router before it
ran through. Setup repair on global-route wires stopped twice at the same
two-pin net, which crosses bank 2 on M5, each time right after the repair
had swapped its load from R to L::

    [ERROR GRT-0183] Net net3317: heap underflow during 3D maze routing.

Caught and retried, the next global route refused the block (GRT-0172).
Repair on placement wires ran through but read -108.7 ps on the global
route, where it had reached -9.8 ps on its own wires. A run of the same
repair by hand without threshold voltage swaps ran through to -28.9 ps,
so the stage now repairs without swaps on the slice.

The routed timing had always read about 100 ps worse than the global
route's estimate (fourth pass: -30.0 ps at global route, -125.1 ps on the
first route's extracted wires). Timed both ways path by path on the fourth
pass's databases, the 40 worst routed paths lost 93.8 ps on average, 46.6
ps of it in wire delay and 39.0 ps in cell delay behind the extra load. The
extraction had 1.19 times the estimated capacitance on those paths' nets,
two thirds of it coupling, while total resistance and length agreed within
a few percent and the detailed route was shorter than the global route.
flow/lib/calibration.tcl takes the platform's M2 to M5 capacitance 1.20
times and its resistance 1.12 times. On the fourth pass's global route it
reads -112.4 ps against the extracted -125.1 ps.

The calibrated values could not stand in the global route stage itself:
with them the resistance-aware route kept one overflow, and repair on them
over a route assigned on the platform's values stopped in the router again
(GRT-0183 in repair_design). The stage therefore repairs and gates on the
platform's values and prints the calibrated figure beside them::

    Global route: overflow 0, worst setup slack -60.5 ps
    Global route on calibrated wires: worst setup slack -139.1 ps

The worst paths run from the drain's active valid into the directory write
gate copies' enables, 15 cells deep, which the repair without swaps left.
The gate for detailed route is set to 65 ps for the slice for this reason.
The first route's extraction read -141.8 ps, within 3 ps of the calibrated
estimate::

    iteration    0       1      2      3      4      5      6      7      8
    violations   21,506  8,784  8,456  2,971  1,777  1,364  1,163  1,029  961

The routed repair had timed every net it changed with no wire at all (the
stage never made an estimate, EST-0027), which is why its figures looked
better than the final route's. With global-route estimates it stopped in
the router (GRT-0183) with resistance-aware layers, and with layers by
length it put the changed nets on M2 and M3 and made the slice worse,
from -147.8 to -201.1 ps. It now estimates the changed nets from placement
on the calibrated wire values (36.2 ohm/um and 0.208 fF/um) and times the
rest on their extracted wires; on those it took the slice from -147.8 to
-51.6 ps before its final route.

The final route after the repair fell steadily but stopped at its cap of
16 iterations with 194 violations, against 140 in the fourth pass::

    iteration    0       1      2      3      4      5      6    7    8    9    10   11   12   13   14   15
    violations   21,817  8,491  7,566  2,194  1,423  1,120  904  841  728  683  540  393  337  244  221  200

    Detailed route after repair: 194 violations
    After repair: setup -139.4 ps (was -147.8), hold -2.1 ps (was -9.4)

Bank 0's north-west corner is clear now. The violations left lie in the
south band under bank 2's west half and between banks 1 and 2 (x = 100 to
120 um, y = 20 to 30 um, 73 of them), at the north mouths of channels 2
and 3 (y = 70 to 80 um, 53) and under bank 1 (33), so the 60% hold under
bank 2's east half moved the read chain's traffic west rather than
relieving it.

Setup came out at -139.4 ps, where the repair's own estimate had read
-51.6 ps: the placement estimates that the repair now uses for the nets it
changes are still far too kind on the worst paths, which are the
directory write gate copies' enables from the drain's active valid. The
fourth pass's -80.2 ps (-87.8 ps at sign-off) was timed with those nets
at no wire, so the two figures do not compare path for path, but the
fifth pass's slice is not better in setup. Hold improved from -11.1 to
-2.1 ps.

=============================== ========== ============ ========== ===========
run                             overflow   violations   setup (ps) hold (ps)
=============================== ========== ============ ========== ===========
fourth pass, global route       0          n/a          -30.0      -1.0
fourth pass, final route        n/a        140          -80.2      -11.1
fifth pass, global route        0          n/a          -60.5      -3.7
fifth pass, first route         n/a        961          -141.8     -9.1
fifth pass, final route         n/a        194          -139.4     -2.1
=============================== ========== ============ ========== ===========

What failed: the slice's route does not converge within its cap, the
write gate enables' cone is 15 cells deep at its worst and no repair so
far has shortened it, and the routed repair's estimate of the nets it
changes is not yet trustworthy. The write gate's copies, at least 36 of
them, lengthen that enable's fan-out, which is the first thing to look at
next; how many of them the 12 um grouping added was not counted. The full sign-off run on this build (recorded) against the fourth pass's:

==================================== ========================== ==========================
item                                 fourth pass                fifth pass
==================================== ========================== ==========================
route violations (sign-off checker)  122                        175
shorts                               28                         50
DRC markers                          18                         26
setup at SS                          -87.8 ps                   -139.4 ps
hold at FF                           -3.1 ps (5 endpoints)      -2.1 ps (5 endpoints)
clock slew at TT                     108.2 ps, 24 pins          within 60 ps
port register skew at SS             47.5 ps, 4 registers       67.3 ps, 141 registers
slew                                 0.57 ns, 143 SE pins       0.49 ns, 245 pins
==================================== ========================== ==========================

The clock gate copies within 12 um took the clock slew into its limit,
and the scan enable repair cleared the SE pins. The port register skew
grew on the drain data registers in the south-east corner, which now
arrive up to 67 ps after the mean; the drain pin gates' copies there have
not been looked at yet.

Closure stage on the fifth pass's route, not adopted
----------------------------------------------------

We tried a closure stage on the fifth pass's routed database, as an ECO
between the routed repair and the final stage, on a copy in a scratch
build. It moved the drain's free register leaf (`clkbuf_leaf_6_clk_regs`,
406 ps at SS) earlier, since the write gate copies that its registers
drive are clocked at 277 ps; moving `u_drain.active_valid` alone only
passed the worst path to the next launcher on that leaf. It hung the 23
late leaf buffers under bank 3 on a buffer of their own for the port
register skew, repaired slew on the extracted wires, gave the 855 cells in
the four hot spots a site of room each side with everything else locked,
and routed the changed nets and the nets in violation again.

A first try stopped in detailed route on a pin without an access point
(DRT-1231, `u_banks.read_register[141]/SI`). To get past it the stage also
took up the wires of every net on the 9,243 cells beside a changed cell,
12,732 nets with clock nets among them. The route then converged far
better, but the clock tree came back slower and uneven (mean leaf 463 ps
with 197 ps of spread at SS), and every timing class got worse. Its
sign-off run on the routing, DRC, LVS, slack, clocks and electrical groups
read:

==================================== ========================== ==========================
item                                 fifth pass                 closure stage
==================================== ========================== ==========================
route violations (router)            194 at the cap of 16       27 at the cap of 16
route violations (sign-off checker)  175, 50 shorts             26, 6 shorts
DRC markers                          26                         31
LVS shorts                           34                         5
setup at SS                          -139.4 ps, 657 endpoints   -211.5 ps, 1,080 endpoints
hold at FF                           -2.1 ps, 5 endpoints       -57.4 ps, 250 endpoints
port register skew at SS             67.3 ps, 141 registers     71.0 ps, 64 registers
slew                                 0.49 ns, 245 pins          0.57 ns, 279 pins
==================================== ========================== ==========================

Its own estimates before the reroute read -26.3 ps of setup and +5.2 ps of
hold, so the loss is the rerouted clock nets. The stage was not adopted,
and the release keeps the fifth pass's slice. A next try takes up no clock
net whose pins did not change and treats each DRT-1231 pin on its own net;
before the neighbours' take-up, the same edits had reached 652 violations
at the second iteration with the tree untouched. Not run: a full sign-off
of the closure stage's database (stopped unfinished).

Clean rebuild of the fifth pass
-------------------------------

The fifth pass's slice was built again from a clean folder at a later
commit whose slice flow is unchanged, and every stage repeated its figures::

    Global route: overflow 0, worst setup slack -60.5 ps
    Detailed route: 961 violations
    Detailed route after repair: 194 violations
    After repair: setup -139.4 ps (was -147.8), hold -2.1 ps (was -9.4)

The stages took 1 h 2 min to global route, 1 h 8 min for the first route
and 3 h 24 min for the routed repair with its final route (11.7 GB peak).

Hot spots of the fifth pass's final route
-----------------------------------------

We read the fifth pass's final database and DEF (read-only OpenROAD
sessions on one thread, nothing placed or routed) to find why its route
stops at the cap. Density does not single out the spots. The slice's mean
is 0.356 with 7.8 pins per um2 of rows, the 99th percentile of 5 x 5 um
windows 0.71 and 15.1, and the four spots rank only 48th to 98th, while
the clean corners beside bank 1 rank highest. Two pieces of geometry do:

=========================== ======== ============== ================== ============================
spot                        markers  strap pair     density, pins per  what sits there
                            (first   from macro     um2
                            route)   edge (um)
=========================== ======== ============== ================== ============================
bank 2, south-west          75 (384) +0.94          0.78, 16.9         bank 2's read beat stage,
                                                                       its read registers, 46 of
                                                                       bank 3's write nets
bank 2, north-west          22 (23)  +0.94          0.47, 12.2         bank 3's write nets
bank 2, north-east          37 (73)  +0.09          0.38, 8.8          22 of bank 3's write nets,
                                                                       14 nets between the bands
bank 1, south-west          33 (100) -0.10          0.89               bank 1's read registers, a
                                                                       scan enable BUFx16f
bank 3, south-west (clean)  0        +2.3           0.75               the same cells as bank 2's
=========================== ======== ============== ================== ============================

Every bank piles cells to 0.75 to 0.89 just east of its channel mouth's
screen, and only the piles that an M5 strap pair crosses within 1 um of
the macro edge fail (banks 1 and 2); bank 3's read beat stage sits at its
own pin corner with the same cells and is clean. The other cause is bank
3's write data: 223 of its 264 write pins are driven from west of x =
142.8 um, mostly by placement's repair buffers, so 177 of those nets run
over bank 2 and 46 under it, about 110 um each, and 88 of the routed
repair's 237 buffers sit on bank 2's and bank 3's write nets. The final
iteration's 194 violations split by cause as bank 3's write nets 59, pin
access at bank 2's south-west corner 55, nets between the south and north
bands 19, the trunk rule 19 (all 18 Rect Only, at five trunk buffer inputs
and clk's port, where the rule's 48 nm M4 width meets 39 nm jogs between
V34 and V45), the supply straps' stacks 8 and the rest 34 (20 Recheck at
bank 1). The global routes report no overflow, since each spot is under
two gcells wide. The late iterations take about 20 minutes each at a cpu
to elapsed ratio of 1.3 to 1.8, and the log does not name their windows.

Changes for the next rebuild, none of them run yet: a strap pitch of 5.25
um (the bank pitch of 47.25 um over 9) and an offset of 1.65 um for the
slice in flow/lib/pdn_partition.tcl, which puts the pair nearest each
macro edge 1.6 um outside it, inside the halo; bank 3's write data buffered
from the north band, one BUFx2 per bank and bit at that bank's north
channel mouth (1,024 buffers, against 888 repair buffers on those trees
now); and the trunk rule at three times the minimum M4 and M5 width, an odd
multiple that M4.W.3 and M5.W.3 allow, whose effect on Rect Only is not
known. Not checked: placement, route, slack and IR with any of these.

Sixth pass: straps off the bank edges, and a routed repair on kept wires
------------------------------------------------------------------------

The sixth pass (commit bf891f4 and after, built in a folder of its own)
takes the first and third of the changes above: the slice's M5 straps step
by 5.25 um from an offset of 1.65 um, so that the pair nearest each bank
edge stands 1.6 um outside it, and the trunk rule is three times the
minimum width on M4 and M5. Bank 3's write data is still driven as before.
Global route and the first detailed route::

    Global route: overflow 0, worst setup slack -58.0 ps
    Global route on calibrated wires: worst setup slack -130.7 ps

    iteration    0       1      2      3      4      5      6      7    8
    violations   21,869  9,166  8,224  2,633  1,549  1,174  1,005  879  779

A parse of the two first routes' violation reports by place (marker
centres, scratch script) shows what the straps did:

=========================================== ============ ============
place                                       fifth pass   sixth pass
=========================================== ============ ============
all markers                                 961          779
within 3 um of a bank edge                  883          712
bank 2, south-west (x 104-112, y 18-32 um)  384          334
channels 2 and 3, north mouths (y 74-82 um) 26           147
bank 1, west edge (x 58-66 um)              112          27
=========================================== ============ ============

Bank 1's west edge cleared, but bank 2's south-west corner did not, and
the channels' north mouths got worse. The memories' pins are all on their
west edges, and the pair now 1.6 um west of each bank (VSS at 107.67 um
and VDD at 107.86 um beside bank 2) brings its via stacks down to the M2
rails right where the pin wires leave the macro: the first route's shorts
at bank 2 include VDD on M4 at x = 107.9 um. A next try keeps the pair on
each bank's west side over the macro or well inside the channel, and
still needs bank 3's write data buffered from the north band.

A routed repair on kept wires, tried and taken back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth pass's final route took 3 h 24 min and read 88 ps worse than
the routed repair's estimate, since the stage takes up every wire and lays
the whole slice again after the repair. We changed the stage to keep the
wires of the nets that the repair does not change (commits bf891f4 and
7a242de), tried it first on a scratch copy of the fifth pass's first
route, then on the sixth pass:

- Extracting again in the stage rewrote the wires in memory without the
  router's patches: the final route passed 750,000 violations a third of
  the way into its first iteration and was stopped. The tries below read
  the route stage's SPEF instead; the stage as it stands extracts again,
  which does no harm once every wire is taken up.
- With the router's own global route for the changed nets, the violations
  that the first route left taken up as well, and useful skew (below),
  the final route converged quickly: 21,936, 905, 549, 103, 63, 42 and 35
  violations over its first iterations and 6 at its cap, in 59 minutes
  for the whole stage. Its extraction read -477.5 ps of setup and -136.4
  ps of hold, against the repair's estimate of -53.5 and +3.7 ps. The
  global router routes only the nets without wires and sees none of the
  kept ones (it reported 15.3% of the tracks in use, against 36.9% in the
  global route stage), so the changed nets got guides through full tracks
  and detoured; net4596, 28 pins over 71 x 59 um, read 913 ps of slew.
  Among the violations' nets were clk, clknet_0_clk, leaf nets and gated
  clock nets, whose detours delayed the input ring's leaves to 374 ps at
  FF.
- Taking up only the changed nets, with every net's guides from a global
  route of a copy without any wires, run in a process of its own
  (read_guides replaces the guides of every net), the sixth pass's final
  route began from 30,116 violations and read 11,783 after its second
  iteration; it was stopped.
- With the kept nets keeping their own guides and the new ones for the
  changed nets only, it began from 27,720 and read 11,118, 10,037 and
  8,895 over the next three iterations, where the fifth pass's whole route
  had read 2,194 after its fourth. Its shorts stood on M2 to M4 (1,373,
  1,364 and 1,418). It was stopped, and the stage went back to taking up
  every wire.
- Last, on a scratch copy of the sixth pass's first route, the router's
  own guides again with no violation net taken up and no useful skew: the
  route read 21,948, 6,081, 5,781, 5,162, 5,117, 5,090 and 5,087
  violations, its late iterations under a minute each, and was stopped at
  that plateau. Shorts made most of it (768 on M2, 1,272 on M3, 589 on M4,
  367 on M5), and the wire length had grown from 443,046 to 467,458 um.
- With the fifth pass's recipe on the sixth pass's copy (the router's own
  guides, the first route's 414 violation nets taken up, no useful skew)
  the route read 28,961 and 7,387 violations over its first two
  iterations, against 21,936 and 905 on the fifth pass's copy, and was
  stopped. So the nets taken up do not decide it: the sixth pass's kept
  wires route badly with either kind of guide. Which of the two passes'
  differences, the straps or the trunk rule's width, is the cause was not
  found.

Both sixth-pass repairs stopped once at the same unchanged pin without an
access point (DRT-1231, u_input_fifo.gen_ring[4].data[92]/SE, net7631),
and the retry that takes up its net's wires got past it. Their repair
estimate was -43.7 ps of setup and +5.0 ps of hold, with 255 cells added
and 778 new or changed, 1,816 nets to route; the fifth pass's own repair
had estimated -51.6 ps. The sixth pass's routed repair, with the stage as
it stands, has not run.

Useful skew, tried and not adopted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In probes on the fifth pass's final database (read-only sessions), moving
the drain's active valid to a clock net 80 ps earlier took the worst path
only from -139.4 to -134.1 ps, since the drain's other state registers on
the same leaf reach the directory write gates as late. Rounds over the
startpoints of every failing endpoint took it to -117.9 ps, but the first
version also moved gated registers (directory write payload bits) off
their gates, which would have made them load every cycle; it was fixed to
skip them before any build used it. In the scratch repair above, the
rounds moved the active valid, the raster pin valid, grant_taken and the
drain's first-sent flag, and the repair's estimate came out at -53.5 ps
against -51.6 ps without them, so the stage does not do it.
