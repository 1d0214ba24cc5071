.. _eco:

The ECO revision
================

The ECO revision differs from the base only in each slice's bank arbiter.
While a slice holds three or more complete buckets waiting for a grant, a
first half read that meets a write goes first instead of taking its turn
under rotating priority, and a 3-bit count lets a write win once it has
waited four cycles running. The base revision keeps rotation throughout.
Its RTL, scripts and databases are unchanged, and make still builds it.

The change
----------

The RTL change is eco/rtl.patch on rtl/bank_arbiter.v, which
`make eco-rtl` applies to a copy of the sources in build/eco/.

============== ===== ==========================================================
register       bits  content
============== ===== ==========================================================
`write_stall`  3     cycles that the pending write has waited running, held at
                     four and cleared when the write goes
`read_wins`    1     the grant decision for the next cycle: the first half read
                     wins while the backlog is three or more or the priority
                     token is with the read, unless the write has waited four
============== ===== ==========================================================

The specification asks for about 60 gates and 3 flops. The fourth flop,
`read_wins`, holds the decision so that the bank selects come from one
register, as they come from the priority token in the base. A first try
decided in the same cycle, which put the backlog compare and the stall
count on the bank select path to all four memories and read -413.5 ps of
setup at SS on the fourth pass's slice. `read_wins` loads from the next
values of the token, the count and the backlog, and an assertion in the
arbiter holds it to the decision it stands for.

Reads are at least two cycles apart, so a write waits at most one cycle and
the count's limit is never reached. `make eco-proof` proves this on drain
control and the patched arbiter for every sequence of directory outputs and
grants, and fails as it should on a copy of drain control without the read
register's two-cycle spacing.

Bench
-----

`make eco-bench` runs the slice's twelve bench runs and the directed
`+test=backlog` on the patched RTL. In `+test=backlog` a slice holds six
complete buckets while 84 quads arrive: the complete waves leave at the
same cycles (69, 82, 95, 108, 116 and 124 after the first credit) with the
writes as without them, and the writes take 95 cycles. Throughput and
latency are those of the base.

================================ ========================= =========================
bench run                        base                      ECO revision
================================ ========================= =========================
`+test=workload`                 2000 quads per kcycle     2000 quads per kcycle
`+test=latency`                  10 cycles                 10 cycles
`+test=backlog`                  fails at its priority     passes
                                 check, by design
all runs                         12 of 12 pass             13 of 13 pass
================================ ========================= =========================

The ECO figures are from `make eco-bench` at the commit that carries this
note; the base figures are the slice's sign-off bench.

The ECO stage
-------------

`make eco-views LEVEL=sorter_slice` runs the ECO on the base slice's final
database and writes the ECO slice's views into build/sorter_slice_eco/views/
under the base's names. The stage, eco/eco.tcl, keeps every base cell in
place and every clock wire as the base has it, and lays the signal nets
again.

1. The base and the patched RTL are synthesized once more with the arbiter
   kept whole, and eco/patch.py compares the two arbiters and finds their
   outputs and registers in the routed netlist by simulating it over random
   and directed states.
2. Where the base's output logic gives the patched values once it reads the
   new decision register in place of the priority token, the patch keeps
   those cells and moves only their pins. The bank selects keep their
   cells, sizes, buffers and places this way. Other changed logic is
   rebuilt from the patched synthesis, with the latest input of a new
   register's data logic taken last, through one select.
3. The new flops join the clock leaf and scan chain of a base register
   near their data logic, the one on the latest leaf among those within
   15 um of the nearest. The new cells are legalized with every other
   cell locked, and slew, capacitance and setup are repaired on the patch's
   nets alone.
4. Every clock net whose pins did not change keeps the base's wires: for
   the route each becomes a special net drawn as special wires, with its
   own wire set aside and its pins off it, and gets its pins and wire back
   afterwards. Every other net, the leaves of the new registers among them,
   loses its wires and is laid again by a whole global route and the
   detailed route, which runs to the level's cap. The global router does
   not count special nets that carry no supply, so blockages on the held
   wires' metal keep their tracks for the global route alone. Where the
   route stops at a pin without an access point, that pin's net loses its
   wires and the route starts again, at most twice. Fill, the netlist, the GDS and the
   views follow as in the base flow.

patch.py fails when an endpoint of the patched netlist differs from the
patched synthesis in any state, or when a net behind the patched endpoints
takes one of its values in fewer than 16 states, so that a net that random
states hold at one value cannot be taken for another. Its bad cases are in
tests/cases/eco_patch_cases.sh (`make eco-patch-cases`). The sign-off
command then proves the ECO slice's netlist equal to the patched RTL's
synthesis.

`make eco-clock-wires` compares every clock net's segments, vias, patches
and rule in the ECO slice with the base's, with scripts/clock_wires.tcl. It
lets only the nets whose pins changed differ and fails on an open, missing,
special or new clock net; its bad cases run with
`make eco-clock-wires-cases`.

`make eco-count` counts the cells that the ECO added, removed, moved and
resized against the base database with scripts/eco_count.tcl, which fails
above the 300 cells of the specification; its bad cases run with
`make eco-count-cases`. `make eco-scan` shifts every scan chain of the ECO
slice.

Results
-------

The table gives the ECO on earlier slices: copies of the fourth and fifth
passes' routed slices before the patch script's faults were fixed, and the
fifth pass's slice made again, with an earlier route step
(runs/sorter_slice/eco.rst). The present stage's figures, on the slice
rebuilt from an empty folder, are under Sign-off.

================================ ==================== ==================== ====================
figure                           fourth pass's slice, fifth pass's slice,  fifth pass's slice
                                 same-cycle decision  old patch            remade, fixed patch
================================ ==================== ==================== ====================
cells added                      49                   83                   96
cells removed                    18                   29                   7
cells moved or resized           47                   58                   3
counted against 300              96                   141                  99
nets whose pins changed          not kept             189                  128
route violations after the ECO   17                   17                   250 (base 194)
setup at SS                      -413.5 ps            -1,222.7 ps          -204.8 ps
hold                             -3.1 ps              -2.3 ps              -8.0 ps
equivalence with the patched RTL passes               fails at read_wins   passes
================================ ==================== ==================== ====================

Setup and hold are the ECO stage's own figures on extracted wires; the
base slices read -87.8 ps and -139.4 ps of setup at sign-off. The last
column's counts are scripts/eco_count.tcl's; its equivalence is the
sign-off command's, from a run limited to the equiv and frozen checks,
which both pass.

The router works on every net near a marker, not only the 128 whose pins
changed: it laid 767 nets again, and its route ends where the base's final
route does, at its cap. The worst path is the ECO's own, from the drain's
active valid into the new decision register, which joined a clock leaf 73 ps earlier than its launching
register's and whose new cells drive nets that span the arbiter. The
ECO also left two of the tree's clock nets open and 12 shorts, which the
base's route did not. IR drop was not measured on any ECO database.

A second run held every net but the patch's and their neighbours' within
8 um (4,872 free, 27,130 held, every clock net among the held), and put
each new register on the latest leaf near its data logic by placement
estimates. It did worse: 470 route violations at the cap, and setup
-501.3 ps at the new decision register, where one patch net detoured to
66.9 fF and took 719 ps to its next gate. The decision register's leaf,
339.7 ps on placement estimates, arrives at 321.8 ps on the routed wires,
87 ps before its launching register. It left the same two clock nets
open at the same breaks, though it held every clock net that still had
its wires; their wires were laid again all the same. The flow went back
to the free route.

Both routes had lost a long piece of each trunk's old wire where the new
wires met the kept ones. A third run took up the wires of every net with
the trunk rule along with the changed nets, with the patch reading its
arrivals on the base's extracted wires. It left no net open, but its route
ended at 534 violations and its setup at -488.1 ps, behind a patch net that
the route detoured to 62.4 fF, and the trunks laid again moved the decision
register's leaf 44 ps earlier than the base's wires read it. The stage now
holds the trunks' own wires instead (step 4). On the rebuilt slice, whose
base route ends at 19 violations, that route ends at its cap with 946,
around the arbiter, and 11 clock nets besides the new registers' leaves
come out with wires other than the base's; holding every clock net
stopped the route on pins without an access point
(runs/sorter_slice/eco.rst).

Sign-off
--------

Neither revision is signed off. The ECO slice of this commit's stage, on
the slice rebuilt from an empty folder, passes equivalence with the patched
RTL, the frozen check and the 300-cell goal (103 counted), and every clock
net keeps the base's wires. Its route stops at its cap with 176
violations, and routing, DRC, LVS (29 shorts), slack (setup -362.0 ps),
clocks, electrical rules and IR stay open. The ECO top, the base top's
layout linked to this slice's abstract, passes its frozen table, placement
and clock tree among it, and stays open on routing, DRC, slack, clocks,
electrical rules, IR and levels. The rows of signoff/pending under
`sorter_slice_eco` and `wave_merger_eco` carry the figures, and
runs/sorter_slice/eco.rst the runs.
