.. _interface:

Interface of the wave merger
============================

The wave merger takes pixel quads on two west lanes, one from the rasterizer
and one from the ray unit, groups them by shader and screen tile, and sends
whole 32-lane waves of one shader east to the shader dispatcher. A quad is
never split, so a wave holds up to eight quads. This page gives everything that
can be seen at the ports and registers of `wave_merger` and at the boundaries
of its two partitions, `sorter_slice` and `wave_assembler`. The testbench and
the reference model are written from it.

All ports are synchronous to `clk` except the AHB port, which is synchronous
to `hclk`. Every output of every level is driven by a register.

Formats
-------

West quad (262 bits, `rast_quad` and `ray_quad`)

========== ======== ==============================================
bits       field    meaning
========== ======== ==============================================
[223:0]    lanes    four 56-bit lane payloads, lane i at [56i+55:56i]
[227:224]  coverage one bit a lane
[237:228]  position quad position in the tile
[251:238]  tile     screen tile
[261:252]  shader   shader ID
========== ======== ==============================================

A bucket is keyed by (shader, tile). A quad is stored as a 256-bit word: bits
[251:0] of the quad, bit 252 its source (0 raster, 1 ray) and bits [255:253]
zero. The shader is kept in the bucket directory, not in the word, so the
word's [261:252] position holds the source bit instead.

East beat (`wave_data`, 512 bits). A wave is four beats on four consecutive
cycles. Beat k carries quad slots 2k in `wave_data[255:0]` and 2k+1 in
`wave_data[511:256]`, each as a stored word. The content of a slot whose bit
in the header's mask is clear is undefined.

East header (`wave_header`, 64 bits), held constant over the four beats of a
wave:

========= ========= ==================================================
bits      field     meaning
========= ========= ==================================================
[9:0]     shader    shader ID of every quad in the wave
[17:10]   mask      bit s set when slot s holds a quad; slots fill from 0
[18]      partial   fewer than eight quads
[19]      merged    quads of more than one bucket
[20]      flush     a merge entry sent at the end of a flush, once every
                    slice has signalled (see Flush); no other wave
[63:21]   zero
========= ========= ==================================================

A full bucket leaves as a wave with mask 0xFF and no flag. Its slot order is
the order in which its quads left the slice's input FIFO.

Ports of `wave_merger`
----------------------

=================== ===== ======= =================================================
port                dir   width   use
=================== ===== ======= =================================================
`clk`               in    1       core clock, 943 ps
`rst_n`             in    1       core reset, active low, asynchronous assertion
`rast_valid`        in    1       raster quad offered
`rast_ready`        out   1       raster quad taken when both are high at a rising edge
`rast_quad`         in    262     raster quad
`ray_valid`         in    1       ray-return quad offered
`ray_ready`         out   1       ray-return quad taken when both are high
`ray_quad`          in    262     ray-return quad
`wave_valid`        out   1       a beat is on `wave_data`
`wave_first`        out   1       first beat of a wave
`wave_last`         out   1       fourth beat of a wave
`wave_data`         out   512     beat
`wave_header`       out   64      header of the wave in flight
`wave_credit`       in    1       one pulse returns space for one wave
`hclk`              in    1       fabric clock, 2.0 ns, asynchronous to `clk`
`hresetn`           in    1       fabric reset, active low, synchronous to `hclk`
`ahb_hsel` ..       in            AHB-Lite slave inputs (`ahb_hsel`, `ahb_haddr[11:0]`,
                                  `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`,
                                  `ahb_hwdata[31:0]`, `ahb_hready`)
`ahb_hrdata`        out   32      read data
`ahb_hreadyout`     out   1       transfer done
`ahb_hresp`         out   1       0 OKAY, 1 ERROR
`scan_en`           in    1       scan shift enable, also every clock gate's test enable
`scan_mode`         in    1       held high in the shift mode; holds the core reset off
`scan_in`           in    82      scan chain inputs
`scan_out`          out   82      scan chain outputs
=================== ===== ======= =================================================

The west lanes are independent valid/ready ports. `valid` must stay high and
the quad stable until it is taken. Both `ready` outputs are register outputs,
low in a core reset as given under Resets.

Scan chains are numbered as follows: `scan_in[9:0]` are the top's own (chains
0 to 7 on `clk`, 8 and 9 on `hclk`), then twelve for each slice in order
(`u_slice_0` at [21:10] up to `u_slice_3` at [57:46]), then 24 for the
assembler at [81:58]. In the RTL the chains are not yet stitched and
`scan_out` is driven low.

Normal operation
----------------

Distribution. Each accepted quad is hashed to one of the four slices (see
HASH). A slice takes at most one quad a cycle from its input FIFO into its
bucket directory. The directory finds the open bucket of the quad's (shader,
tile), or opens one, and writes the quad into the bucket's next slot. The
eighth quad completes the bucket.

Draining. A complete bucket is sent east as one full wave. A bucket that is
closed with fewer quads (a timeout, a flush, or a full directory) is a partial
bucket. The assembler merges partial buckets of one shader, from any slices,
into a merge entry, and sends the entry east as one wave when it reaches eight
quads, when its own timeout expires, when its room is needed, or at a flush.
A merge entry that took quads from more than one bucket sets `merged`.

Throughput. Both west lanes can be taken every cycle, and one beat leaves east
every cycle, which is one wave every four cycles. This holds as long as every
bucket fills, the hash spreads the buckets over the slices, and the dispatcher
returns credits in time. Merging partial buckets uses no east cycle of its
own; only the merged wave itself does.

Latency. With nothing else in the block, a quad that completes a bucket is
taken at the west port at rising edge 1 (it is then in the input register) and
the first beat of its wave is launched onto `wave_*` at rising edge 10. The
latency counts the rising edges from the one that takes the quad to the one
that launches the first beat, both included: ten, within the bound of eleven.

Credits. The assembler keeps a count of dispatcher credits, zero after reset.
Each cycle with `wave_credit` high adds one; the dispatcher must send one pulse for each
wave of free space after every reset of `rst_n`, and at most 16 in all
outstanding. Every wave sent east uses one credit. A wave granted while no
credit is free is written into the 16-wave skid buffer and leaves, in grant
order, once credits return. Waves leave east in the order in which they were
granted. The dispatcher's credit state must be reset together with `rst_n`.
A credit pulse is counted from the eighth rising edge of `clk` after `rst_n`
rises; an earlier one is lost.

Sorter slice behaviour
----------------------

Storage. Each slice has `BUCKETS` directory entries (20) and four banks of 64
words of 256 bits. Slot k of bucket b is in bank (b + k) mod 4 at word
2b + k/4 (integer division), so each half of a bucket (slots 0 to 3, then 4 to
7) is one word in each bank.

Timeouts. An open bucket's age counts ticks of a 16-cycle prescaler shared by
the slice, so a bucket's first tick comes 1 to 16 cycles after it opens. When
the age is at or above TIMEOUT.SLICE (not zero) the bucket closes as a partial
bucket, so lowering TIMEOUT.SLICE closes older buckets at once. TIMEOUT.SLICE
of zero disables the slice timeout.

Full directory. A quad whose bucket is not open waits at the FIFO head while
no entry is free. If at that point no closed bucket is waiting to drain, the
slice closes the open bucket of greatest age (the lowest index among equals)
as a partial bucket, so an entry frees once it has drained.

Bank arbitration. Each bank takes one access a cycle. A quad write takes one
bank; a half-bucket read takes all four. The first half read of a bucket
competes with writes under rotating priority: after a conflict the loser wins
the next one, and after a reset of `rst_n` the write holds the priority. The
second half read of a granted bucket always wins. Reads are at least two
cycles apart, so a write waits at most one cycle.

In the ECO revision a first half read that meets a write wins whenever the
slice's count of complete buckets waiting (see Complete-bucket count) is three
or more. A complete bucket counts until its grant is taken, so a complete
bucket being read counts itself. The write goes in the next cycle and then
holds the priority, as the loser of a conflict with a first half read does. A
write that has waited four cycles running would win over a first half read,
but since a write waits at most one cycle, that never happens.

Drain order. A slice drains one bucket at a time. Waiting complete and
partial buckets alternate when both kinds wait; within a kind the order is
free.

Complete-bucket count. Each slice keeps the number of complete buckets that
wait to be granted in a register (see COMPLETE).

Wave assembler behaviour
------------------------

Grants. The assembler grants at most two slices at once: one complete bucket,
which goes east (cut through), and one partial bucket, which goes into a merge
entry. Among slices that request, it rotates priority and prefers a slice
whose first half is already loaded. A grant for east reserves either a credit
or room in the skid buffer for a whole wave.

Merging. There are four merge entries. A partial bucket of q quads with
shader s goes into the entry of shader s if that entry holds m quads with
m + q at most 8; its quads take the next slots in order. If m + q would pass
8, that entry is sent east as it is and the bucket starts a free entry. If no
entry holds s, the bucket takes a free entry. If no entry is free, the oldest
entry is sent east first and the bucket waits for it. When m + q would pass 8
and no entry is free, only the entry of shader s is sent, and the bucket takes
that entry once it has left. An entry that reaches eight quads is sent east.
An entry's age counts ticks of a shared 16-cycle prescaler from its first
bucket; at TIMEOUT.MERGE (not zero) it is sent east, between
16 (TIMEOUT.MERGE - 1) + 1 and 16 TIMEOUT.MERGE cycles after it opened.

Flush
-----

A write of 1 to FLUSH.START closes every bucket of quads taken before the
write, in the slices and in the merge buffer, and sends them east. The top
puts a marker in each west lane behind the last quad taken before the flush
reaches `clk`. A slice closes all of its open buckets once both markers have
passed its directory, and signals the assembler once every bucket it held at
that point has been handed over. When every slice has signalled, the assembler
sends every merge entry east with `flush` set, those already waiting to leave
included. FLUSH.BUSY clears after the
last wave of the flush has left east, so with no credits it stays set until
credits return. Quads keep flowing during a flush; those taken after the flush
point are not part of it.

A FLUSH.START write during a flush is taken and runs a second flush right
after the first, so FLUSH.BUSY clears only when both are done.

Registers
---------

The register block is an AHB-Lite slave on `hclk`. Every register is 32 bits
at a word address.

========== ======== ======= =========== ====================================================
address    name     access  reset       fields
========== ======== ======= =========== ====================================================
0x000      HASH     RW      0x0000_3FFF [13:0] TILE_MASK, [23:14] POSITION_MASK, [25:24] SEED
0x004      TIMEOUT  RW      0x0020_0010 [7:0] SLICE, [23:16] MERGE, in ticks of 16 cycles
0x008      FLUSH    RW      0           write [0] START as 1 to flush; read [0] BUSY
0x00C      STATUS   RO      0           [0] flush busy, [1] core in reset, [2] configuration
                                        transfer in flight, [3] snapshot in flight
0x010      SNAPSHOT WO      -           any write copies all counters below; reads 0
0x020      QUADS    RO      0           quads taken at the west port, both lanes
0x024      WAVES    RO      0           waves sent east
0x028      PARTIALS RO      0           waves sent east with `partial` set
0x02C      MERGES   RO      0           waves sent east with `merged` set
0x030      COMPLETE RO      0           complete buckets waiting at the last snapshot:
                                        slice n at [8n+5:8n]
========== ======== ======= =========== ====================================================

Bits not named read 0 and ignore writes. The counters behind QUADS to MERGES
are free-running in the core, wrap at 2^32 and are reset by `rst_n`, and the
registers return their values at the last snapshot.

Hash. The slice of a quad is

  fold(shader) xor fold(tile and TILE_MASK) xor fold(position and
  POSITION_MASK) xor SEED

where fold(x) is the XOR of the 2-bit groups of x, starting at bit 0. With
both masks zero it is a pure shader hash, which keeps every bucket in one
slice. The reset value mixes in the tile, which spreads one shader's tiles
over the slices. A POSITION_MASK other than zero splits buckets across slices,
and the parts are then merged in the assembler.

A HASH write takes effect in `clk` a few cycles later. Quads already sent to
a slice keep their slice. A quad still waiting at the hash stage is hashed
with the new value. A bucket whose quads then land in two slices leaves as
partial buckets that the assembler merges; no quad is lost or repeated.

AHB transfers
-------------

The slave takes an address phase when `ahb_hsel`, `ahb_hready` and
`ahb_htrans[1]` are high. Reads and writes of registers take no wait states,
with the exceptions below, and back-to-back transfers are served in order.

=========================================== =====================================================
access                                      response
=========================================== =====================================================
word, mapped address                        OKAY, as the table above
word, unmapped address                      OKAY, reads 0, write ignored
`ahb_hsize` other than word, or             ERROR (two cycles), no effect
`ahb_haddr[1:0]` not zero
HASH or TIMEOUT write while a configuration OKAY after waits: `ahb_hreadyout` stays low until
transfer is in flight                       the transfer ends, then the write is taken
SNAPSHOT write                              OKAY after waits until the counters are copied
FLUSH write while the core is in reset      one wait state, then ERROR and no effect for a 1,
                                            OKAY for a 0
HASH or TIMEOUT write while the core is in  OKAY with no wait; delivered by the resend
reset
SNAPSHOT write while the core is in reset   OKAY with no wait; the copies read 0
=========================================== =====================================================

Every HASH or TIMEOUT write sends the whole configuration to `clk` by a
four-phase request and acknowledge, with the data held stable until the
acknowledge. With the handshake idle, a HASH, TIMEOUT or FLUSH.START write
starts a transfer in the cycle after its data phase. Another such write whose
address phase is that data phase takes no wait and goes with the next
transfer. A transfer is in flight from its start until its acknowledge
arrives, about five `hclk` cycles, and a waiting write is taken then. Writes
taken while the handshake returns to idle are sent together in the next
transfer, so `clk` may never see a value that was overwritten in that time.
A FLUSH start during a transfer takes no wait and goes with the next
transfer. STATUS[2] reads 1 while a transfer or a resend is pending, which
includes the whole of a core reset. A FLUSH write in core reset takes one
wait state because the write data only arrives in the data phase.

Resets
------

`rst_n` resets the core: every quad, bucket, merge entry, wave and credit in
flight is dropped, the `clk` copy of the configuration returns to its reset
values and the counters clear. `rast_ready` and `ray_ready` are low at every
`clk` edge from the second after `rst_n` falls until the core has left reset,
and `wave_valid` is low at every edge from the third. The AHB registers keep
their values, STATUS shows the core in reset, and when the core leaves reset
the register block sends the whole configuration again, so the core runs with the
values that AHB reads back. A flush in flight ends with the reset and
FLUSH.BUSY clears.

`hresetn` resets the register block alone. Its registers return to their
reset values, and when it leaves reset it sends the whole configuration again,
so the core returns to the reset configuration too. A flush already in the
core completes, but is no longer reported. An AHB transfer whose address phase
is in the first `hclk` cycle after `hresetn` rises is served.

============ ========================================= ==============================
reset        minimum length                            first transfer after it
============ ========================================= ==============================
`rst_n`      the longer of 8 `clk` and 4 `hclk` cycles quads and credits from the
                                                       eighth `clk` edge after release
`hresetn`    the longer of 2 `hclk` and 3 `clk` cycles the first `hclk` cycle
============ ========================================= ==============================

Where requests meet
-------------------

=================================================== ===================================================
case                                                outcome
=================================================== ===================================================
raster and ray quads of one bucket in one cycle     both join it; when both reach the same slice in one
                                                    cycle the raster quad takes the lower slot
a quad for a bucket in the cycle the bucket times   the quad joins the bucket, which closes in the next
out                                                 cycle with it (or completes, as the eighth)
a quad taken after the flush point for a bucket     the bucket is closed by the flush; the quad opens a
that the flush closes                               new bucket
a write and a first half read on one bank, in the   rotating priority; the loser goes next cycle and
base revision or with fewer than three complete     holds the priority for the next conflict
buckets waiting
a write and a first half read on one bank in the    the read wins; the write goes next cycle and holds
ECO revision, with three or more complete buckets   the priority for the next conflict
waiting
a write and the second half read of a granted       the read wins; the write goes next cycle, and the
bucket                                              priority does not change
two slices requesting the assembler in one cycle    rotating priority, a loaded first half preferred;
                                                    one complete and one partial can be granted at once
a merge that would pass eight quads                 the entry is sent east as it is and the bucket
                                                    starts another entry
no free merge entry                                 the oldest entry is sent east, then the bucket goes in
a HASH write with quads in flight                   as in the paragraph Hash under Registers
flush during traffic                                as under Flush
FLUSH written during a flush                        a second flush follows the first
a full directory with no closed bucket              the oldest open bucket is closed
=================================================== ===================================================
