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
