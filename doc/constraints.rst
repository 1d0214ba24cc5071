.. _constraints:

Timing constraints
==================

Every level has one SDC file for each mode, `func` and `shift`, under
`constraints/`. The same files drive the flow and sign-off. Before the clock
tree is built, clocks are ideal and port delays count from the clock edge.
Once the flow sets `::clock_tree_built` to 1 and reads the file again, clocks
are propagated and port delays count from the register nearest the mean
clock arrival, which is how sign-off reads them. Times are in ps and loads in
fF.

Modes and clocks
----------------

======= ================================ ========== =================================
mode    clocks                           period     case analysis
======= ================================ ========== =================================
`func`  `clk`                            943 ps     `scan_en` and `scan_mode` low
`func`  `hclk`, at the top only          2000 ps    as above
`shift` `clk`, and `hclk` at the top     10 ns      `scan_en` and `scan_mode` high
======= ================================ ========== =================================

The top's ports in `func` carry the budgets of the section Port timing
budgets of :ref:`integration`, with `hresetn` on the AHB budget. Scan ports
get 40% of their clock's period in both modes, and in `shift` every other
port does too. Partitions have no `scan_mode` port.

In every mode the uncertainty is 28 ps for setup and 8 ps for hold, and cells
and nets are derated by 5% early and late. The SRAM macro has one typical
view for every corner, so it is derated by 10% each way. In `shift` each
port is timed against the clock of the logic behind it, so the register
block's ports and its two chains (8 and 9) stay on `hclk`.

Partition port budgets
----------------------

Every partition port but `rst_n` is a flop at the pin on both sides, so a
hop is the launching flop's clock-to-output delay, a wire across a channel
and the receiving flop's setup. With the LVT scan flop and a `BUFx4` at
each pin, the hop costs about this much at SS:

============================================= ===========
part of the hop                               at SS
============================================= ===========
clock to QN of `SDFHx1`                       68 ps
port buffer of the driving side, 8 fF wire    49 ps
wire across the channel, about 40 um          3 ps
port buffer of the receiving side             33 ps
setup                                         28 ps
hold buffers for the margin below             about 15 ps
============================================= ===========

That is about 220 ps of the 915 ps left after the setup uncertainty. We
give each side 395 ps and the channel 125 ps, which also covers the longer
runs to the assembler's north and south edges and the top's bus down the
west strip. A port's outside delay is then 520 ps in both directions. The
assembler's east ports reach the block's own pins, whose budget is 380 ps,
through the top's port buffer, so they get 450 ps.

The receiving side's `-min` input delay allows 30 ps for the skew and OCV
between two trees built apart. The driving side is always a pin register,
whose clock to QN is at least 26.7 ps at FF with the early derate (`SDFHx1`
or `DFFHQNx1` at their smallest load), and we count 20 ps of it, so the
`-min` input delay is -10 ps. Each partition repairs hold at its own port
registers against it, and flat timing at FF checks every boundary. The
fourth pass took the whole 30 ps at the receiving side, and the assembler
then carried about 2,000 hold cells at its drain pins. Output `-min`
delays are zero. The budgets stand in each partition's sign-off
configuration as `[[timing.port]]` entries.

Partition reset
---------------

A partition's `rst_n` has no register at its pin. The top drives it from a
register of its own for each partition, placed beside that partition's pin,
and inside the partition it reaches every synchronous reset and every clock
gate's enable directly. Outside the partition there is only the top
register's clock-to-output delay and a short wire, so the rest of the cycle
belongs to the partition's reset tree:

===================================================== ===========
part of the outside delay                             at SS
===================================================== ===========
clock to QN of `SDFHx1`, at most 4 fF on QN           74 ps
wire of at most 20 um from the driver to the pin,     13 ps
into the slice's 18 fF
the top's leaf arriving late against the partition's  30 ps
===================================================== ===========

That is 117 ps, which we round up to 120 ps for `rst_n` in both partitions.
The assembler's pin is only 1.2 fF, but a partition's pin load changes each
time its reset tree is rebuilt, so both take the slice's. The 30 ps is the
skew and OCV between two trees built apart, which the hold margin below
also allows for. The driver itself is the `BUFx4` that the partition's SDC sets on
every input, so its delay into the real pin load is timed inside (69 ps into
18 fF). The reset tree thus has 795 ps including the driver, where the data
ports' 520 ps left it 395 ps. The `-min` input delay is the -10 ps of every
other input.

Crossings
---------

The top's crossings between `clk` and `hclk` all sit in the configuration
crossing. Each path ends in the first stage of a synchronizer, or in a
register that copies data held still by a four-phase handshake. These paths
get `set_max_delay -ignore_clock_latency` of one `clk` period (943 ps) and no
hold check, in both modes. Held data is copied no sooner than two receiving
edges after its handshake signal reaches the first synchronizer stage, so
the bound keeps the data well ahead of it.

=============================== ====== ============ =============================================
from                            to     scheme       reason
=============================== ====== ============ =============================================
`rst_n`                         `clk`  reset        asynchronous assertion, released by the
                                                    two-stage reset synchronizer
configuration and snapshot      `clk`  synchronizer four-phase requests, held until acknowledged
requests
acknowledges, core reset state, `hclk` synchronizer held until the request falls, or levels
flush busy                                          read in STATUS
configuration (`transfer_*`)    `clk`  qualified    copied when the synchronized request rises
counters (`held_*`)             `hclk` qualified    copied when the synchronized acknowledge
                                                    rises
=============================== ====== ============ =============================================

`rst_n` has no input delay. It gets the same maximum delay, and its removal
check is cut, since the synchronizer resolves a release at any phase. No
clock group or blanket false path is used, so any other path between the two
clocks is timed and shows up as a violation.

What the flow provides
----------------------

The flow sets `::clock_tree_built` to 1 and reads the SDC again after the
clock tree. While it writes a partition's Liberty view it sets
`::timing_model` to 1, which leaves out the input driver, because
`write_timing_model` would add the driver's delay to every arc of the view.

The partitions' reset budget holds only if the top's flow builds each reset
hop as derived above. For every partition it must:

- place the reset register (`slice_reset_n[N]` or `assembler_reset_n`) and
  its driver within 20 um of the partition's `rst_n` pin
- drive the pin with an inverter or buffer at least as strong as `BUFx4`
  (`INVx4` takes 46 ps into 18 fF)
- load the register's QN with at most 4 fF, which is the driver and one scan
  flop
- clock the register from a leaf that arrives at most 30 ps after the
  partition's mean leaf arrival

Such a hop reaches the pin about 133 ps after the clock edge at SS. A
partition that uses its whole reset budget leaves the top 189 ps in its
Liberty view (120 ps and the `BUFx4`'s 69 ps). The top's timing against the
partitions' views and the flat timing across the levels check this.
