Wave assembler routing
======================

The assembler was taken through global route after its clock tree, on M2
to M5 with 25% of each layer held back, 50 rip-up iterations and the timing
of both corners loaded.

Congestion at the macro pins
----------------------------

The quick global route of the placement records overflowed 6,528 times,
two thirds of it horizontal, and its second placement 6,834. Nearly all of
it lies at the two skid macros' pin edges and in the middle band between
them. Each macro has 256 read pins within 12.3 um at the bottom of its west
edge and 256 write pins above them, one on every M4 track. In the first
placement's report:

================================= ========== ===================================
area                              overflow   nets
================================= ========== ===================================
north macro, west edge and corner 1,708      skid read data into the middle band
north macro, east corner          907        local logic
south macro, west edge and top    884        skid read data up the pin channel
south macro, east corner          503        local logic
middle band                       2,111      skid read data, drain 1 and 2 data
================================= ========== ===================================

The south macro's read pins face the south band, so its 256 read bits climb
its 14 um pin channel to reach the east output in the middle band, beside
its write data. Mirroring that macro about its horizontal axis (MX, which
keeps its pins on M4 on the west edge) would put its read pins next to the
middle band. It was not tried in this pass. The pin channels held 7 to 10%
of their area in cells after placement and 10 to 12% after the tree, so the
cells there are not the cause.

Global route
------------

The full global route did not converge and was stopped after 58 minutes.
As in the slice, each time its 50 iterations ended with overflow the router
dropped the trunk rule from a clock net (GRT-0273, seven nets) and began
again, and it wrote no congestion report.

The quick global route of the placement records, run on the tree's
database for a figure, fell into the same loop (11 rounds, the rule dropped
from 52 nets in 13 minutes) and was stopped without one.

Second pass: mirror, reserve and outline
----------------------------------------

With the trunk rule on six nets near the root, 15% of M4 and M5 held back
and ten rip-up iterations (see the slice's routing record), the quick
global route of the tree's database overflowed 14,235 times. Mirroring the
south macro about its horizontal axis (MX) puts its read pins next to the
middle band, and the same route then overflowed 10,664 times. The mirrored
tree also meets setup at SS (+0.07 ps), where the drain 3 gating check
had missed by 16.7 ps.

A trial outline 99.9 um wide, at the same height, overflowed 5,703 times in
R0 and 6,257 mirrored, but its utilization with the growth allowance comes
to 51.4%, below the 54% target's tolerance, and its drain 3 gating check
missed by 17 to 28 ps. It was not adopted.

The full stage on the planned outline with the mirror::

    M2              422509        271692           64.30%            10 /  1 / 3506
    M3              622831        492601           79.09%             1 / 13 / 3575
    M4              528029        281741           53.36%            14 /  1 / 2369
    M5              511330        238223           46.59%             0 /  7 / 1021
    Global route: overflow 10471, worst setup slack -376.4 ps

M3 carries 79% of its capacity over the whole block: the assembler is
routed north to south along 231 um, and its 8,192 merge flops with their
slot muxes, the 2,100 pin registers and their 6,049 hold cells fill every
band. The overflow left after the mirror sits at the west edge beside the
drain 1 and 2 pins and at the corners of the middle band next to both
macros. On these wires the leaf skew at SS grew from 133 to 315 ps and hold
at FF reads -217 ps.

================================ ========== ========== ============ =========
run (tree's database)            iterations overflow   setup (ps)   time
================================ ========== ========== ============ =========
R0, 25% reserve, quick           10         22,389     n/a          8 min
R0, 15% from M4, quick           10         14,235     n/a          8 min
MX, quick                        10         10,664     n/a          8 min
99.9 um wide, R0, quick          10         5,703      n/a          5 min
99.9 um wide, MX, quick          10         6,257      n/a          5 min
MX, full stage                   10         10,471     -376.4       27 min
================================ ========== ========== ============ =========

Not checked
-----------

Detailed route was not run. At 54% the assembler does not route on M2 to
M5 with its present logic: even the wider trial overflowed 5,700 times.
The hold cells at the pin registers are the largest lever left inside the
outline (about three per input register); clocking the pin registers a
little early, as the banks are, would remove most of them. Past that the
utilization target itself is in question, and a lower one would be a
listed miss.
