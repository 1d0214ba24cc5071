.. _plan:

Plan of the wave merger
=======================

The wave merger sits between a shader engine's two pixel sources and its
shader dispatcher. Raster quads from the rasterizer and ray-return quads from
the ray unit arrive on two west lanes, one of each per cycle. The block sorts
them by shader and screen tile into buckets of eight quads and sends each full
bucket east as one 32-lane wave. A quad is never split, so derivatives stay
valid inside a wave. The GPU has eight shader engines, and the block is closed
once and placed eight times.

We close it in ASAP7 at 1.06 GHz (943 ps) at the slow corner, 0.63 V and
100 C. It has about 113,000 cells and 18 single-port SRAM macros
(`fakeram7_64x256`, 64 words of 256 bits) in three levels. This plan is the
specification of the design. What is seen at the ports and registers is
given in :ref:`interface`, and the partition ports in :ref:`partitions`.

Levels and units
----------------

=========== ================== ====== ===================== ========== ===========
level       module             copies own cells (estimate)  macros     utilization
=========== ================== ====== ===================== ========== ===========
top         `wave_merger`      1      10,000                none       n/a
partition   `sorter_slice`     4      21,000                4          52%
partition   `wave_assembler`   1      19,000                2          54%
=========== ================== ====== ===================== ========== ===========

Four slices, the assembler and the top make 113,000 cells, of which about
50,000 are unique logic. The top places the five partitions as hardened
blocks and keeps only its own logic flat.

Every macro sits behind the wrapper `sram_64x256`. The kit ships only an empty
stub for it, so the testbench supplies a behavioural model. The macro's
Liberty is an abstract model with one table for every corner, and every figure
that rests on it is an estimate. Clock gates (`clock_gate`, on
`ICGx1_ASAP7_75t_R`) and synchronizers (`synchronizer`,
`reset_synchronizer`) also sit behind wrappers.

Formats
-------

A west quad is 262 bits. It holds four 56-bit lane payloads, the coverage
bits, the quad's position in its tile, the tile and the shader ID. A bucket
is keyed by shader and tile. In the banks a quad is one 256-bit word, which
drops the shader (the directory holds it) and adds a source bit. An east beat
is two such words, and a wave is four beats on consecutive cycles with a
64-bit header that carries the shader, the mask of valid slots and the
partial, merged and flush flags. The bit tables are in the section Formats of
:ref:`interface`.

Top
---

The input strip registers each west lane in a two-entry skid buffer, so
`rast_ready` and `ray_ready` come from flops. The next stage hashes the shader
ID, mixed with tile and position bits under the masks and seed of the HASH
register, into a slice number. With both masks at zero the hash is a pure
shader hash. The reset value mixes in the tile, which spreads a dominant
shader's tiles over the four slices while keeping every bucket in one slice.
A position mask would split buckets, and the assembler would then merge the
parts.

The distribution register drives both lanes onto one shared quad bus down the
west strip, with a valid bit per lane and slice. Each slice has an 8-entry
input FIFO, and the top holds a credit counter for each, so no ready signal
crosses a partition boundary within a cycle. A credit spent at the
distribution register is back in the counter about four cycles later, after
the slice's pin register, the FIFO read with its `in_credit` register, and
the top's pin register. Four entries therefore keep one quad a cycle flowing
into a slice, and the other four absorb cycles in which both lanes send to
the same slice.

The register block is an AHB-Lite slave on `hclk`. It holds HASH, TIMEOUT,
FLUSH, STATUS, SNAPSHOT, the counters and each slice's count of complete
buckets. The configuration crosses to `clk` by a four-phase request and
acknowledge with the data held stable. When either clock domain leaves reset,
the register block sends the whole configuration again (FLUSH excepted), so
the `clk` copy never depends on the history of writes. Counters come back by
a snapshot handshake.

A flush puts a marker in both lanes behind the last quad taken before it.
Each slice closes its open buckets once both markers have passed its
directory, and the assembler empties its merge buffer once every slice has
handed over the buckets it held at that point. The end of a flush is found by
counting buckets handed over, never by sampling idle flags.

Sorter slice
------------

================= ===================================================================
unit              job
================= ===================================================================
input FIFO        8 entries, two writes and one read a cycle, one credit back per read
bucket directory  `BUCKETS` entries in flops (valid, shader, tile, count, age), with
                  lookup, allocation and count update in one cycle
bank arbiter      one access per bank a cycle, rotating priority between a write and
                  a first half read
bank array        four `sram_64x256`, one 256-bit write bus to all four, 1,024
                  registered read bits
drain control     queue of closed buckets, request to the assembler, bank mux into
                  512-bit beats
================= ===================================================================

The directory is a single stage on purpose, because back-to-back quads of one
bucket must see the updated count. Every quad is written to the banks,
including the one that completes its bucket. The interleaving (given in the
section Sorter slice behaviour of :ref:`interface`) places the four slots of
each half of a bucket in the four banks at one word. A half read therefore
takes each bank once, and 32 buckets of two words fill the 64 words exactly.
With fewer buckets the upper words are unused.

A bucket drains in two half reads through one read register. The first half
read is taken as soon as the bucket closes, before the grant, and meets the
write stream under rotating priority. The second half read is taken in the
cycle after the grant is captured and has the banks outright, because the
beats of a granted wave must leave on consecutive cycles. The read register
can start a read only every second cycle, so a write waits at most one cycle.
An assertion in the bank arbiter checks this bound. Beats are timed from the
later of the grant being taken and the first half being loaded, so a first
half read that lost to a write delays the beats but never shifts them.

We use rotation for fairness between the input and the drain, not against
starvation. W. Oed, "Untersuchungen von Zugriffen auf den Arbeitsspeicher in
Vektorrechnersystemen", compares fixed with cyclic priority (definitions 3.28
and 3.29, sections 4.3.2 and 5.4.2). Its lock-out case needs a stream that can
take a bank every cycle, and the drain here cannot.

The ECO revision changes this arbitration only while three or more complete
buckets wait in the slice. A first half read that meets a write then goes
first, and the write goes in the next cycle. The priority passes to the loser
as after any such conflict, so the next conflict that rotation decides goes to
the write. A 3-bit count of the cycles that a write has waited running lets it
win over a first half read once the count reaches four. The second half read
still wins over every write. With reads at least two cycles
apart the count never passes one, so the limit is never reached. A proof on
drain control and the ECO's arbiter (`make eco-proof`) shows this for every
sequence of directory outputs and grants, and it fails as it should when the
read register's two-cycle spacing is taken out.

The rule can move a backlog bucket's first half read one cycle earlier, but
the drain does not need it. The next bucket's first half is read with the last beat
of the one before, and its grant comes only after that beat, so a read that
lost one cycle is still loaded in time. In the bench's `+test=backlog` run the
complete waves of a six-bucket backlog leave at the same cycles with and
without writes, on both revisions (the run fails on the base revision, but
only at its priority check). What the rule changes at the ports is which
later conflict the write wins, since the priority after a backlog conflict
differs between the revisions.

A bucket that closes with fewer than eight quads is a partial bucket, and one
of q quads drains in ceil(q/2) beats. A bucket closes early on its timeout, on
a flush, or when the directory is full. A quad that misses with no free entry
waits at the head of the FIFO. If no closed bucket is then waiting to drain,
the slice closes its oldest open bucket, so an entry frees once that bucket
has drained and neither the input nor a flush can stop for good.

The count of complete buckets waiting is kept in its own register beside the
arbiter, apart from timed-out ones, and is read through the COMPLETE register.
The ECO revision's arbiter keys on it.

Wave assembler
--------------

The assembler takes two drains at once from different slices, with rotating
priority and a preference for slices whose first half is loaded. One is a
complete bucket cut through toward the east port. The other is a partial
bucket going into the merge buffer, which has four entries keyed by shader. A
merge entry leaves as one wave when it reaches eight quads, on its own
timeout, when its room is needed, or at a flush. It then competes for the east
port as a whole wave. When a partial bucket finds no matching or free entry,
the oldest entry is sent east at once, in normal operation and during a
flush, so a flush never waits on itself.

Each `wave_credit` pulse returns one wave of space at the dispatcher. A grant
reserves either a credit (cut through) or room for a whole wave in the skid
buffer. The two macros form a skid buffer of 64 words of 512 bits, which is 16
waves and matches the most credits the dispatcher may hold out. Being
single-port, the skid buffer fills while credits are missing and drains alone
once they return. The next grant is given early enough that its first beat
follows the last skid beat.

Latency budget
--------------

The bound is 11 cycles from the west port to the first east beat for a quad
that completes a bucket, without contention, counted as the section Normal
operation of :ref:`interface` defines it. Each row below is one flop-to-flop
stage, and edge N ends cycle N.

.. list-table::
   :header-rows: 1
   :widths: 6 14 34 46

   * - edge
     - level
     - register
     - why it is there
   * - 1
     - top
     - west input register (skid buffer)
     - The west lanes arrive late in the cycle, and `ready` must come from a
       flop.
   * - 2
     - top
     - hash and distribution register
     - Hash and credit check fill the cycle, and the register drives the
       shared bus down the strip.
   * - 3
     - slice
     - input FIFO pin register (bypassed when empty)
     - Every partition input is registered at its pin.
   * - 4
     - slice
     - directory result, drain request register
     - Lookup, allocation and count update are one stage.
   * - 5
     - slice, assembler
     - completing quad written, request at the assembler's pin
     - The completing quad takes its bank like any other, and the request
       crosses the boundary.
   * - 6
     - slice, assembler
     - first half read in the macros, grant register
     - The read meets the writes under rotation, and the assembler arbitrates
       between slices.
   * - 7
     - slice
     - read register, grant at the slice's pin
     - The macro's output is registered before the 1,024-to-512 mux.
   * - 8
     - slice
     - bank mux, drain output register (beat 0)
     - Partition outputs come from a register.
   * - 9
     - assembler
     - assembler input register
     - Every partition input is registered at its pin.
   * - 10
     - assembler
     - east output register, beat 0 on `wave_data`
     - Block outputs come from a register.

The quad is taken at edge 1 and beat 0 is launched at edge 10, which counts
as ten, so one cycle is spare. No stage may be added without taking one
out. Every partition hop is a flop, a wire and a flop (edges 2 to 3, 4 to 5,
6 to 7 and 8 to 9), which is what lets the partitions close timing apart.

Throughput
----------

Two quads in per cycle and one 512-bit beat out per cycle are the same rate,
because a beat carries two quads. A wave is four beats, so the block sends one
wave every four cycles, and the east port is then busy every cycle. An east
bubble is never recovered, which is why merging has a path of its own.

Each slice takes one quad a cycle into its directory, so four slices have
twice the input rate when the hash spreads the buckets. Even a slice that
takes a quad every cycle keeps its banks half used. A bucket's eight writes
take one bank each and its two half reads take four each, 16 of the 32 bank
cycles in the eight cycles it takes to fill.

The assembler takes two drains at once, so the slices deliver two beats a
cycle, which is the half-wave per cycle of the requirements. One drain is
cut through to the east port and the other loads a partial bucket into the
merge buffer, so merging uses no east cycle and the east port sees only whole
waves. At full rate the dispatcher must return one credit every four cycles on
average, and the 16-wave skid buffer covers the gaps.

Clocks, resets and modes
------------------------

======= ============================ ========================== =====================================
clock   port                         period                     domain
======= ============================ ========================== =====================================
`clk`   `clk`                        0.943 ns (1.06 GHz)        everything but the register block
`hclk`  `hclk`                       2.0 ns (500 MHz)           AHB register block, asynchronous
shift   `clk` and `hclk` in `shift`  10 ns (100 MHz)            scan shift, each chain in one domain
======= ============================ ========================== =====================================

Setup is met at SS, 0.63 V and 100 C, and hold at the slow and fast corners.
Uncertainty is 28 ps for setup and 8 ps for hold in every mode, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - design
   * - `rst_n`
     - Asserted asynchronously at the port and released through a two-stage
       reset synchronizer in the top, which `scan_mode` holds inactive. The
       synchronized reset is registered once more and given to the
       partitions. Functional flops use it as a synchronous reset, because no
       ASAP7 scan flop has an asynchronous one, and it is ORed into every
       clock gate's enable so that gated registers reset too.
   * - `hresetn`
     - Deasserted synchronously to `hclk`, as AHB requires. It resets the
       `hclk` domain directly, so an access in the first cycle after it is
       served, and is synchronized only where it reaches `clk`.

What each reset does alone and its minimum length are given in the section
Resets of :ref:`interface`.

======= =========== ========= =============================================
mode    `scan_mode` `scan_en` clocks
======= =========== ========= =============================================
`func`  low         low       `clk` and `hclk` at their own periods
`shift` high        high      the shift clock on both clock ports
======= =========== ========= =============================================

Design for test
---------------

Scan is full. Every flop except the synchronizers' is a scan flop,
`SDFHx1_ASAP7_75t_L` (the low-threshold flavour, as the flops are). It shifts through its QN output, so the data inverts at
every flop of a chain. Chains are stitched by location inside each level, stay
within one clock domain and hold fewer than 600 flops. `scan_en` is a port and
also drives every clock gate's test enable, so gated registers shift too.
`scan_mode` holds the synchronized core reset off during test.

================ ===================== ============ ===================================
level            chains                domain       ports
================ ===================== ============ ===================================
`wave_merger`    10 of its own         8 `clk`,     `scan_in[9:0]`, `scan_out[9:0]`
                                       2 `hclk`
`sorter_slice`   12 in each copy       `clk`        `scan_in[11:0]`, `scan_out[11:0]`
`wave_assembler` 24                    `clk`        `scan_in[23:0]`, `scan_out[23:0]`
top ports        10 + 4 x 12 + 24 = 82 both         `scan_in[81:0]`, `scan_out[81:0]`
================ ===================== ============ ===================================

The order of the chains at the top's ports is given in the section Ports of
:ref:`interface`. The chain counts follow from the main registers. A slice
holds about 4,800 flops in its input FIFO (8 x 262), directory (32 entries of
about 38 bits), read register (1,024) and drain output register (512), and 12
chains of up to 600 flops hold 7,200. The assembler's merge buffer alone is
4 x 8 x 256 = 8,192 flops, so it gets twice the slice's chains, with room for
14,400. The top's skid buffers and distribution register come to about 1,600
flops in `clk`, against room for 4,800, and the register block fits in two
short `hclk` chains. The flop counts are estimates and are redone from the
first synthesis.

Floorplan
---------

The first numbers below assume 0.14 um2 a cell and 25% growth through repair
and the clock tree, with utilization counting the macros with the cells. They
will be replaced by the synthesized figures once the first synthesis has run.
The macro is 33.25 x 46.8 um (1,556 um2).

================ ======================== ========= ========= =========== =================
level            cells (0.14 um2 x 1.25)  macros    total     utilization outline
================ ======================== ========= ========= =========== =================
`sorter_slice`   3,675 um2                6,224 um2 9,899 um2 52%         189 x 100 um
`wave_assembler` 3,325 um2                3,112 um2 6,437 um2 54%         55 x 215 um
top, own         1,750 um2                none      1,750 um2 41%         strip 10 x 426 um
================ ======================== ========= ========= =========== =================

The slice's width comes from its macro row. Four macros, each with a 14 um pin
channel on its west side, take 4 x (33.25 + 14) = 189 um. The area at 52%
is 9,899 / 0.52 = 19,037 um2, which gives a height of about 100 um and a
slice of about 2:1, wide west to east.

The assembler spans slices 1 and 2 (about 205 um with the channel between
them) with a little room at each end, so it is 215 um tall. Its area at 54% is
6,437 / 0.54 = 11,921 um2, which gives about 55 um of width. That leaves about
8 um beside a macro and its pin channel (47.25 um). At 50 um a macro and its
channel would take the full width.

The block is 10 (west strip) + 6 + 189 + 6 + 55 = 266 um wide, with a plain
channel of about 6 um on each side of the slice column. At 1:1.6 it is 426 um
tall, taller north to south. The four slices take 400 um of that, leaving
about 5 um for each of the three channels between them and the north and
south margins. Every plain channel between partitions is within the limit of
12 um. The block is 113,316 um2, of which the estimate fills about 42%.

Top. The west strip holds the west input registers, the hash, the
distribution bus and, at its north end under the AHB pins, the register block.
The areas north-east and south-east of the assembler carry the drain buses of
slices 0 and 3 to the assembler's north and south edges. Slices 1 and 2 enter
its west edge directly.

Slice. The macro row crosses the middle of the slice's height in R0. The
macro's read pins are at its bottom and its write and control pins above them,
so the write path and directory sit in the north band and the read registers,
bank mux and drain in the south band. A horizontal cut through a pin channel
then carries at most 265 wires (256 write data, 6 address, write enable, chip
enable and clock). A 14 um channel offers about 680 vertical tracks on M3 and
M5, about 510 after the platform's global-route derate of 0.25, so it is about
half used. A row on the slice's edge would have put all 521 signal wires of a
macro through one cut. The area around the bank arbiter is kept at about 60%
cell density for the ECO.

The tightest margin in the slice is at its pins. The west ports enter the
north band and the drain ports leave the south band on the east edge, and each
set is about 540 pins. A band is about (100 - 46.8) / 2 = 26.6 um tall, which
is about 550 tracks of M4 at 48 nm. We therefore place these pins on both
horizontal layers of the partition, M2 and M4, which roughly halves the share
of tracks they take.

Assembler. Each macro sits between logic bands, so its pins escape both ways,
and is placed clear of every drain entry and of the east output. Both macros
stand against the west edge, mirrored about their vertical axis, so that
their pin channels face east towards the merge buffer and the east output
rather than the drain 1 and 2 pins. The south macro is also mirrored about
its horizontal axis (R180 in all), which brings its read pins next to the
middle band, where the north macro's already are. Configuration, counts,
flush and reset enter the west edge of the north band, because the macros
close the west edge beside them. The middle band takes two thirds of the
height that the macros leave, and the north and south bands a sixth each,
since the drain 1 and 2 pins, their pin registers and the hold cells of
their ports' hold margin all sit along the middle band's west edge.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The synthesized areas replace the first estimates, and the outlines below
are the ones frozen with the RTL. The slice keeps its 189 um width, set by
the macro row, and its height follows from the cell area with 25% growth and
the macros at 52%, which gives about 1.7:1. A 2:1 outline thinned the north
and south bands, which carry all of the slice's west-east wiring, and
overflowed six times as much in global routing. The assembler has twice the
cells of its estimate, so at 54% it needs about 20,400 um2 of core. At the
planned 55 um width its longest paths carried about 370 ps of buffered wire,
so it is sized at 54% in a 1:2.6 shape instead. The top is a 16.2 um west
strip, the slice column with 6.48 um channels between slices, a 10.8 um
channel and the assembler, and 6.48 um of rows on the east edge and along
the south edge for port buffers. The column of four slices sets its height,
and it comes out at 1:1.49 rather than the 1:1.6 of the first plan. Every
channel between partitions stays within 12 um.

================ ============ =========== ================= =================== ======
level            target       sized at    core (um)         die (um)            shape
================ ============ =========== ================= =================== ======
`sorter_slice`   52%          52%         189.0 x 110.16    191.16 x 112.32     1.7:1
`wave_assembler` 54%          54%         88.506 x 231.12   90.666 x 233.28     1:2.6
`wave_merger`    n/a          n/a         315.36 x 475.2    328.32 x 488.16     1:1.49
================ ============ =========== ================= =================== ======

Repair and the clock tree grow the assembler's cells by more than the 25%
allowed for, so its routed design misses the target although its placement
meets it. The figures of the floorplan check are in the README's table of
targets.

Macros are never turned by 90 degrees, because their pins are on M4, which
runs horizontally. Mirrors keep the pins on M4, and the assembler uses them. No west-to-east signal of a partition crosses a macro, since
only vertical M5 is free over it.

======= =============================================================
edge    pins
======= =============================================================
west    `rast_*`, `ray_*`, and `clk` and `rst_n` at mid-height
east    `wave_*`, including `wave_credit`
north   `hclk`, `hresetn`, `ahb_*`
south   `scan_en`, `scan_mode`, `scan_in`, `scan_out`
======= =============================================================

======== ===========================================================================
layers   use
======== ===========================================================================
M1-M5    partitions, whose supply pins are on M5 straps, and the top
M6       the top only, kept over the partitions for its own west-east signals
         (configuration to the assembler, counters back)
M7       the top's signals
M8-M9    the top's power grid, reaching the partitions' M5 straps through via stacks
======== ===========================================================================

Power grid and IR drop
----------------------

Static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V. The drops of the
levels add, so the budget is split. A partition may lose 1% (6.3 mV) inside
its own grid and the top grid 2% (12.6 mV). Each 64x256 macro is counted at
4 mW, which is 16 mW in a slice, 8 mW in the assembler and 72 mW in the block.

The top grid is fed at bump pads about 16 um square on the M9 straps, 50 um
apart per rail, and never at every strap. A single source point per bump was
estimated to concentrate the current beyond the top's share. The partitions'
own drop has since been measured by their sign-off runs (0.56% in the slice
and 0.88% in the assembler, fourth pass), well within their 1%, and the
split stands. The top's figures and the way each check loads the partitions
are in the top's power grid record.

Budgets
-------

SLVT cells are at most 35% of the cells at each level. Synthesis maps to RVT
and LVT only, and SLVT comes only from timing repair.

Partition ports are registered right at the pin on the receiving side, so
the hops between the top, the slices and the assembler are a flop, a wire and
a flop, and almost the whole cycle is left for the wire. Hold is the concern.
The two flops of a hop hang on trees built apart, and 5% OCV on about 150 ps
of insertion delay in each comes to about 15 ps, to which the skew between
two trees built apart adds. The receiving partition's input budget therefore carries a hold
margin (the `-min` input delay) of 25 to 30 ps at FF, so each partition
repairs hold at its own port registers and flat timing agrees.

The macros need 50 ps of hold at every corner. Their clock pins are clocked a
little ahead of the register leaves, so that the launching flops' own delay
covers the hold rather than hundreds of buffers at the pin edges. The write
side can afford that skew, and the read side, which starts with the macro's
clock-to-output delay, gains it.

Clock latency is balanced across the levels. The top's tree brings its own
leaves to the partitions' leaf arrival, and flat timing is run across the
hierarchy.

Directory depth
---------------

`BUCKETS` may be set from 20 to 32. It was chosen once the first synthesis
had counted cells, to bring the placed total nearest 113,000. The bank layout
keeps 64 words per bank whatever the depth, and throughput does not depend on
it. The counts below come from the placement runs recorded in the runs
folder, with tap cells left out.

=============================================== ===============================
figure                                          value
=============================================== ===============================
slice cells placed at `BUCKETS` = 32            30,488 (29,074 at synthesis)
slice cells placed at `BUCKETS` = 20            26,499 (25,142 at synthesis)
assembler cells placed                          40,874 (35,730 at synthesis)
top's own cells placed                          8,581 (6,067 at synthesis)
placed total at `BUCKETS` = 32                  about 171,400
placed total at `BUCKETS` = 20                  about 155,400
`BUCKETS` setting                               20
=============================================== ===============================

Even at the smallest depth the design is about 37% over the 113,000 cells of
the estimate. The assembler is twice its estimate because its four merge
entries hold 8,192 flops with their slot multiplexers, and the slice carries
about 5,400 flops against some 4,800 planned, since its input FIFO counts its
two pin registers on top of the eight entries. Timing repair adds a further
10 to 15% at every level. We cut no function to reach the estimate.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. Every level has
been through synthesis, placement, its clock tree, routing to GDS and a full
sign-off run, and the bench meets 90% line and branch coverage at every
level. From here on an RTL change needs a reason from a report, a review or
a failing test, and its commit message gives that reason. The outlines in
the section Outlines at RTL freeze are frozen with it. The paths still
failing setup at the freeze, the assembler's merge read beat into its skid
memories and the slice's drain data, are closed in the layout unless a
report shows that they cannot be.

ECO readiness
-------------

After netlist freeze, one functional ECO changes each slice's bank arbiter.
When three or more complete buckets wait, the drain's first half read wins
over an incoming write instead of rotating, with a 3-bit count so that no
write stalls more than four cycles running. Since reads are at least two
cycles apart, a write in fact waits at most one cycle, and the count's limit
is never reached. The change is about 60 gates and 4 flops beside the macros
in every slice, within the ECO's limit of 300 cells added or moved per slice.

The grants take the decision from a register of their own, loaded from the
next values of the priority, the stall count and the backlog, so that the
bank selects see one flop as they see the priority in the base. A first try
that decided in the same cycle put the backlog compare and the stall count
on the bank select path, whose wires run to all four banks, and read
-413.5 ps of setup at SS on the fourth pass's slice. An assertion in the
arbiter holds the register to the decision it stands for, in every bench
run and in the proof.
Macros, pins and the clock tree stay frozen, and the ECO is a script on the
routed database that is proven equivalent to the patched RTL.

The RTL change and a testbench case for it are patches in eco/, which
`make eco-rtl` applies to a copy of the sources in build/eco/. Then
`make eco-bench` runs the slice's testbench runs and `+test=backlog` on that
copy, and every run passes there. The base bench gives the same figures on
both revisions: 2000 quads per 1,000 cycles in `+test=workload`, 10 cycles
in `+test=latency`, and 795 quads per 1,000 cycles into slice 0 in
`+test=collisions`.

The base design prepares for it. It keeps the complete-bucket count in a
register beside the arbiter with a reader of its own (COMPLETE), so synthesis
keeps it. It leaves the area around the arbiter at lower density, and has
clock leaves and scan chains close by that the new flops can join.
