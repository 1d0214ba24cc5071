Sorter slice clock tree
=======================

The slice's tree was built on the placed slice with its drain pins beside
the south band (see Routing), then repaired for setup at SS and for hold at
FF in one session with both corners. Slack is at SS with the functional
constraints after the SDC was read again with the tree built, so that the
port budgets count from the mean leaf arrival. Hold is at FF with 8 ps of uncertainty and 5 ps kept in hand. Arrivals are on placement
parasitics with clock wires estimated on M5.

Clock gates
-----------

The first tree, with the 33 clock gates as synthesis left them, had its
gates four buffers from the port and their 261 to 1,024 registers three or
four buffers below them. The builder then delayed the ungated registers by
five buffers at the root to match. A gate's clock pin came about 345 ps
ahead of the register that launches its enable, and the gating check of the
directory's write gate, which had 1 ps to spare with ideal clocks, failed::

     214.5 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     491.4 ^ u_input_fifo.rast_pin_valid/CLK (SDFHx1_ASAP7_75t_L)
    1220.6 ^ u_directory.u_write_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
    1089.5 ^ u_directory.u_write_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
    -249.5   slack (VIOLATED)

Splitting each gate into copies of 32 registers by location did not help
while the builder still hung two buffer levels under each copy (-574 ps,
with the enable's fanout not yet repaired). The flow now splits each gate
into ICGx4 copies of at most 24 registers, placed at their registers'
centre, and builds the tree on the root net alone, so that each copy drives
its registers directly. 33 gates became 226. The gating checks then close
in repair.

Leaf clusters
-------------

With the gates split, one leaf buffer still took 150 ps to drive eleven of
the input FIFO's pin registers. A cluster diameter of
25 um in place of the 50 that the builder chose took the latest leaf from 445 to 357 ps
at SS and the leaf skew from 153 to 85 ps before repair.

Bank clocks
-----------

The banks' clock pins come off the net before the tree is built and go on
afterwards, each on the clock net within 40 um whose driver switches
closest to 50 ps ahead of the mean leaf. Their own wire and load leave them
16 to 30 ps ahead at SS and between 5 ps behind and 10 ps ahead at FF. The
first version hung each bank above the register nearest to its clock pin,
and left the banks 28 to 100 ps behind the mean leaf, since the nearest
registers were the late input registers.

Hold
----

Hold repair with buffers alone added 3,730 of them, most at the quad input
registers, whose -min budget asks for 30 ps at FF, and on the scan
paths between neighbouring flops. With the kit's delay cells freed for hold
repair only, it took 1,875. Setup repair runs first, with the delay cells
still barred.

Result
------

================================ ========== ========== ========== ========== ==========
run                              mean leaf  leaf skew  WNS (ps)   hold (ps)  hold bufs
                                 SS (ps)    SS (ps)    SS         FF
================================ ========== ========== ========== ========== ==========
gates as synthesized             388        143        -249.5 (1) -120.0 (1) n/a
gates split in 32, two levels    410        199        -574.1 (1) -162.3 (1) n/a
ICGx4 in 24, root net only       314        153        -416.0 (1) -126.8 (1) n/a
25 um clusters, banks by arrival 313        85         0.5        5.0        3,730
delay cells for hold             316        72         0.7        2.9        1,875
================================ ========== ========== ========== ========== ==========

(1) Before repair: the runs were stopped once the tree's report was read.

The last run's arrivals::

    SS leaves 5447: min 284.3 mean 315.5 max 356.1 skew 71.9 ps
    SS macro u_banks.u_bank_0.u_macro/clk: 285.9 ps, 29.6 ps ahead of the mean leaf
    SS macro u_banks.u_bank_3.u_macro/clk: 287.8 ps, 27.7 ps ahead of the mean leaf
    FF leaves 5447: min 148.5 mean 160.0 max 193.1 skew 44.7 ps

At FF it is 160 ps on average, and report_clock_latency reads 148.5 to
356.1 ps across both corners. The design area is 10,640 um2, 50% of the
core. The tree took 18 s and repair 105 s, with 0.92 GB at most, on four
threads.

Not checked
-----------

Hold repair stopped 2 ps short of its 5 ps margin at two input registers
(RSZ-0064). The skew figure is the spread of the register leaves' arrivals,
not report_clock_skew. The shift mode was not timed, and the trunk rule (75
nets at double width and spacing on M4 and M5) is not seen until detailed
route.
