Slice ECO
=========

The ECO stage had been tried on copies of the fourth and fifth passes'
routed slices. On the fifth pass's it failed the sign-off equivalence and
read -1,222.7 ps of setup at SS after its route. Both faults were in the
patch script, and both were worked on the placed slice of a clean build,
with the patch applied to the placed database and timed on placement
estimates, since the routed slice was being built again.

Equivalence
-----------

The sign-off equivalence failed on one register::

    fail registers: 1 of 5451 registers' next states differ from the synthesised netlist: u_arbiter.read_wins

The patch reuses an existing net wherever its values over the simulated
states equal those of the net it needs. The directory's bucket-complete
strobe, which feeds the arbiter's `complete_event`, needs a 24-bit key match
on an entry holding seven quads, and no random state makes one. It read 0
in all 16,384 states, as did 383 nets of the placed netlist, and the patch
took `scan_en`, which the simulation holds at 0. `read_wins` therefore never
saw a bucket complete, and the patch's own comparison, over the same states,
could not tell.

The patch now never reuses `scan_en` or a net that takes one of its values
in fewer than 16 states. It adds 8,192 directed states, found by a search
back from each such net through the cells' truth tables, and fails when a
net behind the patched endpoints still is not set both ways. A new bad case
moves the arbiter's strobe pins onto `scan_en`, and the patch fails on it
(the old patch passed it). The equivalence on the patched placed slice then
passed, 6 of 6 items.

Timing
------

The patch had rebuilt all eleven changed outputs of the arbiter as x1 copies
from the patched synthesis, moved their loads onto new nets and dropped the
base's sizes and repair buffers, though the new grant logic is the old logic
reading `read_wins` where it read the priority token. The new register's
data logic came seven gates after the late bucket-complete strobe, and new
cells were placed where every load of their input nets pulled them. The
worst path on the proxy, after the stage's repair::

     742.8 ^ _39117_/Y (NAND2x2)        the bucket-complete strobe
    1062.0 ^ eco_cell_119/Y (AOI21x1)   seven levels of new logic later
    1142.6 ^ wire7818/Y (BUFx6f)        long wire to the flop at read_priority's place
           u_arbiter.read_wins/D  slack -257.0

The patch now keeps the base's output logic wherever reading the new
register in place of the token gives the patched values: all eleven outputs
keep their cells, and two pins move onto an inverter of `read_wins`. A new
register's data logic is built as a select on its latest input, so the
strobe passes one AO22. Reused nets are taken where they have slack, new
cells are pulled by their input nets' drivers only, new gates on nets longer
than 25 um are x2, and a new flop drives far loads through a `BUFx4`. The
stage writes the arrivals and slacks that the patch needs on placement
estimates.

======================================== ============== ================ ==============
worst setup at SS, placement estimates   whole slice    through the      through patch
                                                        arbiter outputs  cells
======================================== ============== ================ ==============
base, placed                             +2.4 ps        +5.8 ps          n/a
old patch, after legalization            -434.4 ps      -434.4 ps        -434.4 ps
old patch, after the stage's repair      -261.1 ps      -257.0 ps        -261.1 ps
new patch, after legalization            -52.8 ps       -30.2 ps         -52.8 ps
new patch, after the stage's repair      +1.1 ps        +1.2 ps          +2.3 ps
======================================== ============== ================ ==============

With wire capacitance doubled and resistance taken 1.25 times, as a rough
stand-in for routed wires, the base read -301.9 ps through the arbiter's
outputs, the old patch -645.3 ps at `read_wins` and the new one -310.7 ps,
so the patched paths now lose what the base's lose. The new patch adds 67
cells (four flops, one `BUFx4` and one AO22 among them) and removes 8, and
scripts/eco_count.tcl counts 76 cells added, moved or resized on the proxy.
Scan shift passes on all 12 chains of the patched proxy.

Not checked
-----------

None of this was routed: the figures above are on placement estimates of
the placed slice, with ideal clocks, at SS only, and hold was not timed.
The directed-state search is a heuristic, so the patch's own comparison is
still simulation; the sign-off equivalence is the proof. The toggle check
on the patched nets has no bad case of its own. The late-input rebuild
fails outright where no cell of the library matches a function, rather than
falling back to the plain rebuild, and its thresholds were set on this one
ECO.

On the routed slice
-------------------

The fixed stage ran through on the slice rebuilt at this commit. Its patch
passed its own comparison on the routed netlist, after one second pass for
14 nets that the first states had not set both ways::

    directed states: 2489, nets around the kept modules still short of 16 states each way: 0
    PASS eco patch: 91 cells added, 7 removed

Its repair on placement estimates, with the rest of the slice held, took
the patch's worst setup from -32.6 to -13.8 ps with 4 buffers and 7 cells
sized up, and 128 nets lost their wires.

The detailed route does not stay with those nets. It lays every net of the
slice again from the guides (its first iteration ended at 1,976
violations), and works the base's own markers at every iteration. In its twelfth iteration it stopped
at a pin of an untouched net with no access point (DRT-1231 on
`u_banks.read_register[141]/SI`, 89 um from the nearest new cell). The
stage now takes up such a net's wires and routes again, and the second
route ran its 16 iterations to 250 violations, against the base's 194 at
the same cap. The stage took 3 h 22 min on eight threads, both routes
included::

    Detailed route stopped at u_banks.read_register\[141\]/SI without an access point: _01536_ loses its wires
    Detailed route after the ECO: 250 violations
    After the ECO: setup -204.8 ps, hold -8.0 ps

The worst path is the ECO's own, from `u_drain.active_valid` into the new
decision register `read_wins` (-204.8 ps). Two things cost it. The
register joined the clock leaf of `u_drain.partial_mask[15]`, whose
arrival at SS is 333.6 ps against 407.0 ps at the launching register, so
the path loses 73 ps to skew. And the patch's cells sit where their
drivers are, but their nets reach across the arbiter: `eco_cell_50`
(AO21x2) drives 18.6 fF at 123 ps of slew, and the OA211 after it takes
163 ps. On placement estimates the same path had read -13.8 ps. Next come
the base's directory write gate enables at -148.8 ps (base -139.4 ps).

======================================== ================== ==================
figure                                   base slice         ECO slice
======================================== ================== ==================
route violations at the cap              194                250
setup at SS, the stage's extraction      -139.4 ps          -204.8 ps
hold, the stage's extraction             -2.1 ps            -8.0 ps
cells added, moved or resized            n/a                99 (96, 1, 2)
cells removed                            n/a                7
equivalence with the patched RTL         n/a                passes, 6 of 6
frozen ports, pins, outline and tree     n/a                passes, 6 of 6
scan shift                               12 of 12 chains    12 of 12 chains
======================================== ================== ==================

The cell counts are scripts/eco_count.tcl's; the sign-off run's frozen
check counts 97 added or moved. Equivalence and frozen were first read in
a sign-off run limited to those checks, and the full run (recorded) gives
the same.

The full run also finds what the route at its cap left behind: two clock
nets of the tree open (`clknet_1_1_0_clk` and `clknet_2_2_0_clk`, each
without its wire to one tree buffer's input), so that their parasitics
are partial and the parasitics check fails outright, and 12 shorts, one of
them between a new net and a clock leaf. The base's route at the same cap
left no open. An ECO whose route cannot converge on the base's markers
therefore damages nets that it never touched, and the route has to be held
to the changed nets before the ECO can stand.

Not checked: whether the route that lays every net again could be held to
the changed nets (the held-net route that the kit's notes describe for
sky130 was not tried), and whether the decision register on a later leaf
and its cells sized for their routed loads would close the ECO's path.

Held route
----------

The last run left two clock trunks open, and its route reworked
767 nets around the patch. We tried holding the rest of the slice for the
detailed route: the router takes a net marked as a bump's net as fixed.
On the base slice with three nets taken up, a scratch route of two
iterations changed only those three and a patch on clk's pin, so the mark
holds. In the ECO stage the first try held every net but the patch's 129
and read 2,039, 725, 731, 674 and 663 violations in its first five
iterations, and was stopped. The second freed the signal nets with a pin
within 8 um of a new or changed cell as well (4,872 free, 27,130 held,
every clock net held). Its first five iterations read the same counts, so
the neighbours made no difference there. It stopped again at DRT-1231 on
`u_banks.read_register[141]/SI` in its twelfth iteration, and its second
route ran the 16 iterations to 470. The stage and the views after it took
3 h 34 min on six threads::

    Detailed route: 27130 nets held, 4872 nets free
    Detailed route after the ECO: 470 violations
    After the ECO: setup -501.3 ps, hold -8.0 ps

The new registers took the latest leaf within 15 um of the nearest
register, by the placement estimates of the stage's timing dump:
`read_wins` went onto `clknet_leaf_4_clk_regs` at 339.7 ps. On the routed
wires that leaf arrives at 321.8 ps and the launching register at 409.3
ps, so the register is still 87 ps early. The worst path then lost most of
its time in one held detour::

     848.9 ^ eco_cell_28/Y (XOR2x2)    66.9 fF, 530 ps of slew
    1568.1 ^ eco_cell_52/Y (OA211x2)   719 ps later
           u_arbiter.read_wins/D  slack -501.3

==================================== ================== ================== ==================
figure                               base slice         ECO, free route    ECO, held route
==================================== ================== ================== ==================
route violations at the cap          194                250                470
setup at SS, the stage's extraction  -139.4 ps          -204.8 ps          -501.3 ps
hold, the stage's extraction         -2.1 ps            -8.0 ps            -8.0 ps
stage time                           n/a                3 h 22 min, 8      3 h 34 min with
                                                        threads            views, 6 threads
==================================== ================== ================== ==================

Holding the signal nets leaves the patch's nets no room, and the route's
cost goes into detours. A sign-off run limited to routing, LVS and
parasitics (not recorded) finds the held route's database with 251
checker markers (163 on the free route's), the same two clock nets open
at the same breaks as before, and 12 shorts, among them
one between those two trunks and two patch nets, and partial parasitics on
both trunks. Their wires had been laid again (193 and 298 wire items in
the base, 397 and 410 now), so either they had lost their wires before
the hold was set or the hold did not keep them, though neither net's pins
change and their buffers did not move. The
route's rework of them is therefore not the cause that the last record
supposed, and the cause is not found. The flow is back on the free route.
The timing dump reads clock
arrivals on placement estimates, which read the chosen leaf at 339.7 ps
where the routed wires read 321.8 ps; it should read the base's extracted
wires for them. scripts/eco_count.tcl and the scan shift passed on the ECO
database of the free route, before this run replaced it; they were not run
on this one.

Open trunks
-----------

The held route's DEF shows how `clknet_1_1_0_clk` came apart. Its root
buffer `clkbuf_1_1_0_clk` stands at (109.6, 80.5 um), in the patch's area.
The base's wire runs on M4 from x = 110.457 um to a via up to M5 at x =
118.572 um, y = 82.476 um, and on to the east. In the ECO, the M5 piece and
its via from the base are still there, but the M4 run that reached them is
gone. The new wires come up on M3 at x = 118.017 um to a via and a
zero-length M4 patch at the same y, 0.55 um short of the kept via::

    base  NEW M4 ( 110457 82476 24 ) ( 118572 * 24 )
    ECO   NEW M3 ( 118017 80541 ) ( * 82476 )
          NEW M4 ( 118017 82476 24 )
          NEW M4 ( 118572 82476 ) VIA45

So a long piece of the trunk's old wire went and the rest stayed, and the
new wires end short of the kept ones.
`clknet_2_2_0_clk` loses its M5 run at x = 107.580 um from y = 28.476 to
57.132 um the same way, with a zero-length M5 stub where its new wires end
near `clkbuf_4_8_0_clk`. The held route marked every clock net fixed and
lost the same pieces, so they go before the router's own rip-up. Which
step drops them was not traced; the likeliest is the router's reading of a
net's old wires against its new guides.
Both nets carry the trunk rule and pass through the patch's area, where
the incremental global route gave them new guides, though their pins never
change. The ECO stage now
takes up the wires of every net with the trunk rule (11 nets in the slice)
along with the changed nets, so that the router lays each trunk whole from
its guides. [frozen] compares the tree's cells, places and sinks, which do
not move, so the trunks' new wires stand within it.

The timing dump now reads the base's SPEF at SS in place of placement
estimates, for its arrivals, slacks and clock arrivals. The patch then puts
`read_wins` on `clknet_leaf_4_clk_regs` at 363.0 ps, and the three stall
count flops on leaves at 353.4 to 358.9 ps.

The run (commit ce79733, eight threads) took 3 h 38 min in the ECO stage.
The route stopped at DRT-1231 on `u_banks.read_register[141]/SI` in its
twelfth iteration again and ran its second route to the cap::

    ECO: 91 cells from the patch, 98 cells new or changed after repair, 144 nets to route
    first route   2,406  731  786  671  660  543  490  487  459  444  367  339  stopped
    second route  2,544  892  804  764  748  742  738  729  729  726  596  581  574  562  541  541  534
    After the ECO: setup -488.1 ps, hold -1.5 ps

The recorded sign-off run finds no open net, and the parasitics check
passes. The route is worse than the free route's, though. Its worst path
runs through a patch net that the route detoured to 62.4 fF::

     938.6 v eco_cell_24/Y (OR2x2)
    1060.5 ^ eco_cell_26/Y (XOR2x2)    62.4 fF, 508.9 ps of slew
    1625.8 v eco_cell_75/Y (AOI21x1)   565.3 ps
           u_arbiter.read_wins/D       slack -488.1

`eco_cell_26` stands at (166.8, 28.9 um) and `eco_cell_75` at (145.0,
55.1 um), 48 um apart. The trunks laid again also moved the leaves:
`read_wins`'s leaf, 363.0 ps on the base's wires, arrives at 319.4 ps, 94
ps before the launching register `grant_taken`.

==================================== ================== ================== ==================
figure                               ECO, free route    ECO, held route    ECO, trunks whole
==================================== ================== ================== ==================
route violations at the cap          250                470                534
setup at SS, the stage's extraction  -204.8 ps          -501.3 ps          -488.1 ps
hold, the stage's extraction         -8.0 ps            -8.0 ps            -1.5 ps
checker markers, shorts              163, 12 in LVS     251, 12 in LVS     196, 15 in LVS
open nets                            2                  2                  0
DRC markers                          26                 not run            38
stage time                           3 h 22 min, 8      3 h 34 min with    3 h 38 min, 8
                                     threads            views, 6 threads   threads
==================================== ================== ================== ==================

The opens are cured, and the route around the arbiter is the ECO's
problem now. Three routes on this base have ended at its cap with 250 to
534 violations, all of them around the arbiter at y = 78 um and in the
base's own hot spots. The base route itself stops at its cap with 194, so
the ECO has no clean route to start from. The patch also spreads its cells
over 70 um, between `grant_taken` in the south-east corner and the arbiter.
Not tried: holding the trunks' new wires in a second route, a placement
of the patch's cells that keeps its nets short, and the ECO on a base
whose route converges.


Clock wires held, on the rebuilt base
-------------------------------------

The stage now keeps the base's clock wires through its detailed route
(flow/lib/eco.tcl, hold_clock_wires): each held net becomes a special net
drawn from its own shapes, its wire and pins set aside until the route is
done. It ran on the slice rebuilt from an empty folder, whose final route
had converged to 19 violations, with the same patch as before (91 cells,
8 removed, the four new registers on leaves 4, 2 and 21 of clk_regs) and
137 nets to route.

With every clock net that kept its pins held (1,283 nets), the route
stopped three times on an unchanged pin without an access point, each
time at the start of a route::

    [ERROR DRT-1231] Pin u_directory.ray_markers\[1\]/SE does not have access point
    [ERROR DRT-1231] Pin u_banks.read_register\[302\]/SE does not have access point
    [ERROR DRT-1231] Pin u_input_fifo.gen_ring\[2\].data\[210\]/D does not have access point

The retry takes up the net of the pin named and routes again, at most
twice, so the stage failed on the third. The first two pins came up again,
in the same order, when only the 11 trunk-rule nets were held, and the
retry got past them, so they are not the held leaves' doing; why this base
has pins that an incremental route finds no access point for was not
traced. The stage holds the trunks alone now, and its route ran to the
cap of 16 iterations without converging (3,508 s on four threads)::

    iteration    0      1      2      3      4      ...  12   13   ...  16
    violations   1,960  2,852  1,351  1,330  1,173  ...  963  963  ...  946

Most of the 946 lie around the arbiter between banks 2 and 3 (x = 100 to
120 um, y = 70 to 90 um): 363 shorts, 165 spacing and 357 end-of-line and
cut rules, the patch's own nets among them. The stage's extraction reads
-687.4 ps of setup, from rst_n into the drain's registers through a
repair buffer whose net the route took 777 ps to cross, and -46.8 ps of
hold, the base's.

scripts/clock_wires.tcl on the base and the ECO database::

    FAIL clock-wires verdict: 1286 clock nets, 1272 with the base's wires, 3 changed as
    expected (clknet_leaf_21_clk_regs clknet_leaf_2_clk_regs clknet_leaf_4_clk_regs),
    11 differing otherwise, 0 open

The 11 are leaves and lower tree nets that the router laid again near its
markers, eight of them beside the arbiter; the trunks are all the base's.
scripts/eco_count.tcl counts 103 cells added, moved or resized against
300, and 8 removed.

==================================== ================== ================== ==================
figure                               trunks whole,      every clock net    trunks held,
                                     fifth-pass base    held, rebuilt base rebuilt base
==================================== ================== ================== ==================
base route violations                194                19                 19
ECO route violations at the cap      534                stopped            946
setup at SS, the stage's extraction  -488.1 ps          not reached        -687.4 ps
clock nets not the base's            all trunks         not reached        11 besides the 3
                                                                           new registers'
==================================== ================== ================== ==================

So the ECO keeps the trunks but not the whole tree, and its route is worse
than the trunks-whole stage's on the older base.

Its sign-off run at commit 5e3f37d ends in SIGNOFF OPEN: equivalence with
the patched RTL, the frozen table (ports, pins, pin order, outline and the
clock tree's cells, places and sinks) and the 300-cell goal (101 counted)
pass, and routing (117 checker markers), IR (1.20%, as in the base), DRC
(15 markers), LVS (5 shorts at the arbiter), slack, clocks and electrical
stay open on their pending rows. Its first run, at 90ce08b, had failed on
the IR miss and the record before both were written down.


Every clock net held, signal nets laid again
--------------------------------------------

Two things kept the trunks-held route from converging. The incremental
global route of the changed nets finished with congestion, and the
detailed route started from the base's signal wires, which it reworked
around the arbiter for 16 iterations without getting below 946. The base
slice's own final route, which starts from empty signal nets after a whole
global route, converged to 19. The stage now holds every clock net whose
pins did not change (1,283 nets), takes the wires off every other net
(30,567) and routes them from a whole global route, which ended with no
overflow. No pin without an access point came up. The run (commit
4d854b4's stage, six threads) took 3 h 47 min::

    Clock nets held: 1283, signal nets laid again: 30567
    iteration    0       1       2       3      4      5      6      7
    violations   28,849  14,527  13,179  5,812  3,610  2,739  2,282  2,114
    iteration    8       9       10      11     12     13     14     15     16
    violations   1,932   1,656   1,176   935    837    770    747    736    690
    After the ECO: setup -264.8 ps, hold -42.1 ps

The route converged more slowly than the base's final route, which was
at 766 after its fourth iteration where this one was at 5,812; whether
the held clock wires cause that was not traced. Of the 690, 262 are
end-of-line keep-outs, 239 shorts and 73 spacing markers, most of them
around the arbiter (x = 100 to 110 um, y = 70 um) and below bank 2.
The rst_n detour is gone, and the worst path is the base's own, the
drain's active valid into the directory write gate enables (-264.8 ps
against the base's -222.9 ps).

scripts/clock_wires.tcl and scripts/eco_count.tcl on the base and the new
ECO database::

    PASS clock-wires verdict: 1286 clock nets, 1283 with the base's wires, 3 changed as
    expected (clknet_leaf_21_clk_regs clknet_leaf_2_clk_regs clknet_leaf_4_clk_regs),
    0 differing otherwise, 0 open
    PASS eco-count: 103 cells added, moved or resized (at most 300), 8 removed

==================================== ================== ==================
figure                               trunks held        every clock net
                                                        held, signal nets
                                                        laid again
==================================== ================== ==================
route violations at the cap          946                690
setup at SS, the stage's extraction  -687.4 ps          -264.8 ps
hold, the stage's extraction         -46.8 ps           -42.1 ps
clock nets not the base's            11 besides the 3   none besides the 3
                                     new registers'     new registers'
cells counted against 300            103                103
stage time                           58 min, 4 threads  3 h 47 min, 6
                                                        threads
==================================== ================== ==================

What failed or went unchecked: the route does not converge, and its 239
shorts are still to be worked; the ECO's own paths were not looked at
beyond the worst, which is the base's. The ECO top on these views was built
by make eco-top, but its sign-off run is the one on the trunks-held ECO
slice's views.


The ECO top linked to the ECO slice's abstract
----------------------------------------------

`make eco-top` compared the two slice abstracts byte for byte and stopped
on the slice above. Its abstract differs from the base's only in the extent
of its obstructions, which end at y = 111.875 um on every layer where the
base's end at 112.217 um, so every obstruction of the ECO slice lies inside
the base's. The stage now asks exactly that, with scripts/abstract_within.py:
the same size, pins and pin shapes, and each obstruction inside one of the
base's on its layer. Its bad cases (a pin moved or gone, an obstruction
grown or on a new layer, a polygon, a truncated block, a missing file) fail
in CI, and on the two real abstracts it reads::

    PASS abstract-within verdict: build/sorter_slice_eco/sorter_slice.lef has the base's
    8930 lines of size and pins, and its 9 obstructions lie inside the base's

The first sign-off run on the ECO top copied from the base top's database
ended in SIGNOFF FAIL on macros: the layout carries the abstract it was made
with, and the check found 9 differences from the ECO slice's LEF. Its
frozen check stopped again on a layout equal to its start. The stage now
reads the base top's DEF against the ECO slice's abstract (eco/relink.tcl),
so the ECO top's database is linked to the LEF that it is judged with, and
no longer equals the base's bytes. The frozen check then compares it with
the base top, and the stand-in that asked for equal bytes is gone with its
tool: row. The second run (recorded) ends in SIGNOFF OPEN::

    PASS  frozen       7 of 7 items passed
    PASS  macros       11 of 11 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
    setup/func/SS: -0.15758 ns, slice_reset_n[0]/QN to u_slice_0/rst_n; 73 of 8926 endpoints miss
    hold/func/FF: -0.020181 ns, ray_quad[246] to u_ray_skid.entry_0[246]/D; 3 of 8920 endpoints miss
    rule/M3.S.6: 196 of 'Min. corner-to-corner spacing between two M3 : 20nm'

================================ ==================== ==================== ====================
figure                           trunks-held slice's  copied database,     linked to the ECO
                                 views (7aafc8a)      this slice's views   slice's abstract
================================ ==================== ==================== ====================
verdict                          FAIL on frozen       FAIL on macros and   OPEN
                                                      the record
frozen                           stops on equal       stops on equal       7 of 7 pass
                                 layouts              layouts
setup at SS                      -638.5 ps            -157.8 ps            -157.6 ps
hold at FF                       -20.5 ps             -20.5 ps             -20.2 ps
DRC markers                      12                   228                  228
================================ ==================== ==================== ====================

The reset hop into slice 0 is the worst path as in the base top, now 103 ps
worse, since the ECO slice's timing view asks 544 ps of setup at its rst_n
pin where the base's asks 494 ps. The 218 DRC markers beyond the base top's
10 lie inside the ECO slice's wires, as the slice's own run finds them. The
flow's timing on the linked database reads -149.6 ps where the copied one
read -157.8 ps, with the same capacitance on every net of the SPEF. Sign-off
reads -157.8 and -157.6 ps, and the difference was not traced.

What failed or went unchecked: levels stays open on both partitions' runs,
IR on the tool: row (3.34% on the check's lumped load, as on the base top),
and scripts/ir_top.tcl was not run on the ECO top.


Held clock wires blocked for the global route
---------------------------------------------

Holding the clock wires, not the patch, kept the route from converging. We
routed the base slice with the stage's own steps and no patch (every clock
net held, every signal net laid again from a whole global route, five
detailed iterations, six threads), and it fell no faster than the ECO had::

    iteration                           0       1       2       3      4
    base, its own final route           19,861  6,471   5,343   766    279
    base, clock nets held               27,802  14,174  12,496  5,131  3,271
    ECO, clock nets held (4d854b4)      28,849  14,527  13,179  5,812  3,610

The global router's resources give the cause. With the clock nets held it
offered the same capacity as the base's own route (M4 499,004 against
499,008), though those nets' wires were no longer among its demand: a held
net is special and carries no supply, and the router leaves such wires
out. Its guides then laid signal wires over the clock wires, and the
detailed route had to move them. The stage now puts a blockage on each
held wire's metal (33,352 of them) for the global route alone and removes
them before the detailed route, which sees the wires themselves::

    Layer   Resource  Demand  (held, no blockages)   Resource  Demand  (blocked)
    M3      615,354   230,447                        606,649   241,888
    M4      499,004   212,422                        476,895   210,326
    M5      471,579   69,269                         457,229   71,341

The stage's run (ten threads, 1 h 35 min) converged much further::

    iteration    0       1       2      3      4      5      6    7    8
    violations   23,648  10,315  9,336  2,656  1,408  1,021  812  763  693
    iteration    9    10   11   12   13   14   15   16
    violations   655  426  283  255  206  201  179  176
    After the ECO: setup -362.0 ps, hold -41.4 ps

Of the 176, 74 are shorts, around the arbiter (x = 100 to 110 um, y = 70 to
90 um), at x = 40 to 50 um, y = 70 um and below bank 2. The clock wires
stay the base's, and the cell count is unchanged::

    PASS clock-wires verdict: 1286 clock nets, 1283 with the base's wires, 3 changed as
    expected (clknet_leaf_21_clk_regs clknet_leaf_2_clk_regs clknet_leaf_4_clk_regs),
    0 differing otherwise, 0 open
    PASS eco-count: 103 cells added, moved or resized (at most 300), 8 removed

Setup got worse on one path. The drain's active valid now reaches
u_drain.partial_mask[5] through a 52 fF net whose load takes 217.6 ps, and
that path reads -362.0 ps; the directory write gate enables, the base's
own worst paths, read -252.8 ps against -264.8 ps before.

Two other ways were tried on scratch databases and not adopted. Holding
every net that kept its pins and routing only the 137 changed nets ended
at 235 violations in minutes, but a changed reset net went round the held
wires and setup read -674.0 ps. Freeing also the signal nets of every cell
within 3 um of a changed one (3,785 nets) fell from 16,169 to 3,172 in six
iterations and was stopped.

The ECO slice's sign-off run (recorded) ends in SIGNOFF OPEN. Equivalence,
frozen and the 300-cell goal pass as before::

    fail setup/func/SS: -0.36201 ns, u_drain.active_valid/QN to u_drain.partial_mask[5]/D
    fail hold/func/FF: -0.041424 ns, u_banks.read_register[248]/QN to u_banks.read_register[208]/SI
    fail shorts: 29 shorts: _01532_ to net5595 to u_banks.bank_data_1[154], ...
    fail rules/Corner_Spacing/M3: 265, _00235_ and clknet_leaf_0_clk_regs at 101.943 80.399 um, ...
    fail drop/VDD: 1.2609 % (at most 1), 8.83 mV at clkbuf_5_20__f_clk

==================================== ================== ==================
figure                               clock nets held    held and blocked
                                     (4d854b4)          for the global
                                                        route
==================================== ================== ==================
route violations at the cap          690                176
checker markers                      996                498
shorts at LVS                        70                 29
DRC markers                          137                116
setup at SS, sign-off                -264.8 ps          -362.0 ps
hold at FF, sign-off                 -42.1 ps           -41.4 ps
slew at SS                           0.49 ns, 410 pins  0.62 ns, 275 pins
IR drop on VDD                       1.25%              1.26%
clock nets not the base's            the 3 new leaves   the 3 new leaves
stage time                           3 h 47 min, 6      1 h 35 min, 10
                                     threads            threads
==================================== ================== ==================

The corner spacing markers stay: 299 of the 498 lie between signal wires
and the held clock wires, which the detailed router takes as special wires
and does not hold to the corner rule (264 before). The worst slew is on the
same detoured nets beside the arbiter as the new worst setup path.

`make eco-top` on this slice passes the abstract comparison, and the ECO
top's sign-off run (recorded) ends in SIGNOFF OPEN with frozen and macros
passing::

    setup/func/SS: -0.15187 ns, slice_reset_n[0]/QN to u_slice_0/rst_n; 73 of 8926 endpoints miss
    hold/func/FF: -0.020181 ns, ray_quad[246] to u_ray_skid.entry_0[246]/D; 3 of 8920 endpoints miss
    rule/M3.S.6: 196, rule/M2.S.6: 17, rule/M4.AUX.3: 10, rule/M4.S.2: 6, rule/V4.S.1-2-3: 1

The reset hop reads 5.7 ps better than on the earlier slice's views (537 ps
of setup at rst_n against 544 ps). Its 230 DRC markers on the same 324
windows are 2 more than on the earlier slice's, all but the base top's 10
in the slice's wires.

What failed or went unchecked: the route still ends at its cap, and the
shorts and corner markers are not worked. No repair followed the route, so
the new 52 fF net and its slew stand. The comparison with the base's own
route rests on one diagnostic run of five iterations, on six threads.


Gaps at short edges
-------------------

A clean checkout's ECO slice GDS had gaps under 18 nm on M2 and M3 that
sign-off's deck did not show, around the arbiter (109.0, 80.3 um), at
(48.3, 78.4 um) and below bank 2 (109.6, 30.7 um). The deck reads some
windows of the die and passes gaps at edges of 36 nm and less, and
scripts/metal_check.py now measures such gaps over the whole die.

The ECO stage was run again, unchanged, on the base slice built again at
the commit after f2c9261 on seven threads, whose own final route ended at
119 violations where the recorded base had 19. A route cap of 30, then 20,
was set and taken back for the session's time. The route fell faster than
the recorded one::

    iteration    0       1      2      3      4      5    6    7    8
    violations   22,358  9,482  8,208  2,333  1,235  772  652  531  462
    iteration    9    10   11   12   13   14   15
    violations   422  262  231  222  232  158  141

What failed or went unchecked: the run was stopped in its last iteration
(141 at iteration 15) when the session closed, so its GDS was neither
streamed nor measured, and the reported
gaps were not worked. The base slice's own GDS, measured, has 6 gaps and
6 M4 bends (signoff/pending, row metal_check); one of its M2 gaps, at
(47.9, 78.5 um), lies near the reported place at (48.3, 78.4 um).


End blockages on held clock wires
---------------------------------

The ECO route holds the base's clock wires as special wires, and we took
the reported gaps for places where the router kept no end or corner
spacing to them. Commit d265fe3 made each held wire and via pad on M2 to
M5 a blockage through the detailed route, lengthened at both ends by its
layer's minimum spacing, so that a signal wire closer than that would
count as a short in the router's own count.

We ran the ECO stage twice on the slice built at f9f9ebe, each on four
threads beside the other: once as it stood at 904a724 (before the
blockages) and once with them (d265fe3, as in the tree at f9f9ebe). Both
held the same 1,284 clock nets, laid the same 30,664 signal nets again
and changed the same 98 cells. The blockages added 81,472 obstructions
to the detailed route, which then converged more slowly::

    iteration         0       1       2      3      4      5      6    7    8
    before            22,825  10,547  8,589  2,704  1,389  1,012  837  739  679
    with blockages    26,839  11,477  10,466 3,435  2,142  1,431  1,216 907 828
    iteration         9    10   11   12   13   14   15   16
    before            592  385  354  333  296  275  258  234
    with blockages    737  443  388  357  340  313  305  303

The whole-die metal check, as scripts/signoff_checks.sh runs it on the
ECO slice's GDS, fails on both::

    before           M2: 8 gaps under 18 nm, M3: 6, M4: 3 gaps under 24 nm, 5 shapes with bends, M5: 1 gap
                     FAIL metal check: 28 markers on M2, M3, M4, M5, M6, M7 of sorter_slice
    with blockages   M2: 8 gaps under 18 nm, M3: 8, M4: 2 gaps under 24 nm, 5 shapes with bends
                     FAIL metal check: 28 markers on M2, M3, M4, M5, M6, M7 of sorter_slice

The cause is another one. Every gap in both layouts lies inside a
violation that the router itself reported at the end of its route, most
of them Metal Spacing or end-of-line markers between two signal nets and
four between a signal net and a supply rail, beside bank 0 (48.1 to 49.5,
78.5 to 81.0 um), around the arbiter (107.8 to 109.9, 78.4 to 80.9 um)
and at the west edges of banks 1 and 2 (62.0 to 62.9, 28.4 to 31.3 um
and 109.5 to 109.6, 30.9 to 31.1 um). In the run before, no such
violation involves a clock net; with the blockages, one M4 gap (62.861,
31.056 um) lies in a short between u_banks.bank_data_1[104] and the
clock net ``delaynet_1_``. The gaps are the route's own unfinished
violations, left at its cap of sixteen iterations, and the blockages only
made that route harder. The five M4 bends are the base's trunk-rule
wires, held as they are.

Nor did the blockages keep signal wires off the held wires' corners. The
sign-off checker's routing and DRC groups, run alone on the layout with
them (no sign-off), read more corner spacing markers at the held clock
wires than the full run on the layout without them::

    without   542 checker markers, 291 corner spacing at held clock wires, 68 shorts
              105 DRC markers on the deck's 48 windows, 81 of them M3.S.6
    with      628 checker markers, 327 corner spacing at held clock wires, 104 shorts
              135 DRC markers on the same windows, 116 of them M3.S.6

So the blockages went out of the stage again, and eco/end_blockages.tcl
keeps them outside the build. The delivered ECO slice is the run without
them, which this commit's stage repeats, since its script is the one of
904a724 again. None of the six places reported on the layout of fcc2187
has a gap in it, because every signal wire there was laid anew, but
fourteen other gaps under 18 nm on M2 and M3 stand near them.

On the delivered ECO slice, scripts/eco_count.tcl counts 99 cells
added, moved or resized against 300 (8 removed), scripts/clock_wires.tcl
finds 1,284 of 1,286 clock nets with the base's wires and the other two
changed only where the patch added registers, and the scan shift passes
on all 12 chains. Its sign-off run (recorded) ends in SIGNOFF OPEN, with
equivalence and the frozen check passing.

==================================== ================== ==================
figure                               before (delivered) with blockages
==================================== ================== ==================
route violations at the cap          234                303
setup at SS, stage's extraction      -440.8 ps          -443.6 ps
hold, stage's extraction             -5.7 ps            -5.3 ps
metal check markers                  28                 28
sign-off checker markers, shorts     542, 68            628, 104
DRC markers on the deck's windows    105                135
M2 and M3 gaps under 18 nm           14                 16
stage time on four threads           1 h 47 min         2 h 11 min
==================================== ================== ==================

What failed or went unchecked: the gaps stay, listed with their widths and
places in signoff/pending (row metal_check). The route that leaves them
was not taken further, since a second ECO layout run did not fit in the
session. The ECO top was not built on this slice, since no base top has
been built on the new partitions.
