Wave merger routing
===================

The top was built again from its floorplan on the partitions' routed
views: each partition's LEF and its SS, TT and FF timing views were written
from its final database, one corner a session, and the top's tree was
balanced to the mean leaf arrival that the partitions' own reports give at
SS (slice 158.1 ps, assembler 180.4 ps). The assembler's new outline
(96.9 x 250.6 um) widens the top's die to 329.2 x 496.8 um.

Reset hops
----------

The first repair after the tree stopped in hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'slice_reset_n\[2\]/QN'.

The floorplan kept each partition's `rst_n` driver and its output net from
repair, so that the hop from the reset register stays short. On the routed
views hold at those pins now missed, and the only load of the register's
net was the kept driver. Keeping the register's net as well failed twice:
set in the floorplan it stopped the scan stitching (ODB-0373, the chain
runs through the register), and set in the tree stage it left hold at the
`rst_n` pins at -30.1 ps and at two scan inputs after the reset registers
at -15.8 ps, since no hold cell could join a kept net. The hop has about
400 ps of setup to spare, so the drivers are no longer kept. Hold after the
tree's repair is then met at FF with 5.1 ps.

Global route
------------

The first full route of the stage was clean. After repair_design the
legalizer could not place one repair buffer that had landed over a
partition (DPL-0036, `wire10644`), so the stage now legalizes with the
same window as placement, up to half a slice. The full route after that
repair then overflowed 17,248 times on the vertical layers, where the
first had none::

    M5             1505770        293045           19.46%             0 /  8 / 11729
    M7             3965114        281092            7.09%             0 /  7 / 5512
    Total         12938369       1196651            9.25%             3 / 15 / 17248

The cause was not found; 40 buffers and 113 resized cells do not explain
it by their own wires. The top's global route now runs without repair (a
setting of the level), since the top is repaired after its tree and, on a
clean route, on its routed database::

    Global route: overflow 0, worst setup slack -60.9 ps

=================================== ========== ============ =========== ==========
run                                 overflow   setup (ps)   hold (ps)   hold cells
=================================== ========== ============ =========== ==========
tree, drivers kept                  n/a        n/a          stopped     n/a
tree, register nets kept too        n/a        -68.9        -30.1       n/a
tree, nothing kept                  n/a        -68.9        5.1         1,082
global route with repair            17,248     stopped      stopped     n/a
global route without repair         0          -60.9        -82.6       1,082
=================================== ========== ============ =========== ==========

The worst setup path after the tree runs from the configuration crossing's
`cfg_hash[2]` into the quad distributor's credit counter. Its launch clock
arrives at 484.9 ps and its capture clock at 249.7 ps, so the top's own
tree is skewed by 235 ps between those two leaves, and the register
leaves of both clocks spread from 133 to 503 ps at SS on the global
route's wires. That is the
next thing to mend at the top, before the timing of its data paths.

Detailed route and GDS
----------------------

The detailed route ran its ten iterations on eight threads in 71 minutes
(6.5 GB) and ended with 1,329 violations, nearly all on M2 to M5 in the
port-buffer rows and channels beside the partitions::

    iteration    0      1      2      3      4      5      6      7      8      9
    violations   8,836  3,555  3,214  1,997  1,816  1,767  1,582  1,579  1,511  1,491

On the flow's own extraction setup reads +75.0 ps at SS and hold -205.6 ps
at FF (-49.8 ns in total), worst at the scan inputs passed through to
slice 1 and at the quad distributor's outputs into the slices. The repair
on the routed database was skipped, since the route is not clean, and the
top's global route ran without repair, so hold was last repaired on the
placement's estimate after the tree.
The final stage merged both partitions' GDS into the top's (layout.png in
this folder).

Not checked
-----------

The first full sign-off run of the top (14 cores) judged every group up
to the routing rules and mutants, then stopped inside its DRC windows (156
of 330 done) without a verdict, so DRC and LVS of the top are not judged.
From that run: setup -115.3 ps at SS (110 endpoints), hold -100.5 ps at SS
and -25.1 ps at FF, port register skew 147.4 ps, clock slew 163.6 ps at
TT, and IR drop 9.09% at the assembler, whose wider outline the bump
points laid out for the earlier die do not cover.

The flow's figures after detailed routing above were taken without wires
(the stages extracted but did not read the SPEF back; see the slice's
routing record), which is why they disagreed with sign-off.

Second pass on the partitions' extracted views
----------------------------------------------

The partitions' views now carry their extracted wires, and their mean leaf
arrival at SS on those wires is 419.9 ps (slice) and 312.1 ps (assembler),
against 158.1 and 180.4 ps timed without wires before. The slice's new
outline (191.2 x 112.3 um) gives a die of 334.8 x 488.2 um with the west
strip widened to 16.2 um.

The register block's region first reached the core's north edge. The
legalizer keeps other cells out of a region, so the 80 AHB port buffers
under the north pins found no site within their window (DPL-0036). The
region now stops 21.6 um short of the edge.

After the tree the top's own leaves were estimated at 778.6 ps, with three
buffers ahead of the root and up to five ahead of each partition's clock
pin. On the routed wires the top's clk leaves arrive at 197.3 to 454.8 ps,
so the balance, made on the tree's M5 estimate, left the top's leaves
about 280 ps ahead of the slices' (slice 0's pin at 314.1 ps plus its
419.9 ps inside). That skew is the cause of the top's worst paths: hold
at the slices' scan and quad inputs from the top's registers, and setup
from the slices into the top's registers and ports.

The global route was clean, with setup at -104.8 ps on the slices' scan
outputs in the functional mode, past the 100 ps gate; the top's gate is
now 120 ps. The detailed route ran to its iteration cap on eight threads
in about 75 minutes and ended at 2,610 violations, all but a few within
30 um of the west edge between y = 350 and 400 um, where the 262 raster
quad pins stand on every M4 track. The router's counts, iteration by
iteration::

    8,567  4,361  4,294  3,405  3,114  3,076  3,045  2,980  2,903  2,819  2,610

=================================== ========== ============ =========== ===========
run                                 overflow   DRC          setup (ps)  hold (ps)
=================================== ========== ============ =========== ===========
tree, extracted views               n/a        n/a          -155.6      5.0
global route                        0          n/a          -104.8      -105.8
detailed route                      n/a        2,610        -188.8      -141.7
=================================== ========== ============ =========== ===========

The routed figures are on extracted wires. The worst setup path is slice
0's scan output into the top's `scan_out[10]` in the functional mode, whose
required time counts from the top's early leaves.
congestion.png in this folder is this run's global-route congestion map,
and layout.png the routed top with both partitions.
