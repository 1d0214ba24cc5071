Wave assembler placement
========================

The assembler was taken from its first synthesis through floorplan, power
grid, global and detailed placement at full size. Slack is at SS (0.63 V,
100 C) with the functional constraints, 5% derates, 28 ps of setup
uncertainty, ideal clocks and placement parasitics. Overflow is the total of
a quick global route with five rip-up iterations.

First synthesis
---------------

35,730 cells, of which 11,547 flops, 53 clock gates and the 2 skid macros.
That is 1.9 times the 19,000 of the estimate, and most of the flops are the
merge buffer's four entries of eight quads.

Outline
-------

The planned 55 um width with the height taken from the area gave a block of
55 x 369 um. Its worst paths ran from the merge buffer's read select through
a buffer tree to the skid macros' write data, with about 370 ps of buffered
wire::

    u_merge.read_entry[0]/QN ... u_skid.u_skid_0.u_macro/wd_in[226]   -366.14

Keeping the plan's 1:3.9 shape for the larger area (72.2 x 283 um) halved
that, but the vertical layers overflowed, M3 most, because drains 0 and 3
and the merge buffer's data all run north-south::

    M3   625606   493182   78.83%   1 /  9 / 11677
    Total                  63.37%  14 / 17 / 21831

At 1:2.6 (88.4 x 231.1 um) the block still sits beside the slice column,
which makes the whole merger about 1:1.6, and the overflow fell to 7,700.
The macros keep a 14 um pin channel on their west, and a 41 um strip of
logic east of them joins the three bands.

Setup repair
------------

After repair_design alone the worst paths came from the reset input, whose
520 ps port budget leaves 395 ps for the block's whole synchronous reset
tree, and then from the merge buffer's read select at -69 ps: one flop
driving five levels of buffers, BUFx2 to BUFx6f, towards the 512 bits of the
east output register. repair_timing
swapped 76 gates to LVT and sized up 20, with no change in area::

       0* |  ... | -140.067 |   -858.4 | -22212.3 |  650 | u_east.count_merges\[23\]/D
    final |  ... |    0.078 |   -377.2 |      0.0 |    0 | u_east.count_merges\[22\]/D

Legalization took back up to 5 ps on the skid macros' write data, and a
second repair on the legal positions, which the top needs, swapped 6 more
gates to LVT.

Result
------

================================= ============== ============== ==============
run                               WNS (ps)       TNS (ns)       overflow
================================= ============== ============== ==============
55 x 369 um                       -366.1         -149.1         not recorded
72.2 x 283 um (1:3.9)             -197.0         -86.8          21,831
88.4 x 231.1 um (1:2.6)           -149.5         -35.8          7,700
with setup repair                 -1.7           -0.0025        6,953
repair twice                      0.0            0              6,528
================================= ============== ============== ==============

The ten worst paths of the last run::

    rst_n (input)               u_east.count_merges[22]/D             0.03
    u_merge.read_beat[3]/QN     u_skid.u_skid_1.u_macro/wd_in[211]    2.46
    u_merge.read_entry[0]/QN    u_east.wave_data[455]/D               2.69
    u_merge.read_beat[1]/QN     u_skid.u_skid_0.u_macro/wd_in[20]     2.74
    u_merge.read_beat[0]/QN     u_skid.u_skid_1.u_macro/wd_in[149]    3.20
    rst_n (input)               u_east.count_merges[4]/D              3.22
    rst_n (input)               u_east.count_partials[22]/D           3.81
    rst_n (input)               u_east.count_merges[2]/D              3.83
    rst_n (input)               u_east.count_merges[17]/D             4.14
    rst_n (input)               u_east.count_merges[19]/D             4.14

The design area is 10,121 um2 of a 20,431 um2 core, 50% with the macros.
Placement took 287 s and 1.6 GB on four threads. The project's floorplan
check passed all eight checks, with the pin channels at most 11% full and 24
chains of at most 482 flops.

Not checked
-----------

Hold was not looked at, since the clocks are ideal, and the shift mode was
not timed. The skid macros' write data close within a few ps, against the
50 ps setup of the macro's typical view. The middle band is
the most congested area and no detailed route was tried.
