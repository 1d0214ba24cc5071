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

Not checked
-----------

Detailed route was not run, and the setup miss of 16.7 ps at the drain 3
gates (see the clock tree record) is still open. The MX mirror of the south
macro and a trunk rule on fewer nets were not tried.
