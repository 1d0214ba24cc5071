Flat timing across the levels
=============================

scripts/flat_timing.tcl links the three levels' routed netlists into one flat
design, reads each level's SPEF (a partition's once for every copy), reads the
top's constraints and times one mode at one corner. On the fourth pass's final
views it read -208.3 ps of setup and -104.2 ps of hold at SS in the functional
mode, while the levels' own sign-off runs read at most -185.6 ps of setup and
-3.1 to -11.6 ps of hold. The script gave only the worst slack, so nobody could
tell which of the two readings was wrong. Every figure below comes from the
fourth pass's final views, SPEF and constraints and from the three levels'
last sign-off runs, all copied before the fifth pass began.

Where the worst paths were
--------------------------

We first listed every endpoint's worst path in the old flat session and
compared each with the same endpoint in its level's own run. Neither headline
figure lay inside a level. The -208.3 ps path crosses into slice 0: it runs
from the top's reset register `slice_reset_n[0]` to the enables of the slice's
bank clock gates. The -104.2 ps path is the top's own input `ray_quad[238]`
into the ray skid. Paths that start and end inside one level already agreed
with the level's run, except in the slices, where 1,053 setup and 1,829 hold
endpoints read up to 26.5 ps better flat than in the slice's own run.

Causes and fixes
----------------

**Parasitics at the partition pins.** The timer keeps one parasitic network
for each net of the flat design, and a net through a partition pin is a
single net there, so the SPEF read last (the top's) replaced the partitions'
parts of it. Of the 3,751 nets that reach a partition pin, 2,869 are driven
from inside a partition. Their drivers then saw none of the top's wire, which
reaches 47 fF and 2.1 kOhm on a drain data bit from slice 3 to the
assembler. The other 882 kept the top's wire, but the loads behind the
partition pins were timed as if they sat at the driver, with no wire delay
and the driver's slew. The lost parts include each
partition's own clock wire from its `clk` pin to its root buffer, which
adds about 84 ps to slice 0's insertion delay at SS. The old script
counted these nets as "partial at a partition boundary" and did not judge
them. The script now joins the top's part and each partition copy's part of
every such net at the partition pin, with coupling taken to ground as the
SPEF reader does, and reads the joined nets last. Every driver is then fully
annotated, and every partially annotated driver now counts against the limit
of 10.

**Clock gates in the shift mode.** The kit's ICG cells carry a `when`
condition on their clock arc. With `scan_en` held at 1 the timer passes no
clock through them, so the old shift runs timed 10,602 of about 81,000
endpoints. The sign-off command reads the same cells from a copy without that
condition. The script now writes such a copy of the sequential Liberty
files into its work folder and reads that, and it stops if the number of
conditions that it lifts differs from the number of clock gates.

**Memory derate.** The partitions' constraints give the memories 10% derate
each way, since they have only a typical view, and the top's constraints have
no memory of their own to carry it. The script now sets it. It moves the
slices' 4,096 read register inputs, whose paths start at a memory, by up to
10.9 ps, and no worst figure.

**Worst paths.** The script now lists the five worst setup and hold paths of
each session, and judges the worst path inside each level copy (`setup
inside u_slice_0`) and across each partition copy's boundary (`hold across
u_assembler`). Each line names the startpoint, the endpoint, the copies that
the path touches and the clock arrival at both ends.

Sessions without each fix in turn show where each change came from. Without
the joined nets, the functional mode reads the old figures exactly at both
corners. Without the memory derate, every worst figure is unchanged. Without
the Liberty copy, the shift mode again times 10,602 endpoints and reads
-7.7 ps of hold at SS.

What the timer's reference does to the top's ports
--------------------------------------------------

The top's constraints put each port's budget against the register nearest
the mean clock arrival. In the top's own run that mean covers only the top's
1,870 core registers, since the partitions are macros there. In the flat
session it covers all of the block's 35,000 or so, and at SS the
partitions' registers arrive earlier than the top's:

==================== ============== ==============
registers on clk     mean at SS     mean at FF
==================== ============== ==============
top                  630.6 ps       351.7 ps
u_slice_0 to 3       569.1-613.1 ps 360.7-399.2 ps
u_assembler          559.6 ps       337.1 ps
==================== ============== ==============

So the flat session reads the top's input ports 45.8 ps worse for hold at SS
than the top's run does (10.9 ps at FF), and its outputs better by as much.
We left the reference as the constraints compute it. The budgets count from
the mean clock arrival at the block's registers, and the flat session is the
only one that sees them all. The difference comes from
the top's leaves arriving late against the partitions' at SS, not from
either tool. Before the nets were joined, the slices' leaves read about 85 ps
earlier still, and the hold on `ray_quad` read 98 ps worse than in the top's
run.

Agreement with the levels
-------------------------

After the changes, every path that starts and ends at a register inside one
level reads within 3.9 ps of the same path in the level's own run, at both
corners and in both modes. In the table, "difference" is the largest gap on
a path with the same startpoint and endpoint in both runs.

================ ============ =============== ============== ==========
level copy       check        own run, worst  flat, worst    difference
                              inside          inside
================ ============ =============== ============== ==========
top              setup at SS  -185.6 ps       -185.6 ps      0.0 ps
top              hold at FF   -6.2 ps         -6.2 ps        0.0 ps
each slice       setup at SS  -80.2 ps        -77.5 ps       3.9 ps
each slice       hold at FF   -2.4 ps         -1.5 ps        2.3 ps
assembler        setup at SS  -139.1 ps       -139.1 ps      3.6 ps
assembler        hold at FF   1.1 ps          1.1 ps         1.0 ps
================ ============ =============== ============== ==========

The slices' remaining worst setup (-87.8 ps) and the assembler's hold
(-9.8 ps) in their own runs are port paths, timed there against their
budgets. In the flat session these paths have real drivers and cross a
boundary. The top's ports differ by the reference above.

What the design must fix
------------------------

The joined nets show what the top's run could not. A partition's Liberty
view gives each input a scalar setup time, whatever the slew at the pin,
and no slew limit, so the top's run times the quad and configuration wires
into the slices as if their far ends switched sharply. The flat session sees
the slew at the partition pin, and the hold buffer right behind the pin
(`HB4xp67`) is very slow at that slew::

    Startpoint: u_quad_distributor.in_ray_quad[36]
    Endpoint: u_slice_0/u_input_fifo.ray_pin_quad[36]
       Cap   Slew  Delay   Time   Description
      83.3  295.3   74.3  891.2 v place4560/Y (BUFx3_ASAP7_75t_R)
          1136.8  378.2 1269.3 v u_slice_0/hold7943/A (HB4xp67_ASAP7_75t_R)
       0.9   88.5  450.6 1720.0 v u_slice_0/hold7943/Y (HB4xp67_ASAP7_75t_R)
                         -441.0   slack (VIOLATED)

One `BUFx3` in the top drives 83 fF to three slices, through a segment of
3.7 kOhm, and the pin sees 1.14 ns of slew. The top's run reads -58.5 ps
here. The worst crossing of each boundary at SS in the functional mode:

============ ========== =============================================================
boundary     setup      worst path and cause
============ ========== =============================================================
u_slice_0    -441.0 ps  `in_ray_quad[36]` as above
u_slice_1    -347.9 ps  `in_ray_quad[1]`, a `BUFx3` into 76 fF, 408 ps through the pin's hold buffer
u_slice_2    -101.2 ps  `in_rast_quad[74]`, an `INVx4` into 105 fF
u_slice_3    -221.6 ps  `cfg_slice_timeout[1]` to `timeout[1]`, a `BUFx3` into 57 fF
u_assembler  -149.4 ps  slice 3's `drain_data[4]` to the assembler's pin register, the slice's
                        `BUFx2` output buffer into 41 fF of the top's wire
============ ========== =============================================================

These need buffering in the top's wires (the fifth pass turns on the top's
routed repair, which has not been timed flat yet), or drivers inside the
partitions strong enough for the channel. The reset hop into slice 0 reads
-123.9 ps of setup (it read -208.3 ps with the clock wire missing). Its
register `slice_reset_n[0]` takes 143.7 ps from clock to QN into 12.3 fF,
where the reset budget counts 74 ps into 4 fF, and its clock arrives at
640.5 ps against 509.0 ps at the slice's clock gates.

At SS the input `ray_quad[238]` misses hold by 51.6 ps in both modes (68
endpoints), owing to the reference above. At FF the worst hold, -6.2 ps,
is the top's own (`partials_copy[11]` into `merges_copy[12]/SI`, as in the
top's run). The slices read -1.5 ps inside, and slice 3 reads -2.7 ps from
`scan_in[50]`.

Before and after
----------------

The script's own result lines on the same inputs (worst slack, violating
endpoints in parentheses):

========== ================ ================ ================ ================
session    setup, before    setup, after     hold, before     hold, after
========== ================ ================ ================ ================
func SS    -208.3 (3,138)   -441.0 (2,939)   -104.2 (399)     -51.6 (68)
func FF    187.4            94.4             -43.7 (356)      -6.2 (45)
shift SS   576.4            576.4            -62.4 (2)        -51.6 (68)
shift FF   764.7            764.7            -8.4 (1)         -6.2 (45)
========== ================ ================ ================ ================

The parasitics line now reads 0 unannotated and 0 partially annotated
drivers, with 3,751 nets joined at 7,245 partition pins, where it read 3,751
unjudged partial drivers before. A session takes about 4 minutes and 3.2 GB
with two threads, against 2 minutes before.

The bad cases in tests/cases/flat_timing_cases.sh add five to the missing
SPEF, unlinked netlist and tight clock: a false path through every pin of
slice 0 (no timed path across it), the slice's SPEF without its nets at
twelve quad pins (24 partially annotated drivers), an assembler SPEF in
other units, a coupling capacitor between two other nets' nodes in a top net
that reaches a slice, and a kit Liberty whose clock gates carry no
condition. All eight fail as they should on the copied views. The coupling
case replaced a node coordinate line, which the timer itself refuses
before the joining reads it, and was run again alone.

The sixth pass
--------------

On the sixth pass's views (make's top on both partitions' final views, run
by scripts/signoff_checks.sh) the functional mode read -448.3 ps of setup at
SS across slice 0, where the top's own sign-off run reads the same crossing
at -83.6 ps. Both sessions launch from the quad distributor's register at
733.6 ps and see the same data at the slice pin, 1,324.9 ps with 1,077.7 ps
of slew. The net (`net4806`, from the placement buffer `place4806`) carries
69 fF over 9.5 kOhm into three slices. The slice's pin feeds a hold cell
(`u_slice_0/hold8080`, HB4xp67) that takes 105 ps on a sharp edge and
434.5 ps on this one. The slice's timing view holds the pin's setup as one
value (-46.2 ps), whatever the slew, and without the slice's 5% derates, so
the top's run never sees either. The flat reading stands, and the top's run
is optimistic at the partition pins.

================================== ========
share of the 364.7 ps difference   ps
================================== ========
slew at the pin, pin to D          343.4
no derate in the view, data        12.3
no derate in the view, clock       15.6
slower clock edge into the slice   -6.6
================================== ========

The same path in the slice alone takes 258.8 ps from pin to D with a sharp
edge, 366.4 ps at the kit's 320 ps slew limit and 602.5 ps at 1,077.6 ps. So
even within the limit the view's single value is about 108 ps optimistic at
a pin with a hold cell behind it.

The 150 ps between the two clock arrivals is skew of the built top, which
both sessions see. The distributor's ray registers were the top's latest at
the tree stage (741.1 ps against the top's mean of 645.8 ps). The repair
stage then put a BUFx24 (`max_length7098`) on the root net, which the reset
registers' buffers make 390 um long, and it took the other half of the tree
44 ps earlier. The rest is derate on about 1.3 ns of unshared clock path.

Three changes follow. The top's constraints set a 320 ps slew limit on the
whole design, so that the top's repairs see the partition pins, where 1,903
pins of the sixth pass read over it. The top's tree stage buffers the long
root net before the port balance, and the balance reads the global route's
wires. The script gains a line for the slew at the partitions' cells that
the top's wires drive, which fails on the sixth pass with 1,984 of 4,473
cells over their limit, worst 1,239 ps at
`u_slice_1/u_banks.read_register[588]/SE`. That run of the changed script on
the sixth pass, at SS in the functional mode, is its only run so far and
shows the item failing on a bad layout. A trial that measured the top's
port budgets on the top's registers alone moved the top's port hold from
-107.5 ps to -53.4 ps, the top's own figure. We kept the block's mean, as
above, since the budgets are the block's.

On the seventh pass's views (scripts/signoff_checks.sh at this commit's
flow, three threads) the crossing into slice 0 reads -142.7 ps, and 50 of
the 4,473 partition cells that the top drives stay over their limit, worst
613.7 ps at `u_slice_3/hold8421/A`:

========== =================== =================== =================== ===================
session    setup, sixth pass   setup, seventh      hold, sixth pass    hold, seventh
========== =================== =================== =================== ===================
func SS    -448.3 (4,287)      -159.6 (3,853)      -107.5              -128.6 (775)
func FF    not kept            +168.2              not kept            -72.0 (817)
========== =================== =================== =================== ===================

The worst setup now lies inside the assembler, as in its own run, and the
top's own worst reads -73.7 ps, as in the top's run. Across slice 0 the
distributor's register is clocked at 701.4 ps and the slice's pin register
at 561.8 ps, 140 ps apart. Hold at SS is worse than in the sixth pass: the
port balance now brings the top's port registers up to the ray skid's late
leaves, and `ray_quad[232]` into the ray skid reads -128.6 ps against the
block's mean, where the top's run reads -50.2 ps against the top's.

After the top's closing ECO
---------------------------

On the closing ECO's top and the same partition views, flat timing at SS
in the functional mode reads -14.3 ps inside the top, the top's own
second path in its run (cfg_hash[22] into the quad distributor's ray gate
enables). Across slice 0 it reads -122.5 ps, the distributor's register at
692.9 ps against the slice's pin register at 557.8 ps, and hold -118.3 ps
at SS on `ray_quad[247]` into the ray skid against the block's mean. Only
8 of the 4,473 partition cells that the top drives are over their slew
limit (411.8 ps at worst), against 50 before the stage.

Not checked
-----------

The joined nets were checked by their totals (each of the 3,751 equals the
sum of its parts to within rounding) and by the timer's own annotation
report, not against an extraction of the flat layout, which the flow cannot
make. The comparison with the levels' runs took each endpoint's
worst path in both, so a second path to an endpoint was not compared.
Coupling between nets is taken to ground, as the timer does for each
level's own SPEF. The TT corner is not timed flat. The fifth pass's views,
with the partitions' smaller input hold margin and the top's routed repair,
have not been timed flat. The sixth pass's slew line was read at SS in the
functional mode only, and hold across the partitions with slow edges at
their pins is not examined.
