Wave assembler clock tree
=========================

The assembler's tree follows the slice's design: clock gates split into
ICGx4 copies beside their registers, the tree built on the root net alone
with leaf clusters of 25 um at most, and the skid macros hung on the tree
afterwards. It was repaired for setup at SS and for hold at FF in one
session. Slack is at SS with the port budgets counted from the mean leaf
arrival, and hold at FF with 5 ps kept in hand, on placement parasitics with
clock wires estimated on M5.

Clock gates
-----------

With the 53 gates as synthesized, each of 256 or 512 registers, the gates'
clock pins came well ahead of their registers and the worst gating check
read -168.8 ps before repair, at the enable of the gate of drain 3's pin
registers. Split into copies of at most 24 registers, 53 gates became
525, and the leaf skew at SS before repair fell from 212 to 126 ps.

Hold
----

The assembler receives four drain buses, about 2,100 input registers whose
-min budget asks for 30 ps at FF, and many of the other hold endpoints are
scan inputs fed by a neighbouring flop. Hold repair with buffers alone stopped at the
resizer's buffer limit after 9,010 buffers (RSZ-0060). With the kit's delay
cells freed for hold repair only, it closed with 6,002, 5.9% of the area.

Result
------

================================ ========== ========== ========== ========== ==========
run                              mean leaf  leaf skew  WNS (ps)   hold (ps)  hold bufs
                                 SS (ps)    SS (ps)    SS         FF
================================ ========== ========== ========== ========== ==========
gates as synthesized             381        212        -168.8 (1) n/a        n/a
ICGx4 in 24, root net only       298        193        -370.1 (1) -170.1 (1) n/a
25 um clusters, macros by arr.   297        126        -366.8 (1) -89.2 (1)  9,010 (2)
delay cells for hold             297        138        -16.7      5.0        6,002
================================ ========== ========== ========== ========== ==========

(1) Before repair. (2) Hold repair stopped at the buffer limit (RSZ-0060).

The last run's arrivals::

    SS leaves 11547: min 233.9 mean 296.9 max 372.0 skew 138.1 ps
    SS macro u_skid.u_skid_0.u_macro/clk: 275.5 ps, 21.3 ps ahead of the mean leaf
    SS macro u_skid.u_skid_1.u_macro/clk: 264.8 ps, 32.1 ps ahead of the mean leaf
    FF leaves 11547: min 119.8 mean 148.6 max 194.3 skew 74.6 ps

Setup misses by 16.7 ps (TNS -0.23 ns) on one path family: slice 3's drain
valid, which enters at the south edge, goes straight to the enables of the
gates that load its drain beat::

    drain3_valid (input)   g_pin[3].u_gate.u_cell_2/ENA (ICGx4_ASAP7_75t_L)  -16.69

The port budget counts from the mean leaf, while the gates are clocked one
gate delay ahead of it, and the gating check also asks about 70 ps of setup.
The design area is 10,965 um2, 54% of the core. Repair took 217 s and
1.2 GB on four threads.

Not checked
-----------

The drain valid to gate enable paths are open: they need either the valid
registered ahead of the gates or the gates clocked later, and neither was
tried. The skew figure is the spread of the register leaves' arrivals, not
report_clock_skew. The shift mode was not timed.
