.. _integration:

Integration notes
=================

The wave merger is delivered as one hard macro, `wave_merger`, placed once in
each of the GPU's eight shader engines. It takes raster quads and ray-return
quads on its west edge and sends 32-lane waves to the shader dispatcher on
its east edge, under credits from the dispatcher. A 32-bit AHB-Lite slave on
its north edge holds the configuration and counters, and its scan ports are
on the south edge. Inside, it holds four `sorter_slice` and one
`wave_assembler` as hardened partitions, but the chip sees only the top. The
block comes in two revisions, the base and the ECO revision, which differ
only inside the slices' bank arbiters. The ports, registers and reset
behaviour are specified in :ref:`interface`, and the design in :ref:`plan`.

Hand-off views
--------------

`make views LEVEL=...` builds a level up to its final database and copies
its views into build/LEVEL/views/. The partitions go first, because the
top's floorplan reads their LEF and Liberty and the top's GDS takes in
theirs::

    make views LEVEL=sorter_slice
    make views LEVEL=wave_assembler
    make views LEVEL=wave_merger

============ ======================================= ==================================================
view         files in build/LEVEL/views/             content
============ ======================================= ==================================================
GDS          LEVEL.gds                               the final layout with the kit's cells, and at the
                                                     top the partitions' layouts merged in
LEF          LEVEL.lef                               outline, signal and supply pins, and every layer
                                                     that the level uses blocked
Liberty      LEVEL_SS.lib, LEVEL_TT.lib,             timing model of the functional mode on extracted
             LEVEL_FF.lib                            wires, one corner a session
netlist      LEVEL.v                                 the routed netlist with its scan chains, without
                                                     fill and tap cells
SPEF         LEVEL_SS.spef, LEVEL_TT.spef,           parasitics extracted from the final database
             LEVEL_FF.spef
SDC          LEVEL.func.sdc, LEVEL.shift.sdc         the level's constraints, and at the top
                                                     wave_merger.crossings.sdc, which both modes read
============ ======================================= ==================================================

The final database of each level is build/LEVEL/6_final.odb.

The chip uses the top's views. It places the block and routes around it
with the LEF, streams it with the GDS, times the chip around it with the
Liberty and takes the block's budgets from the SDC. The top's netlist
holds the partitions as `sorter_slice` and `wave_assembler` cells, so a
gate-level simulation or an LVS of the whole block also needs the
partitions' netlists, while their layouts are already in the top's GDS. The
partitions' LEF, Liberty and SPEF are internal. The top is built and timed
against them, and scripts/flat_timing.tcl times the block flat from all
three levels' netlists and SPEF.

A few properties of the views matter when they are read outside the flow:

- The kit has no layout for `fakeram7_64x256`, only its LEF and an abstract
  Liberty model with one table for every corner. The 18 memories are
  therefore empty cells in every GDS, and timing through them is an
  estimate.
- The platform has a single extraction rule set, so a level's three SPEF
  files hold the same parasitics. The corner comes from the Liberty.
- The top's functional constraints set the `BUFx4` input driver even while
  the top's Liberty view is written, so the top's input arcs include that
  driver's delay. The partitions' views leave it out, as the section What
  the flow provides of :ref:`constraints` describes.
- The SDC files take their port references from the sign-off command's
  `sdc.tcl`, so they read only where that command is installed. They
  propagate the clocks only once the Tcl variable `::clock_tree_built` is
  1, which the flow and sign-off set for a routed level.
- Read in one flat session of the whole block, the top's SDC takes the mean
  clock arrival over every level's registers, not the top's alone, and the
  top's port references move with it. The record Flat timing across the
  levels (runs/flat_timing.rst) gives the size of that shift.

Clocks
------

The block has two functional clocks, `clk` for the core and `hclk` for the
AHB register block, at the periods given in the section Clocks, resets and
modes of :ref:`plan`. They are asynchronous to each other, and the block
makes no assumption about their phase or ratio beyond those periods. Every
crossing between them is inside the block, in the register block's
configuration crossing, and no clock is generated or divided inside it.
`clk` enters at the middle of the west edge and `hclk` on the north edge.

In the `shift` mode both clock ports carry the shift clock, so the chip's
test clock mux must reach both `clk` and `hclk`.

Resets
------

`rst_n` resets the core. It may be asserted at any time, asynchronously, and
released at any time, since the block releases it through a two-stage reset
synchronizer. `hresetn` resets the register block directly and must be
asserted and released synchronously to `hclk`, as AHB requires. Either reset
may be given alone, in any order and in mid-traffic. The minimum length of
each and the first transfer served after it are given in the section Resets
of :ref:`interface`.

Two consequences matter at chip level. After `hresetn` alone the register
block returns to its reset values and sends them to the core, so software
must write HASH and TIMEOUT again. After `rst_n` alone the register block
keeps its values and sends them to the core again when it leaves reset, and
the dispatcher's credits start again from zero.

West sources
------------

The raster and ray lanes are independent valid/ready ports. A source must
hold `valid` high and its quad stable until the quad is taken, which happens
at a rising edge with both `valid` and `ready` high. `rast_ready` and
`ray_ready` come straight from flops and are low while the core is in reset.
The block can take both lanes in every cycle, and it drops `ready` only for
back-pressure from a full slice or from missing dispatcher credits.

East port and the dispatcher's credits
--------------------------------------

The east port has no ready signal. A wave is four beats on consecutive cycles
with `wave_first` on the first and `wave_last` on the fourth, and the header
is held over all four. The dispatcher grants space by credits, one
`wave_credit` pulse for each wave of free space. It must reset its own credit
state together with `rst_n`, send one pulse for each free wave of space after
every reset of `rst_n`, and never have more credits out than the skid buffer
holds. A pulse that comes too early after `rst_n` rises is lost. The count,
the limit and the first edge on which a pulse counts are given under Credits
in the section Normal operation of :ref:`interface`.

At full rate the block sends one wave every four cycles, and the dispatcher
must return credits at that rate on average to keep the input flowing.

AHB-Lite slave
--------------

The register block is an AHB-Lite slave with 32-bit data and a 12-bit
address, on `hclk`. It takes an address phase when `ahb_hsel`, `ahb_hready`
and `ahb_htrans[1]` are high, so NONSEQ and SEQ transfers are both served and
IDLE and BUSY are ignored. It serves word transfers only, and answers any
other size or an unaligned address with a two-cycle ERROR. It has no HBURST,
HPROT or HMASTLOCK inputs, and bursts are served as single transfers in
order. Reads and writes take no wait states, except a configuration write
while an earlier one is still crossing to `clk` and a SNAPSHOT write. While
the core is in reset no transfer waits on the core. The full table of
responses is in the section AHB transfers of :ref:`interface`.

`ahb_hreadyout` and `ahb_hresp` are the slave's own, and the chip's
interconnect returns the combined `ahb_hready`.

Port timing budgets
-------------------

The budgets below are the top's constraints at its ports, in both
revisions. The delay outside the block applies to inputs and outputs
alike, and the last column is what is left inside the block after that
delay and the 28 ps setup uncertainty. All rows but the last are the
`func` mode.

============================================= ======== =================== ===================
ports                                         clock    outside the block   left inside
============================================= ======== =================== ===================
`rast_valid`, `rast_quad`, `rast_ready`       `clk`    425 ps              490 ps
`ray_valid`, `ray_quad`, `ray_ready`          `clk`    470 ps              445 ps
`wave_credit` and the `wave_*` outputs        `clk`    380 ps              535 ps
`ahb_*` and `hresetn`                         `hclk`   1.0 ns              972 ps
`scan_in[9:8]`, `scan_out[9:8]`               `hclk`   800 ps (40%)        1,172 ps
the other `scan_*` ports                      `clk`    377 ps (40%)        538 ps
every port in the `shift` mode                shift    4.0 ns (40%)        5,972 ps
============================================= ======== =================== ===================

Every minimum delay is zero. The constraints assume that a
`BUFx4_ASAP7_75t_R` drives every input and that every output drives 4 fF.
A budget counts from the clock edge at the block's register nearest the
mean arrival of its clock, not from the clock pin, so it holds for a chip
whose port registers are clocked in step with the block's. Every output
comes from a register. The ray lane's 445 ps is the smallest share, which
is why each west lane is registered before any logic. `rst_n` has no
budget at the chip. Its wire inside the block is bounded by one `clk`
period from the pin to both synchronizer stages, with no hold or removal
check.

Scan and the shift mode
-----------------------

Every flop except the synchronizers' is a scan flop, and every chain stays
within one clock domain. The flops shift through their inverting output, so
the data inverts at every flop. The block has 82 chains, numbered at its
ports as the section Ports of :ref:`interface` gives them:

============================================ ============================ =============
`scan_in` and `scan_out` bits                chains                       shift clock
============================================ ============================ =============
[7:0]                                        the top's core logic         `clk`
[9:8]                                        the top's register block     `hclk`
[21:10], [33:22], [45:34], [57:46]           12 in each of `u_slice_0`    `clk`
                                             to `u_slice_3`
[81:58]                                      24 in `u_assembler`          `clk`
============================================ ============================ =============

The chain order and lengths are read from the delivered netlist.
scripts/scan_shift.sh traces every chain of a level's database and shifts
a pattern through each in simulation.

In the `shift` mode `scan_mode` is held high for the whole test, which holds
the core reset off, and `scan_en` is high while shifting. `scan_en` is also
every clock gate's test enable, so gated registers shift too. `hresetn` acts
on the register block directly and `scan_mode` does not hold it off, so the
tester keeps it high. In functional operation the chip holds `scan_en` and
`scan_mode` low. The constraints have the two modes `func` and `shift`, and
capture cycles are not timed as a separate mode.

Power pins and grid
-------------------

The block's supply pins, `VDD` and `VSS`, are its M9 straps. Its signals
are routed on M1 to M7, and its grid covers the whole die on M8 and M9, so
no chip signal can cross it. The grid that flow/lib/pdn_top.tcl draws is:

======== =====================================================================
layers   straps
======== =====================================================================
M1, M2   rails of the top's cell rows
M5       the top's straps, 0.216 um at a 2.7 um pitch, and the partitions'
         straps, 0.12 um at 5.4 um, which are their supply pins
M6, M7   none, so that M6 stays free over the partitions for the top's
         west-east signals
M8       groups of six 0.6 um straps 1.01 um apart, alternating between the
         rails and repeated every fifth of the slice pitch so that one is
         centred on every slice's middle, one more group centred on the
         assembler, and one strap of each rail across every channel
         between slices that no group crosses
M9       for each rail a group of three 2 um straps 1.01 um apart every
         25 um, the two rails' groups 12.5 um apart
======== =====================================================================

Via stacks join the M8 straps to the M5 straps of the partitions and the
top. The chip feeds the grid only at bump pads about 16 um square, each
over one rail's M9 group and 0.49 um clear of the other rail's. A rail's
pads stand on every second of its groups, 50 um apart both ways, and the
ground pads sit half a pitch north of the supply pads. The sign-off
configuration of the top lists them as its power sources, written by
flow/wave_merger/bumps.tcl from the floorplan database. Their centres, in
die coordinates, are:

====== ===== ========================================= ==========================================
rail   pads  columns (x)                               rows (y)
====== ===== ========================================= ==========================================
`VDD`  63    7, from 23.98 to 323.98 um, 50 um apart   9, from 31.47 to 431.47 um, 50 um apart
`VSS`  54    6, from 36.48 to 286.48 um, 50 um apart   9, from 56.47 to 456.47 um, 50 um apart
====== ===== ========================================= ==========================================

Any drop ahead of the pads is the chip's. The top has not yet been placed,
routed or signed off on this grid. Its fourth pass and the views made from
it still carry one 6 um M9 strap for each rail, with the pads in the same
places. The sign-off configurations still list eight source points on the
middle strap of each group only, while bumps.tcl now writes them on every
strap of the group, so their lists have to be written again from the new
floorplan (record Wave merger power grid, runs/wave_merger/power_grid.rst).

IR drop and power
-----------------

The specification allows a static drop of 3% per rail, with each 64x256
memory counted at 4 mW. The drops of the levels add, so the plan gives each
partition 1% inside its grid, from its M5 supply straps, and the top 2%,
from the bump pads to the partitions' straps and the top's cells (the
section Power grid and IR drop of :ref:`plan`). The sign-off configurations
carry these shares. Both the sign-off command's ir check and
scripts/ir_top.tcl state the drop as a share of the typical library's
0.70 V.

================================= ======= =================== ==============================================
grid and check                    share   `VDD`, `VSS`        run
================================= ======= =================== ==============================================
slice, sign-off ir check          1%      0.56%, 0.54%        the slice's fourth-pass sign-off run
assembler, sign-off ir check      1%      0.88%, 0.67%        the assembler's fourth-pass sign-off run
top, sign-off ir check            2%      2.47%, 2.20%        the grid above drawn on a copy of the fourth
                                                              pass's top (runs/wave_merger/power_grid.rst)
top, scripts/ir_top.tcl           2%      1.22%, 1.78%        the same copy and record
================================= ======= =================== ==============================================

The sign-off check draws each partition's whole current at one node in the
middle of each of its M5 straps, where the partition's cells draw it all
along them. The pending list gives this as a fault of the command, and
scripts/ir_top.tcl, which spreads each partition's power along its straps,
stands in for it at the top. Adding the worst partition's drop, the
same record gives 2.10% on `VDD` and 2.45% on `VSS` in all by the stand-in,
and 3.35% and 2.87% by the sign-off check.

The top's fourth-pass sign-off run, with the activity of the bench's
sustained workload, reads 200.1 mW for the whole block, of which each slice
draws 39.5 mW and the assembler 29.9 mW in their fourth-pass runs
(runs/signoff.csv). Power and drop are estimates, since the memories' power
rests on their abstract model and the specification's 4 mW each.

Partition boundaries
--------------------

Inside the block every partition port is a register at the pin on both
sides, except a partition's `rst_n`. The budgets below stand in each
partition's SDC and sign-off configuration, and are derived in the sections
Partition port budgets and Partition reset of :ref:`constraints`. They
matter outside the block only when the top is built again or the block is
timed flat. As at the top, they count from the partition's mean clock
arrival.

=================================================== ====== ================= ========
ports                                               dir    outside, maximum  minimum
=================================================== ====== ================= ========
slice's `in_rast_*`, `in_ray_*`, `cfg_timeout`,     in     520 ps            -10 ps
`drain_grant`, assembler's `drainN_*`,
`cfg_merge_timeout`
slice's `in_credit`, `count_complete`, `drain_*`,   out    520 ps            0
assembler's `drainN_grant`, `flush_done`,
`count_*`
assembler's `wave_credit`                           in     450 ps            -10 ps
assembler's `wave_*` outputs                        out    450 ps            0
`rst_n` of each partition                           in     120 ps            -10 ps
`scan_*`                                            both   377 ps (40%)      0
every port in the `shift` mode                      both   4.0 ns (40%)      0
=================================================== ====== ================= ========

The 520 ps leave 395 ps to each side of a hop and 125 ps to the channel.
The assembler's east ports reach the block's pins through the top's
port buffers, so they get the block's 380 ps and 70 ps for the top's part.
The -10 ps input minimum allows 30 ps for the skew and OCV between two
clock trees built apart, less 20 ps that it counts of the driving pin
register's clock to QN, and each partition repairs hold at its port
registers against it. A partition's `rst_n` drives its resets with no pin
register, and its 120 ps budget holds only while the top builds each reset
hop as the section What the flow provides of :ref:`constraints` requires.

The ECO revision
----------------

After netlist freeze the block takes one functional ECO in every slice's
bank arbiter. While a slice holds three or more complete buckets waiting for
a grant, a first half read that meets a write goes first instead of taking
its turn under rotating priority, and a 3-bit count lets a write win once it
has waited four cycles running. Reads are at least two cycles apart, so a
write still waits at most one cycle at a time, and a proof on the patched
RTL (`make eco-proof`) shows it. The arbiter keeps its decision in a register
of its own, so the bank selects still come from one flop. The RTL change is
eco/rtl.patch, and the ECO is a script on the routed slice, eco/eco.tcl.

At the ports the ECO changes no pin, format or rule. Pins, pin order,
outline, macros and the slice's clock tree are frozen, and the ECO
revision's sign-off configurations hold its slice and its top to the base's.
Registers, credits and resets are the same too. Inside a slice the
arbitration during a backlog differs, and at the ports this shows only as
which later conflict a write wins, since the priority after a backlog
conflict differs between the revisions. On the bench both revisions give
the same throughput and latency (the section ECO readiness of :ref:`plan`). The base revision is delivered as well, because the change
still awaits approval by the dispatcher's owner.

eco/flow.mk builds the ECO revision. `make eco-views LEVEL=sorter_slice`
synthesizes the patched RTL, runs the ECO script on the base slice's final
database, then fill, netlist and GDS, and writes the slice's views into
build/sorter_slice_eco/views/ with the base's names. `make eco-top` then
reads the base top's final layout from its DEF against the ECO slice's
abstract, takes the ECO slice's timing views and GDS in place of the base
slice's, and writes its views into build/wave_merger_eco/views/. The ECO
top's placement, clock tree and wires are the base top's. The base top was
routed against the base slice's abstract, so the stage stops unless the
ECO slice's abstract has the same size, pins and pin shapes and each of its
obstructions lies inside one of the base's on the same layer
(scripts/abstract_within.py, whose bad cases run in CI).
The assembler is the same in both revisions, so its base views serve both.
For the chip, the ECO revision's top views replace the base's, and a
gate-level netlist of the whole block takes the ECO slice's netlist with
the base assembler's.

signoff/sorter_slice_eco.toml and signoff/wave_merger_eco.toml sign off the
ECO revision on the design descriptions that `make eco-design` writes, with
the same limits, a frozen table against the base's database and, for the
slice, at most 300 cells added or moved. `make eco-count` lists the cells
that the ECO added, moved and removed against the base slice, and
`make eco-clock-wires` compares its clock wires with the base's. The ECO
top's frozen table keeps the base top's placement and clock tree as well
as its ports, pins, outline and logic.

What is not signed off
----------------------

Neither revision is signed off at any level. Release 1.0 goes out from the
best routed databases with its misses listed in the README's release note,
and the rows of signoff/pending give every open item with its figure. In
short:

- Every level's last sign-off run is open on routing, DRC, LVS, slack,
  clocks and electrical rules, and the top also on IR, where the stand-in
  above applies.
- Flat timing across the levels fails, and the record Flat timing across
  the levels names the worst paths, among them the top's wires into the
  slices' quad pins and the reset hop into slice 0.
- The assembler's routed design misses its utilization target, 57.8% placed
  against 54% +- 2 (rebuild at 54%).
- The ECO slice's route stops at its cap with 176 violations and 29
  shorts, and the ECO top on its views misses setup on the reset hop into
  slice 0.
- Timing through the memories, power and IR drop are estimates.
