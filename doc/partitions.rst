.. _partitions:

Partition boundaries
====================

The top, `wave_merger`, holds the west input strip, the hash and distribution
stage, the register block and the flush control. It instantiates four
`sorter_slice` partitions (`u_slice_0` to `u_slice_3`, north to south) and one
`wave_assembler` (`u_assembler`). Every partition port is a register output on
the driving side and is registered again right at the pin on the receiving
side, so each hop is a flop, a wire and a flop. The drain buses run straight
from each slice to the assembler through the top's wiring.

Both partitions take `clk`, `rst_n` and scan. `rst_n` of a partition is the
top's synchronized core reset, registered once more in the top and used as a
synchronous reset.

Sorter slice ports
------------------

==================== ===== ====== ==========================================================
port                 dir   width  use
==================== ===== ====== ==========================================================
`clk`                in    1      core clock
`rst_n`              in    1      synchronous reset, active low
`scan_en`            in    1      scan shift enable and clock-gate test enable
`scan_in`            in    12     scan chain inputs
`scan_out`           out   12     scan chain outputs (driven low in the RTL)
`in_rast_valid`      in    1      a raster quad for this slice
`in_rast_marker`     in    1      the raster lane's flush marker (sent to every slice)
`in_rast_quad`       in    262    raster quad (one bus shared by all slices)
`in_ray_valid`       in    1      a ray quad for this slice
`in_ray_marker`      in    1      the ray lane's flush marker (sent to every slice)
`in_ray_quad`        in    262    ray quad (one bus shared by all slices)
`in_credit`          out   1      one input FIFO entry freed
`cfg_timeout`        in    8      TIMEOUT.SLICE
`drain_request`      out   1      a closed bucket waits to drain
`drain_loaded`       out   1      its first half is already in the read register
`drain_partial`      out   1      it is a partial bucket
`drain_shader`       out   10     its shader
`drain_count`        out   4      its quads, 1 to 8
`drain_grant`        in    1      one-cycle grant from the assembler
`drain_valid`        out   1      a beat is on `drain_data`
`drain_first`        out   1      first beat of the bucket
`drain_last`         out   1      last beat of the bucket
`drain_data`         out   512    beat, two stored words as on `wave_data`
`drain_flush`        out   1      one-cycle pulse: every bucket held at the flush point
                                  has been handed over
`count_complete`     out   6      complete buckets waiting to be granted
==================== ===== ====== ==========================================================

Input lanes. In one cycle each lane carries either a quad (`valid`) or its
marker, never both. The quad bus is shared by the four slices; only the slice
whose `valid` is high takes it. A marker is taken by every slice, and the two
markers of a flush come in the same cycle, one on each lane, with no quad
beside them.

Input FIFO and credits. The FIFO holds 8 entries, counted from the pin
register onwards. A quad or a marker takes one entry; when both lanes write in
one cycle the raster entry goes first. The top starts with 8 credits for each
slice after reset, spends one for each entry it sends, and gets one back for
each cycle with `in_credit` high. A slice reads at most one entry a cycle, so
`in_credit` is high at most once a cycle.

Drain request. `drain_request` with `drain_partial`, `drain_shader` and
`drain_count` describes one closed bucket, and these stay unchanged from the
cycle `drain_request` rises until the slice has taken the grant.
`drain_loaded` may rise while the request waits, never fall. From the cycle
after a grant is taken, the request lines are either low or describe the next
bucket.

Grant and beats. The assembler raises `drain_grant` for one cycle, only while
it sees `drain_request`, and grants the same slice again only after it has
received `drain_last` for the previous grant. After taking the grant, the
slice sends the bucket's beats on consecutive cycles: four for a complete
bucket, ceil(q/2) for a partial bucket of q quads. Beat 0 leaves no earlier
than the cycle after both the grant has been taken and the first half is in
the read register, so a first half read that lost to a write delays the beats
but never shifts them. Without contention, with the grant registered in the
assembler at edge 6 and taken by the slice at edge 7, beat 0 is in the slice's
output register at edge 8.

Flush. The two markers of a flush enter the input FIFO in one cycle, so they
are next to each other, the raster marker first, and the directory takes them
in two consecutive reads. From the second marker on, the directory takes no
quad until the flush point, at which it closes its open buckets and marks
every bucket it holds. A quad behind the markers therefore always joins a
bucket opened after the flush point. The slice pulses `drain_flush` in the
cycle after the last marked bucket has sent its last beat (at once if it held
none). Marks rather than a count are needed because the drain order is free.
The slice relies on the markers arriving together. It stops taking quads only
once it holds both, so a quad that came between them would join a bucket that
the flush closes. The top sends the markers of the next flush only after the
assembler has reported this flush done.

Wave assembler ports
--------------------

===================== ===== ====== =========================================================
port                  dir   width  use
===================== ===== ====== =========================================================
`clk`                 in    1      core clock
`rst_n`               in    1      synchronous reset, active low
`scan_en`             in    1      scan shift enable and clock-gate test enable
`scan_in`             in    24     scan chain inputs
`scan_out`            out   24     scan chain outputs (driven low in the RTL)
`drainN_*`            both         one set for each slice N = 0 to 3, the slice's `drain_*`
                                   ports with the opposite direction
`wave_valid` ..       out          `wave_valid`, `wave_first`, `wave_last`,
                                   `wave_data[511:0]`, `wave_header[63:0]`, as at the top
`wave_credit`         in    1      dispatcher credit
`cfg_merge_timeout`   in    8      TIMEOUT.MERGE
`flush_done`          out   1      one-cycle pulse: the last wave of a flush has left
`count_waves`         out   32     waves sent east, free-running
`count_partials`      out   32     waves sent with `partial` set
`count_merges`        out   32     waves sent with `merged` set
===================== ===== ====== =========================================================

The assembler counts `wave_credit` only from the eighth `clk` edge after the
top's `rst_n` rises. Its own `rst_n` is released three edges after that, by
the top's reset synchronizer and reset register, so it drops credit pulses
in its first four cycles out of reset. A change of the top's reset path must
change this too.

The assembler sets its flush flags for a slice when it takes `drainN_flush`,
after the beats it took before or with it. Once all four are set it sends
every merge entry east with `flush`, pulses `flush_done` after the last of
those waves and every wave granted before them has left east, and clears the
flags.

Top internals seen at the boundary
----------------------------------

The west input register of each lane is a two-entry skid buffer, so
`rast_ready` and `ray_ready` are register outputs. The hash and distribution
register then drives both lanes on the shared quad buses with one valid bit per
lane and slice, and spends credits. A lane whose slice lacks a credit waits,
and the other lane goes on. Both lanes' quads can go to one slice in the same
cycle only when it has two credits. The two markers of a flush leave together,
once both are at the heads of their skids and every slice has two credits.
Until then neither goes, and the quads behind each marker wait with it, so a
lane whose marker reaches its head first holds its later quads until the other
lane's marker has caught up.

The core's reset is `rst_n` through a two-stage reset synchronizer, held off
while `scan_mode` is high. The synchronizer's output is registered once more
for each partition and for the top's own logic, and the skids' ready registers
also take it directly, so that ready is already low at the edge at which the
skids clear. `hresetn` resets the register block directly.
