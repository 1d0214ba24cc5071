Wave merger power grid
======================

The top's grid has M1 and M2 rails and M5 straps for its own cells, and M8
and M9 straps of 1.6 um over the whole die, 25 um apart per rail. M8 reaches
the partitions' M5 supply straps and the top's own M5 straps through via
stacks across M6 and M7, which carry no straps, so that M6 stays free over
the partitions for the top's west-east signals. The two rails' M9 straps
stand 12.5 um apart, so that a bump pad of about 16 um square over one
rail's strap clears the other rail's.

The grid is fed only at bump pads, each rail's 50 um apart in both
directions, with the ground pads half a pitch north of the supply pads. The
sign-off configuration lists them as its power sources, eight points 2 um
apart along the strap under each pad, and a script in the flow writes them
from the floorplan database. The current outline gives 60 supply pads and 54
ground pads.

On the placed database, every shape of both nets is connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    VDD vias: via7 1338 via6 1338 VIA56 1338 via8 272 VIA45 13088 ...
    VSS vias: via7 1265 via6 1265 VIA56 1265 via8 284 VIA45 13272 ...

The stacks from M5 to M8 are drawn with a cut pitch of 0.078 um, which
leaves 46 nm between V6 cuts and between V7 cuts of 32 nm, and the M8 to M9
arrays with 0.114 um. The deck was not run on them, since the top has no
GDS yet.

Not run
-------

The static IR drop was not computed. The sign-off check needs the final
database and the workload's activity, and the flow itself runs no drop
analysis, so no stage needs a resistance for M8 and M9 yet (the platform
gives them none). The 2% share of the top cannot be judged until then.

Grid within the deck's width rules
----------------------------------

The fourth pass's grid could not be drawn. In its sign-off run the drc
check flagged the 6 um M9 straps under M9.W.5, which allows 2 um at most,
and the M6 pads of the stacks from M5 up to the 2 um M8 straps under
M6.W.2, which allows 0.64 um. A stack's M6 pad is as tall as the M8 strap
it lands on, here 1.93 um::

    rule/M9.W.5 fail 26 of 'Max. width of M9 : 2000nm' at (11.48, 244.08) ...
    rule/M6.W.2 fail 912 of 'Max. vertical width of M6 : 640nm' at (10.68, 328.98) ...
    rule/V7.M7.EN.1 fail 89 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The V7 markers came from the same stacks: on the partitions' straps the
V7 array had 26 rows and the M7 pad under it only 25.

We drew the grid again within those rules and kept every bump pad where it
was. Each rail's M9 is now a group of three 2 um straps, 1.01 um apart and
centred where the 6 um strap stood, so a 16 um pad still covers its group
and clears the other rail's by 0.49 um. Each M8 pair of 2 um straps became a
group of six 0.6 um straps that alternate between the rails, still centred
on each partition's middle, with a seventh group centred on the assembler.
A stack under a 0.6 um strap has a 0.6 um M6 pad and eight rows of cuts on
each of V5, V6 and V7, where there were 25. Three workarounds were needed:

- pdngen silently drops a strap that stands exactly 1.0 um from another,
  which is the deck's spacing for long M8 and M9 straps, so straps stand
  1.01 um apart.
- pdngen drops a second M9 strap beside another at every spacing we tried
  up to 1.75 um, so it draws only the middle strap of each M9 group, and
  pdn_top.tcl copies that strap and its vias to both sides afterwards. A
  copy that would reach past the ends of the M8 straps is left out, which
  leaves two edge groups with two straps.
- Where no group crosses a channel below or between the slices, pdngen
  joined the top's own M5 straps there with an M8 pair of its own, only
  0.52 um apart (M8.S.8 wants 1.0 um). One strap of each rail now crosses
  each such channel at 1.01 um.

flow/wave_merger/bumps.tcl now writes eight source points on every strap
under a pad, 2,736 in all where there were 936, so the sign-off
configuration's sources must be written again from the new floorplan.

IR drop
-------

Both checks ran on the fourth pass's final database and on a copy of it
with the grid drawn again by the new script, all with the power of the
fourth pass's sign-off run (200.1 mW, each slice at 39.5 mW and the
assembler at 29.94 mW) and with each configuration's bump pads.
scripts/ir_top.tcl now takes PARTITION_LOAD=middle, which draws each
partition's whole power at its terminal as the sign-off check does. On
the same database it gives the sign-off figure to the hundredth of a
millivolt, on both grids, so the difference between the two checks is the
partition load alone and the pending row's reason holds::

    sign-off ir, fourth pass:  drop/VDD 2.4341 %, 17 mV at u_assembler (273.312, 246.24)
    ir_top.tcl, middle:        17.04 mV, 2.43% of 0.70 V at the terminal of u_assembler
    sign-off ir, new grid:     drop/VDD 2.4691 %, 17.3 mV at u_assembler (273.312, 246.24)
    ir_top.tcl, middle:        17.29 mV, 2.47% of 0.70 V at the terminal of u_assembler

The totals add the worst partition's own drop from its sign-off run
(assembler, 0.88% on VDD and 0.67% on VSS) to the top's.

========================================== ================= =================
figure                                     fourth-pass grid  new grid
========================================== ================= =================
M9.W.5, M6.W.2, V7.M7.EN.1 markers         26, 912, 89       none
sign-off ir check, VDD                     2.43% (17.0 mV)   2.47% (17.3 mV)
sign-off ir check, VSS                     2.07% (14.5 mV)   2.20% (15.4 mV)
ir_top.tcl with the sign-off load, VDD     2.43%             2.47%
ir_top.tcl with the sign-off load, VSS     2.07%             2.20%
ir_top.tcl, VDD                            1.36% (9.5 mV)    1.22% (8.5 mV)
ir_top.tcl, VSS                            1.91% (13.3 mV)   1.78% (12.5 mV)
total by the sign-off check, VDD and VSS   3.31%, 2.74%      3.35%, 2.87%
total by ir_top.tcl, VDD and VSS           2.24%, 2.58%      2.10%, 2.45%
========================================== ================= =================

By ir_top.tcl the new grid holds the top's 2% and the 3% in all on both
rails. Its worst points are a slice's straps at (101.3, 462.5 um) on VDD
and the top's own cells in the west strip at (19.8, 318.1 um) on VSS. The
sign-off check still reads its worst at the assembler's terminal.

We probed the new grid at the assembler with zero-power cells, under the
sign-off check's load. On VDD the pad column stands over the assembler's
middle, and of the 17.3 mV at the terminal 3.5 mV arise along 21 um of M9
from the pad, 0.9 mV down to the M8 strap over the middle, and 12.9 mV in
the eight-cut stacks and the 0.5 um of 0.12 um strap between the stack and
the strap's middle, into which the check feeds about 2.4 mA on each of the
assembler's 18 straps. On VSS the nearest pad columns stand 13 um east and
west, and of the 15.4 mV 2.3 mV arise down to M8 at the pad column, 6.8 mV
along 13 um of 0.6 um M8 straps to the middle, and 6.3 mV in the stack
and strap. Under the spread load the assembler reads 0.59% on VDD and 0.90%
on VSS.

We tried the design side on the legal grid, under the sign-off load:

======================================================= ======== ========
assembler's terminal                                    VDD      VSS
======================================================= ======== ========
groups centred on the middles, as built                 2.47%    2.20%
assembler's group shifted, a supply strap on the middle 2.06%    2.35%
an extra pad of each rail beside the assembler's middle 2.23%    1.89%
======================================================= ======== ========

The shifted group only moves the worst figure from one rail to the other.
The extra pads (supply at 273.98 um and ground at 261.48 um, both at
249.47 um) add a pad row that the plan does not have and still leave VDD
above 2%, since most of its drop lies in the stacks under the middle. More
cuts there would need M8 straps wider than 0.6 um, whose M6 pads break
M6.W.2 again. The grid keeps the plain groups and the plan's pads.

Routing markers on the grid
---------------------------

Of the 14,201 markers that the sign-off routing check found on the fourth
pass's top, four touch a supply net, all Corner Spacing on M4 between the
M4 pad of a ground stack from M2 to M5 and a signal wire, at (13.3, 337.5),
(270.0, 27.0), (270.0, 37.8) and (302.2, 379.1 um). The pad is a plain
0.216 by 0.024 um rectangle, so the signal wire is the one to move. None of
the Min Area markers lies on a supply net, and the stacks from M2 to M5 are
unchanged.

DRC
---

The sign-off drc check ran on the new grid, drawn on a copy of the fourth
pass's final database whose signal wires were removed and streamed as the
flow streams the top, with the partitions' GDS merged in. The GDS matched
the database, and no marker of a judged rule lies on the top's own shapes:
M9.W.5, M6.W.2 and V7.M7.EN.1 are gone, and so are the M8.S.8 markers of
pdngen's channel pairs. The 71 markers left lie inside the partitions'
outlines, of the kinds that their own runs list from their routes (M4.W.3
39, M4.AUX.3 14, M5.W.3 9, M4.S.1 6, M4.S.2 2, V4.S.1-2-3 1)::

    gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
    rule/M4.W.3 fail 39 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (130.50, 197.58) ...
    note: the deck ran on 334 of the die's 1666 windows; --seed draws others
    note: 170457 markers lie in 16 rules that stock blocks break too, and are not judged

Not run
-------

The top was not placed, routed or signed off with the new grid. Both IR
checks and the DRC ran on copies of the fourth pass's final database with
the grid drawn again, and for the DRC its signal wires were removed, since
the old routes overlap the new stacks. The deck ran on its sampled windows
only, and LVS was not run. The fourth pass's floorplan stage was run again
with the new script in a build folder of its own, and bumps.tcl gave the
same pads from that floorplan as from the copy.

On the sixth-pass rehearsal
---------------------------

The rehearsal top (runs/wave_merger/routing.rst) was placed and routed with
this grid. Its sign-off ir check, run again with signoff 1.6d, and
scripts/ir_top.tcl on the same database and power agree as before when
the script draws each partition's current at its straps' middles, and the
spread load stays within the top's share::

    sign-off ir      drop/VDD: 3.36 % (at most 2), 23.5 mV at u_assembler (270.612, 246.24)
                     drop/VSS: 2.585 % (at most 2), 18.1 mV at u_assembler (270.42, 246.24)
    middle load      FAIL ir-top VDD: 23.52 mV, 3.36% of 0.70 V at the terminal of u_assembler
                     FAIL ir-top VSS: 18.10 mV, 2.59% of 0.70 V at the terminal of u_assembler
    spread load      PASS ir-top VDD: 10.68 mV, 1.53% of 0.70 V on the straps of u_assembler
                     PASS ir-top VSS: 13.17 mV, 1.88% of 0.70 V at FILLER_1145_245 (19.872, 315.900) um

With the partitions' own drops from their sign-off runs at this commit
(assembler 0.28% and 0.41%, slice 0.55% on both rails), the worst total is
1.81% on VDD and 1.88% on VSS against the specification's 3%. The
rehearsal's DRC run, on 324 of the die's 1,617 windows, finds no marker of
M9.W.5, M6.W.2 or V7 on the grid; its 330 judged markers lie in the route's
wires (M4.W.3 135, M5.AUX.3 97, M4.AUX.3 48 and smaller counts), most in
the west strip near (14 to 20, 368 to 378 um) and along the assembler's
south edge.

On make's sixth-pass top
------------------------

The top that make built on the partitions' final views carries one change
to the grid. An M8 strap of the slice groups runs right under the
assembler's south edge, and its stacks and the ends of the top's M5 straps
stood under drain 3's M5 pins, where the rehearsal's route left 114
markers. The M5 straps under the assembler now stop 2 um short of its
edge, and the stacks and pads in that band are removed after pdngen (66
straps trimmed, 815 vias and pads). The band holds no marker now. The same
cause remains at slice 1's south edge, where one stack stands under two of
its scan_out pins, and the clearing should cover every partition edge that
carries pins.

The drop moved little. scripts/signoff_checks.sh ran the stand-in on this
database with the sign-off run's power::

    sign-off ir      drop/VDD: 3.3359 % (at most 2), 23.4 mV at u_assembler (270.612, 246.24)
                     drop/VSS: 2.5834 % (at most 2), 18.1 mV at u_assembler (270.42, 246.24)
    spread load      PASS ir-top VDD: 10.62 mV, 1.52% of 0.70 V on the straps of u_assembler at (313.812, 224.361) um
                     PASS ir-top VSS: 13.15 mV, 1.88% of 0.70 V at _5019_ (19.791, 319.140) um

With the slice's own 0.55%, the worst partition's, the totals are at most
2.07% on VDD and 2.43% on VSS against the specification's 3%. The middle
load was not run again on this database. Its DRC run, on 324 of the die's
1,617 windows, finds no marker on the grid and 208 in the route's wires.

On the closing ECO's top (the seventh pass's grid, unchanged), the
sign-off run reads 3.34% and 2.58% on its lumped model again, and the
stand-in in scripts/signoff_checks.sh reads::

    spread load      PASS ir-top VDD: 10.62 mV, 1.52% of 0.70 V on the straps of u_assembler at (313.812, 224.361) um
                     PASS ir-top VSS: 11.19 mV, 1.60% of 0.70 V at u_quad_distributor.in_rast_quad\[143\] (20.061, 319.680) um

With the slice's 0.55%, that is 2.07% on VDD and 2.15% on VSS against the
specification's 3%.
