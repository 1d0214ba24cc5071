.. _design-review:

Design review
=============

Before any design work the plan was reviewed by readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported each fault with a failing case. Their findings are
O1 to O6 (ordinary operation), L1 to L6 (limits, errors and mode changes) and
B1 to B4 (budgets). A second review of the specification found R1 to R5. Each
fix is now part of :ref:`plan` or :ref:`interface`, which give the figures.

The last column holds the result of each cover on the design as it stands:
the twelve testbench runs through the sign-off command, and the placement
records in the runs folder. Covers that need a routed layout are not yet
run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 22 10

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - cover
     - result
   * - O1
     - With the second half read under rotation, a write that wins in the
       cycle after the grant delays beats 2 and 3 and leaves a hole in the
       east stream, about one wave in five at half-loaded slices.
     - serious
     - The second half read of a granted bucket has the banks outright.
       Rotation applies only to the first half read, taken before the grant.
     - `+test=collisions`, which keeps a slice writing every cycle while its
       buckets drain and checks four consecutive beats per wave
     - passes in the testbench at the directory depth of 20
   * - O2
     - The assembler took one slice at a time at the east rate, so loading
       partial buckets left the east port idle. 104 quads of one key over
       four slices need 52 east cycles but took at least 64.
     - serious
     - The assembler takes two drains at once, one cut through and one
       partial into the merge buffer. A partial bucket of q quads drains in
       ceil(q/2) beats.
     - `+test=workload` (quads per kilocycle with the reset hash) and
       `+test=partials` (partial buckets at tile ends)
     - passes: 2000 quads per kilocycle, and partial pairs merge with no idle east cycle
   * - O3
     - Under "fill, then drain until empty", a one-cycle credit gap sent a
       whole wave into the skid buffer and cost about eight east cycles.
     - moderate
     - A grant reserves a credit or skid room for a whole wave, and the next
       grant is given early enough for its first beat to follow the last
       skid beat.
     - `+test=credits`, which counts east bubbles after credit gaps
     - passes in the testbench at the directory depth of 20
   * - O4
     - A bypass register for the completing quad either supplied nothing the
       bank lacked, or could not hold a second bucket completing before the
       first was granted.
     - moderate
     - Every quad is written. The completing quad's write and the first half
       read take consecutive edges ahead of the grant, and beat 0 keeps its
       place in the latency budget.
     - `+test=latency`
     - passes: latency 10 cycles in nine cases
   * - O5
     - The ECO's 3-bit write-stall count can never reach its limit, because
       reads are at least two cycles apart and a write waits at most one
       cycle.
     - moderate
     - None in the ECO, which keeps the count that the requirements ask for.
       Its unreachable compare is expected among the ECO's equivalent
       mutants. The one-cycle bound is specified.
     - An RTL assertion in the slice's bank arbiter that a write never waits
       two cycles running, active in every run
     - holds: the assertion never fired in the twelve runs
   * - O6
     - Starvation was given as the reason for rotation, but the reference's
       lock-out case needs a stream that takes a bank every cycle, and the
       drain cannot.
     - moderate
     - Rotation is kept for fairness between the input and the drain, and
       the plan says why starvation cannot occur.
     - No test of its own, since only the reasoning changed. Rotation is
       exercised by `+test=collisions`.
     - passes in the testbench at the directory depth of 20
   * - L1
     - With a toggle handshake, `rst_n` alone after an even number of writes
       left the `clk` copy at its defaults while AHB read back the written
       values. `hresetn` alone after an odd number looked like a new request,
       even a new flush.
     - serious
     - A four-phase handshake whose sender waits for the acknowledge to fall
       after reset. The whole configuration is sent again when either domain
       leaves reset (FLUSH excepted), and writes wait with `ahb_hreadyout`
       low while a transfer is in flight.
     - `+test=core_reset` and `+test=fabric_reset`, each reset alone after
       odd and even write counts, then a read back and a check of the
       slices' behaviour
     - passes in the testbench at the directory depth of 20
   * - L2
     - A two-stage synchronizer on `hresetn` kept the register block in reset
       through the first address phase that AHB allows, and that access was
       lost but answered OKAY.
     - serious
     - `hresetn` is synchronous to `hclk` and resets the `hclk` domain
       directly. It is synchronized only into `clk`.
     - `+test=fabric_reset`, a write and a read in the first cycle after
       `hresetn` ends
     - passes in the testbench at the directory depth of 20
   * - L3
     - Quads in the top's skid and distribution registers and in a full slice
       FIFO opened new buckets after a flush had closed the old ones, and
       done, taken from idle flags, ignored them.
     - serious
     - A marker follows the last quad taken in both lanes. Slices close their
       buckets once both markers pass, the assembler empties the merge buffer
       after every slice has handed over, and done counts buckets handed
       over.
     - `+test=flush`, with full FIFOs and no credits, and a flush written
       during a flush
     - passes in the testbench at the directory depth of 20
   * - L4
     - The ECO keys on three or more complete buckets, but the drain queue
       also counts timed-out buckets, and a counter with no reader would be
       removed by synthesis.
     - moderate
     - A registered complete-bucket count beside the arbiter, read through
       COMPLETE.
     - `+test=registers`
     - passes in the testbench at the directory depth of 20
   * - L5
     - The skid rule of O3 also kept the skid buffer from filling.
     - moderate
     - As O3.
     - `+test=credits`
     - passes in the testbench at the directory depth of 20
   * - L6
     - A register behind a clock gate whose enable is low during `rst_n` gets
       no edge, so directory valid bits could keep stale values and drain
       ghost buckets.
     - moderate
     - The reset is ORed into every clock gate's enable.
     - The four-state reset simulation, and `+test=reset_sweep` from a random
       start state
     - passes in the testbench at the directory depth of 20
   * - B1
     - With the macro row on the slice's south edge, all 521 signal wires of
       a macro left north through a 12 um channel of about 404 tracks after
       the global-route derate.
     - serious
     - The macro row moves to the middle of the slice's height, with read pins
       escaping south and write and control pins north, and the pin channel
       is widened.
     - Global-route overflow and congestion map of the slice
       (runs/sorter_slice)
     - open: with the bank mux chained from bank 0 eastwards the slice's global route after its tree has no overflow at 10% and 5% reserve (82 at 15% and 10%); the detailed route at that reserve, stopped after six iterations, left 2,745 violations in the GDS with the quad pins on every second track (9,277 with a pin on every track)
   * - B2
     - At 50 um the assembler was too narrow for a macro, its channel and the
       logic beside it, and one macro sat where slice 3's drain bus enters.
     - serious
     - The macros sit between logic bands, clear of every drain entry and the
       east output, and the outline was recomputed.
     - Global-route overflow and congestion map of the assembler
       (runs/wave_assembler), and the floorplan check in CI
     - open: the assembler is sized at 54%, and its routed design reads 57.8% placed against 54% +- 2 in the floorplan check (rebuild at 54%), which fails it
   * - B3
     - One source point per bump, 50 um apart, was estimated at about 2.7%
       drop at 1.6 W/mm2, above the top's 2% share.
     - moderate
     - Partly fixed. The sources are bump pads on the M9 straps. The split
       between the levels stays until the partitions' own drop is measured.
     - The top's IR check, in the next milestone
     - open: on a copy of the fourth pass's top with the grid drawn again within the deck's rules (M9 groups of three 2 um straps, M8 groups of six 0.6 um straps, no grid marker left in the sign-off DRC), the sign-off check reads 2.47% on VDD and 2.20% on VSS at the assembler. scripts/ir_top.tcl with each partition's whole power at the middle of each strap, as the check draws it, gives the same drop to 0.01 mV, so the difference from the stand-in is the load model alone; spread along the straps it reads 1.22% and 1.78%, and with the assembler's own 0.88% and 0.67% the totals are 2.10% and 2.45% against 3%. The top has not been rebuilt on this grid
   * - B4
     - Flop to flop across an abutting channel, with two trees built apart,
       hold had about 2 ps of margin at FF before the trees' mismatch.
     - moderate
     - Each receiving partition's input budget carries a hold margin, so it
       repairs hold at its own port registers.
     - The partitions' input budgets, and flat timing at FF
     - fourth pass, with scripts/flat_timing.tcl corrected to keep every level's part of the nets through partition pins: hold at FF reads -6.2 ps, inside the top's configuration crossing and in slice 3's scan input, and across the boundaries hold at FF is met by 13.8 ps or more, but for slice 3's scan input from the top's port scan_in[50] (-2.7 ps). Setup across the slices' quad and configuration pins misses by up to 441 ps at SS, on top wires that reach 1.14 ns of slew at the pins. The fifth pass lowers the partitions' input hold margin to 10 ps on this evidence; its views are not yet timed flat
   * - R1
     - A first half read that loses to a write, with beats timed from the
       grant alone, puts wrong data into a granted wave.
     - serious
     - Beats are timed from the later of the grant taken and the first half
       loaded. Reads are at least two cycles apart. The assembler accepts a
       late beat 0 and prefers slices whose first half is loaded.
     - `+test=collisions`
     - passes in the testbench at the directory depth of 20
   * - R2
     - A directory full of open buckets stops the input, and a flush cannot
       free it because its markers queue behind the blocked quad.
     - serious
     - A quad that misses with no free entry, when no closed bucket is
       waiting, closes the oldest open bucket.
     - `+test=directory`
     - passes in the testbench at the directory depth of 20
   * - R3
     - A flush waits on itself when the merge buffer is full.
     - serious
     - When a partial bucket finds no matching or free entry, the oldest
       entry is sent east at once, in normal operation and during a flush.
     - `+test=flush` and `+test=partials`
     - passes in the testbench at the directory depth of 20
   * - R4
     - The AHB bus locks up while the core is held in reset, because a
       configuration transfer can never be acknowledged.
     - serious
     - While the core is in reset, configuration writes complete with no wait
       and are delivered by the resend, SNAPSHOT completes at once with zero
       copies, and FLUSH answers ERROR.
     - `+test=registers` and `+test=core_reset`
     - passes in the testbench at the directory depth of 20
   * - R5
     - The wave credit count after reset is undefined.
     - serious
     - The count starts at zero. The dispatcher sends one credit for each
       free wave of space after every reset of `rst_n` and resets its own
       credit state with it. Credits count from a fixed edge after `rst_n`
       rises.
     - `+test=core_reset` and `+test=credits`
     - passes in the testbench at the directory depth of 20
