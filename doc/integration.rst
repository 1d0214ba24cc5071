.. _integration:

Integration notes
=================

The wave merger is delivered as one hard macro, `wave_merger`, placed once in
each of the GPU's eight shader engines. It takes raster quads and ray-return
quads on its west edge and sends 32-lane waves to the shader dispatcher on
its east edge, under credits from the dispatcher. A 32-bit AHB-Lite slave on
its north edge holds the configuration and counters, and its scan ports are
on the south edge. Inside, it holds four `sorter_slice` and one
`wave_assembler` as hardened partitions, but the chip sees only the top.
These notes give what the block needs around it. The ports, registers and
reset behaviour are specified in :ref:`interface`, and the design in
:ref:`plan`.

Clocks
------

The block has two functional clocks, `clk` for the core and `hclk` for the
AHB register block, at the periods given in the section Clocks, resets and
modes of :ref:`plan`. They are asynchronous to each other, and the block
makes no assumption about their phase or ratio beyond those periods. Every
crossing between them is inside the block, and no clock is generated or
divided inside it.

In the `shift` mode both clock ports carry the shift clock, so the
chip's test clock mux must reach both `clk` and `hclk`.

Resets
------

`rst_n` resets the core. It may be asserted at any time, asynchronously, and
released at any time, since the block synchronizes its release. `hresetn`
resets the register block and must be asserted and released synchronously to
`hclk`, as AHB requires. Either reset may be given alone, in any order and in
mid-traffic, and the block stays consistent. The minimum length of each and
the first transfer served after it are given in the section Resets of
:ref:`interface`.

Two consequences matter at chip level. After `hresetn` alone the register
block returns to its reset values and sends them to the core, so software
must write HASH and TIMEOUT again. After `rst_n` alone the core keeps the
register block's values, and the dispatcher's credits start again from zero.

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
the core is in reset no transfer waits on the core. The full table of responses is in the
section AHB transfers of :ref:`interface`.

`ahb_hreadyout` and `ahb_hresp` are the slave's own, and the chip's
interconnect returns the combined `ahb_hready`.

Port timing budgets
-------------------

The budgets below are the block's constraints at its ports. They assume that
a `BUFx4_ASAP7_75t_R` drives every input and that every output drives 4 fF.
The last column is what is left inside the block after the budget and the
28 ps setup uncertainty.

============================== ======== ============ ============ ===================
ports                          clock    input delay  output delay left inside the block
============================== ======== ============ ============ ===================
`ray_*` (far neighbour)        `clk`    470 ps       470 ps       445 ps
`rast_*`                       `clk`    425 ps       425 ps       490 ps
`wave_*`, `wave_credit`        `clk`    380 ps       380 ps       535 ps
`ahb_*`                        `hclk`   1.0 ns       1.0 ns       972 ps
`scan_*`                       shift    40%          40%          about 6 ns
============================== ======== ============ ============ ===================

Every output comes from a register, so its share covers only the path from
that register to the pin. The ray lane's 445 ps is the smallest share, which
is why the west input register comes before any logic.

Scan
----

The block has 82 scan chains on `scan_in[81:0]` and `scan_out[81:0]`, in the
order and with the clock domains given in the section Ports of
:ref:`interface`. The flops shift through their inverting
output, so the data inverts at every flop, and the chain order and lengths
are read from the delivered netlist. `scan_mode` is held high for the whole
test and holds the core reset off. `scan_en` is high during shift and also
enables every clock gate. `hresetn` acts synchronously on the register block
and is not held off by `scan_mode`, so the tester keeps it high.

Physical views
--------------

Every view is delivered for the base revision and for the ECO revision, for
the top and for each partition. The chip needs only the top's. The
partitions' views are delivered so that the top can be rebuilt and timed
flat.

============ ===========================================================
view         content
============ ===========================================================
GDS          the full layout, partitions included in the top's
LEF          outline, pins and obstructions
Liberty      timing model at the slow and fast corners
netlist      the routed gate-level netlist, with the scan chains
SPEF         extracted parasitics at each corner
SDC          the constraints of each mode (`func`, `shift`)
============ ===========================================================

None of these views has been built yet. The hand-off views come with a later
milestone.

Pins, layers and power
----------------------

Data comes in on the west edge, where `clk` and `rst_n` also enter at
mid-height. Waves leave and credits come in on the east edge. AHB, with
`hclk` and `hresetn`, is on the north edge and scan on the south edge. The
pin table and the layer use are in the section Floorplan of :ref:`plan`.

The block routes its signals on M1 to M7 and covers its whole area with its
power grid on M8 and M9, so no chip signal can cross it. Power and ground
are fed at bump pads on the M9 straps. The block's static IR drop budget is
3% per rail, measured from those pads, split into 1% inside a partition and
2% in the top's grid. Any drop ahead of the pads is the chip's. Each SRAM
macro is counted at 4 mW. The block's total power comes from the sustained
workload run, which has not yet been run.

The ECO revision
----------------

After netlist freeze the block takes one functional ECO. When a slice holds
three or more complete buckets, its bank arbiter gives the drain's first half
read priority over an incoming write instead of rotating. Complete buckets
then start to drain sooner under load, at the cost of some extra
back-pressure toward the west sources. A write still waits at most one cycle
per collision.

At the ports the ECO changes nothing. Pins, outline, macros and clock tree are
frozen, so the LEF is the same in both revisions. Formats, registers, credit
rules and resets are the same too. The only change of behaviour is the
arbitration between a write and a first half read while three or more
complete buckets wait. The base revision leaves the ECO out until that extra
back-pressure toward the ray unit is accepted at chip level, and both
revisions are delivered.

Open items
----------

Sign-off of both revisions at every level, the hand-off views, power and IR
figures, and the floorplan figures from the first synthesis all come in later
milestones. The plan's floorplan figures are estimates until then.
