Sorter slice placement
======================

The slice was taken from its first synthesis through floorplan, power grid,
global and detailed placement at full size. Slack is at SS (0.63 V, 100 C)
with the functional constraints, 5% derates, 28 ps of setup uncertainty,
ideal clocks and placement parasitics. Overflow is the total of a quick
global route with five rip-up iterations.

First synthesis
---------------

29,074 cells, of which 5,975 flops, 45 clock gates, 3,753 inverters and the
4 macros. That is 38% more than the 21,000 of the estimate.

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

At 2:1 (210.8 x 105.8 um) the north and south bands were 31 and 28 um high. They
carry all the slice's west-east wiring, since M2 to M4 are blocked over the
banks and M5 runs north-south. The quick global route overflowed on the
horizontal layers::

    M2   431067   256259   59.45%   8 /  2 / 9653
    M4   445510   245147   55.03%   9 /  1 / 6711
    Total                  47.70%  19 / 24 / 20639

Keeping the planned width of four banks with 14 um pin channels (189 um)
and letting the height follow the area gives 189 x 118.8 um (1.6:1), with
bands of 37 and 35 um. The overflow fell to 3,439, and M2 and M4 to 471 and 655.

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
budget leaves 395 ps for a fanout of about 6,000 synchronous resets.
repair_timing swapped 281 gates to LVT, sized up 119 and added 49 buffers,
for 0.1% of area::

       0* |  ... | -185.289 |  -1641.3 | -27374.7 |  432 | u_directory.search_done/D
    final |  ... |   -3.312 |   -380.5 |     -6.2 |    4 | timeout\[2\]/D

Result
------

================================= ============== ============== ==============
run                               WNS (ps)       TNS (ns)       overflow
================================= ============== ============== ==============
abc at the period, 189 um wide    -267.1         -79.9          11,881 (1)
abc at 65%, 2:1                   -203.4         -36.8          20,639
abc at 65%, 189 um wide           -194.3         -31.7          3,439
with setup repair                 -4.1           -0.012         3,541
================================= ============== ============== ==============

(1) Two rip-up iterations; the full route was stopped after 30 minutes.

The ten worst paths of the last run::

    rst_n (input)                  timeout[2]/D                    -4.10
    rst_n (input)                  timeout[3]/D                    -2.33
    u_input_fifo.ring_empty/QN     u_input_fifo.ring_count[3]/D    -2.14
    rst_n (input)                  timeout[1]/D                    -1.28
    u_drain.partial_pointer[2]/QN  u_drain.complete_pointer[2]/D   -0.98
    u_drain.partial_pointer[2]/QN  u_drain.complete_pointer[3]/D   -0.88
    rst_n (input)                  timeout[0]/D                    -0.46
    u_input_fifo.ring_empty/QN     u_drain.complete_mask[12]/D      0.14
    u_drain.partial_pointer[2]/QN  u_drain.partial_pointer[3]/D     0.30
    u_drain.complete_pointer[2]/QN u_drain.drain_shader[0]/D        0.72

The design area is 10,882 um2 of a 22,453 um2 core, 48% with the macros.
Placement took 224 s and 1.1 GB on four threads. The CI target, which stops
after global placement, took 88 s and wrote the same database, bit for bit,
as a run of the same commit in a second checkout. The project's floorplan
check passed all eight checks, with the pin channels at most 14% full and
twelve chains of at most 498 flops. The final congestion is in
congestion.png, the placement density in layout.png.

Not checked
-----------

Hold was not looked at, since the clocks are ideal. The shift mode was not
timed. The reset input still depends on repair to meet its budget.
The ECO area above bank 2 was placed where the arbiter's registers landed in
one run, and its density after placement was not measured. No detailed
route was tried, so the overflow above is only an estimate of the
congestion at the macro pin edges.
