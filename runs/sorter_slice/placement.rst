Sorter slice placement
======================

The slice was taken from synthesis through floorplan, power grid, global and
detailed placement at full size. Slack is at SS (0.63 V, 100 C) with the
functional constraints, 5% derates, 28 ps of setup uncertainty, ideal clocks
and placement parasitics. Overflow is the total of a quick global route with
five rip-up iterations.

Synthesis
---------

The first synthesis, with 32 directory entries, gave 29,074 cells: 5,975
flops, 45 clock gates, 3,753 inverters and the 4 macros, 38% more than the
21,000 of the estimate. The directory was then set to 20 entries, which
gives 25,142 cells: 5,447 flops, 33 clock gates, 2,906 inverters and the
macros. The runs below up to the last one have 32 entries.

Delay target of synthesis
-------------------------

With abc's delay target at the clock period, abc relaxed every path to about
923 ps of gates, since it counts neither the flops nor the wires. The first
placement then read::

    worst slack max -267.1
    tns max -79892.2

The worst path ran from the input FIFO's empty flag through the directory
lookup to the arbiter's complete count, with slow RVT gates all along. We
now give abc 65% of the period (613 ps). Its mapped delay went from 923 ps to
624 ps for 0.6% more area, so the target no longer costs anything but the
slack that placement needs.

Outline
-------

At 2:1 (210.8 x 105.8 um) the north and south bands were 31 and 28 um high.
They carry all the slice's west-east wiring, since M2 to M4 are blocked over
the banks and M5 runs north-south. The quick global route overflowed on the
horizontal layers::

    M2   431067   256259   59.45%   8 /  2 / 9653
    M4   445510   245147   55.03%   9 /  1 / 6711
    Total                  47.70%  19 / 24 / 20639

Keeping the planned width of four banks with 14 um pin channels (189 um)
and letting the height follow the area gives 189 x 118.8 um (1.6:1), with
bands of 37 and 35 um. The overflow fell to 3,439, and M2 and M4 to 471 and
655. With 20 entries the core is 189 x 112.3 um (1.7:1).

Routability mode
----------------

Routability-driven global placement never reached its target: the overflowed
tiles stayed at 28%, the macro area, and the worst congestion sat at the
macro pin edges, where moving cells does not help. It inflated the cells by
23% over 15 iterations and then diverged (GPL-0305). The flow runs
timing-driven global placement only.

Setup repair
------------

After repair_design alone the worst paths were buffer trees of BUFx2 and
gates of drive 1 on long wires, and the reset input, whose 520 ps port
budget leaves 395 ps for a synchronous reset tree over the whole slice.
With 32 entries, repair_timing swapped 281 gates to LVT, sized up 119 and
added 49 buffers, for 0.1% of area::

       0* |  ... | -185.289 |  -1641.3 | -27374.7 |  432 | u_directory.search_done/D
    final |  ... |   -3.312 |   -380.5 |     -6.2 |    4 | timeout\[2\]/D

With 20 entries it starts at -34.8 ps and needs 19 gates and 8 buffers. A
second repair after legalization, which the top needs, finds 3 endpoints
here and closes them.

Result
------

================================= ============== ============== ==============
run                               WNS (ps)       TNS (ns)       overflow
================================= ============== ============== ==============
abc at the period, 189 um wide    -267.1         -79.9          11,881 (1)
abc at 65%, 2:1                   -203.4         -36.8          20,639
abc at 65%, 189 um wide           -194.3         -31.7          3,439
with setup repair                 -4.1           -0.012         3,541
20 entries, repair twice          1.0            0              3,330
================================= ============== ============== ==============

(1) Two rip-up iterations; the full route was stopped after 30 minutes.

The ten worst paths of the last run::

    u_input_fifo.rast_pin_valid/QN  u_input_fifo.ring_empty/D          0.99
    u_input_fifo.rast_pin_valid/QN  u_arbiter.count_complete[4]/D      4.37
    u_input_fifo.rast_pin_valid/QN  u_arbiter.count_complete[2]/D      4.62
    u_input_fifo.rast_pin_valid/QN  u_arbiter.count_complete[1]/D      4.69
    u_drain.drain_shader[8]/QN      drain_shader[8] (output)           4.78
    u_input_fifo.rast_pin_valid/QN  u_arbiter.count_complete[5]/D      7.88
    u_input_fifo.rast_pin_valid/QN  u_drain.complete_mask[3]/D         9.51
    u_input_fifo.rast_pin_valid/QN  u_input_fifo.ring_head_key[13]/D   9.77
    u_input_fifo.rast_pin_valid/QN  u_drain.complete_mask[8]/D         9.88
    u_drain.partial_pointer[1]/QN   u_drain.drain_count[2]/D          10.14

The design area is 10,235 um2 of a 21,229 um2 core, 48% with the macros.
Placement took 169 s and 1.1 GB on four threads. The CI target, which stops
after global placement, took 105 s and wrote the same database, bit for bit,
on two runs; with 32 entries it had done the same across two checkouts. The project's floorplan check passed
all eight checks, with the pin channels at most 15% full and twelve chains
of at most 454 flops.

The bank arbiter's registers landed at the top of the channel between banks
2 and 3 in one run, and in the north band above bank 2 in the last. The
north band holds 30% of its area in cells (34% with 32 entries), so the
ECO's 60% holds around the arbiter wherever it lands, and the keep-out at
60% there is a bound rather than a reserve.

Not checked
-----------

Hold was not looked at, since the clocks are ideal. The shift mode was not
timed. No detailed route was tried, so the overflow above is only an
estimate of the congestion at the macro pin edges.
