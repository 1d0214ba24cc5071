Slice ECO
=========

The ECO stage had been tried on copies of the fourth and fifth passes'
routed slices. On the fifth pass's it failed the sign-off equivalence and
read -1,222.7 ps of setup at SS after its route. Both faults were in the
patch script, and both were worked on the placed slice of a clean build,
with the patch applied to the placed database and timed on placement
estimates, since the routed slice was being built again.

Equivalence
-----------

The sign-off equivalence failed on one register::

    fail registers: 1 of 5451 registers' next states differ from the synthesised netlist: u_arbiter.read_wins

The patch reuses an existing net wherever its values over the simulated
states equal those of the net it needs. The directory's bucket-complete
strobe, which feeds the arbiter's `complete_event`, needs a 24-bit key match
on an entry holding seven quads, and no random state makes one. It read 0
in all 16,384 states, as did 383 nets of the placed netlist, and the patch
took `scan_en`, which the simulation holds at 0. `read_wins` therefore never
saw a bucket complete, and the patch's own comparison, over the same states,
could not tell.

The patch now never reuses `scan_en` or a net that takes one of its values
in fewer than 16 states. It adds 8,192 directed states, found by a search
back from each such net through the cells' truth tables, and fails when a
net behind the patched endpoints still is not set both ways. A new bad case
moves the arbiter's strobe pins onto `scan_en`, and the patch fails on it
(the old patch passed it). The equivalence on the patched placed slice then
passed, 6 of 6 items.

Timing
------

The patch had rebuilt all eleven changed outputs of the arbiter as x1 copies
from the patched synthesis, moved their loads onto new nets and dropped the
base's sizes and repair buffers, though the new grant logic is the old logic
reading `read_wins` where it read the priority token. The new register's
data logic came seven gates after the late bucket-complete strobe, and new
cells were placed where every load of their input nets pulled them. The
worst path on the proxy, after the stage's repair::

     742.8 ^ _39117_/Y (NAND2x2)        the bucket-complete strobe
    1062.0 ^ eco_cell_119/Y (AOI21x1)   seven levels of new logic later
    1142.6 ^ wire7818/Y (BUFx6f)        long wire to the flop at read_priority's place
           u_arbiter.read_wins/D  slack -257.0

The patch now keeps the base's output logic wherever reading the new
register in place of the token gives the patched values: all eleven outputs
keep their cells, and two pins move onto an inverter of `read_wins`. A new
register's data logic is built as a select on its latest input, so the
strobe passes one AO22. Reused nets are taken where they have slack, new
cells are pulled by their input nets' drivers only, new gates on nets longer
than 25 um are x2, and a new flop drives far loads through a `BUFx4`. The
stage writes the arrivals and slacks that the patch needs on placement
estimates.

======================================== ============== ================ ==============
worst setup at SS, placement estimates   whole slice    through the      through patch
                                                        arbiter outputs  cells
======================================== ============== ================ ==============
base, placed                             +2.4 ps        +5.8 ps          n/a
old patch, after legalization            -434.4 ps      -434.4 ps        -434.4 ps
old patch, after the stage's repair      -261.1 ps      -257.0 ps        -261.1 ps
new patch, after legalization            -52.8 ps       -30.2 ps         -52.8 ps
new patch, after the stage's repair      +1.1 ps        +1.2 ps          +2.3 ps
======================================== ============== ================ ==============

With wire capacitance doubled and resistance taken 1.25 times, as a rough
stand-in for routed wires, the base read -301.9 ps through the arbiter's
outputs, the old patch -645.3 ps at `read_wins` and the new one -310.7 ps,
so the patched paths now lose what the base's lose. The new patch adds 67
cells (four flops, one `BUFx4` and one AO22 among them) and removes 8, and
scripts/eco_count.tcl counts 76 cells added, moved or resized on the proxy.
Scan shift passes on all 12 chains of the patched proxy.

Not checked
-----------

None of this was routed: the figures above are on placement estimates of
the placed slice, with ideal clocks, at SS only, and hold was not timed.
The directed-state search is a heuristic, so the patch's own comparison is
still simulation; the sign-off equivalence is the proof. The toggle check
on the patched nets has no bad case of its own. The late-input rebuild
fails outright where no cell of the library matches a function, rather than
falling back to the plain rebuild, and its thresholds were set on this one
ECO.

On the routed slice
-------------------

The fixed stage then started on the slice rebuilt at this commit, and was
stopped in its detailed route to land the work, so it has no routed figure.
Its patch passed its own comparison on the routed netlist, after one second
pass for 14 nets that the first states had not set both ways::

    directed states: 2489, nets around the kept modules still short of 16 states each way: 0
    PASS eco patch: 91 cells added, 7 removed

Its repair on placement estimates, with the rest of the slice held, took
the patch's worst setup from -32.6 to -13.8 ps (22 endpoints, 10 left, the
worst at `u_directory.u_write_gate.u_cell_1`) with 4 buffers and 7 cells
sized up. Neither figure is on routed wires.
