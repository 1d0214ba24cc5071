Sorter slice routing
====================

The slice was taken through global route after its clock tree, on M2 to M5
with 25% of each layer held back, 50 rip-up iterations and the timing of
both corners loaded. Overflow counts the tiles' excess demand in the
router's congestion report.

Drain pins
----------

In the placement records the quick global route of the slice overflowed
3,330 times, 2,000 of them within 10 um of the east edge between 20 and
40 um up. Bank 3 reaches the east edge of the core, and the drain pins took
the whole south half of that edge, so the pins beside the bank could only
leave on M5 in the 1 um strip east of it::

    violation type: Horizontal congestion
        srcs: net:drain_data[488] net:drain_data[491]
        comment: capacity:0 usage:2 overflow:2
        bbox = (185.8200, 39.9000) - (186.3900, 40.4700) on Layer -

The drain and count pins now sit beside the south band only, from the
bottom of the edge to the bank. The quick global route of the new placement
has no overflow east of x = 150 um, but its total rose to 7,524. The
placement moved the bank mux under channel 2 (2,300 in the south band
between x = 110 and 120 um, mostly horizontal on bank read data) and the
directory's write payload crowds the top of channel 2 (1,500, mostly
vertical)::

    run                      quick overflow   east edge (x > 150 um)
    drain pins, south half   3,330            about 2,000
    drain pins, south band   7,524            about 10

The placer has given two quite different pictures of the same floorplan
before, so one run does not tell whether the pin move made the rest worse.

Pin channels
------------

Each bank has 256 read pins within 12.3 um and 256 write pins within
12.2 um on its west edge, one on every M4 track. The 14 um channels held 6
to 12% of their area in cells after placement and 6 to 17% after the tree
and hold repair, so the channels' congestion comes from the macro pins'
own wires turning from M4 to M3 and M5, not from cells.

Global route
------------

The full global route did not converge and was stopped after 61 minutes.
Each time its 50 rip-up iterations ended with overflow left, the router
dropped the trunk rule from one or two clock nets (GRT-0273) and began
again. It did so twice, on six nets, and was in its third round when
stopped, so it wrote no congestion report. With the rule on 75 trunk nets,
the loop can take as many rounds of about 25 minutes. The rule belongs on
the few nets next to the root only, or off until the overflow is small.

For a figure after the tree, the quick global route of the placement
records (five iterations, no timing) was run on the tree's database. It
fell into the same loop: in 13 minutes it began 23 rounds and dropped the
rule from 31 nets, and was stopped without a figure.

The tree and repair added 193 gate copies, 1,875 hold cells and the tree's
buffers, 2.8% of the area.

Not checked
-----------

Detailed route was not run. The wider channels that the pin counts ask for
change the slice's outline, which the top follows, and were not tried.
