Wave merger placement
=====================

The top was placed at full size with the four slices and the assembler as
hard blocks, from the LEF and slow-corner timing model of their placed
databases. Slack is at SS (0.63 V, 100 C) with the functional constraints,
5% derates, 28 ps of setup uncertainty, ideal clocks and placement
parasitics; the partitions count by their models, so paths inside them are
not part of these figures. Overflow is the total of a quick global route
with five rip-up iterations, on M2 to M7.

First synthesis
---------------

6,067 cells of the top's own besides the five partitions, of which 2,167
flops and 12 clock gates. Of the flops, 14 are synchronizer stages and stay
out of scan, 2 of them the reset synchronizer's, with an asynchronous reset.
The other 2,153 became scan flops, 1,865 on `clk` in chains 0 to 7 and 288
on `hclk` in chains 8 and 9.

Outline
-------

The die is 323.1 x 496.8 um (1:1.54). From west to east: a 10.8 um strip for
the input registers, hash and distribution and the register block, the slice
column of 191.2 um, a 10.8 um channel, the assembler of 90.6 um and 6.48 um
of rows for the wave port buffers. The column is four slices of 114.5 um
with 6.48 um channels, on 6.48 um of rows along the south edge for the scan
port buffers. The assembler is centred on the column. The register block's
296 `hclk` registers are held in a region at the strip's north end, under
the AHB pins.

Runs
----

The first placement stopped in detailed placement (DPL-0036): 26 buffers
that repair had put on long wires over the slices were more than 27 um from
any row. Detailed placement may now move a cell 100 um across and 70 um up
or down, which reaches a channel from anywhere over a slice.

The second run read::

    worst slack max -251.5
    u_config_crossing.held_complete[1]/QN   scan_out[7] (output)   -251.53

Chains were cut from flops sorted bottom to top, so the last chain of each
clock ended at the north end, 500 um from its scan output. Chains now take
vertical strips and run north and back, so both ends sit at the south edge.

With setup repair and the new chains the worst path was a scan input passed
through to the northern slice (-119.0 ps), and the quick route overflowed
115,594, nearly all of it on horizontal layers over the assembler::

    M6   1942021   229784   11.83%   10 / 0 / 42958
    wave_data[465] wave_data[470] ... capacity:3 usage:18 overflow:15
    bbox = (291.2700, 305.5200) - (291.8400, 306.0900)

The assembler reached the east edge of the core, so the wave port buffers
had no row east of it and went to the channel west of it. Each wave net then
crossed the assembler twice. With rows east of the assembler and along the
south edge, the overflow fell to 19,739, now on the vertical layers M5 and
M7, and the worst path was an AHB input at -44.7 ps.

The register block's flops had been placed along the channel between slices
0 and 1, up to 280 um from the AHB pins. Held at the strip's north end, they
start setup repair at -15 ps instead, but legalization then moved repair
buffers off the partitions by up to 100 um and left the copy enable of the
counter snapshot at -117.9 ps. Setup is now repaired a second time on the
legal positions, which closed it with 26 gates swapped to LVT or sized up.

Each partition's reset register and the inverter that drives its `rst_n`
pin are now fixed beside the pin by the floorplan, and the inverter is
INVx4 and kept from repair. A first attempt held each pair in a region of
its own. Global placement then placed the rest of the top so badly that
setup repair started at -3,540 ps, and detailed placement could not place
`slice_reset_n[0]` (DPL-0017), whose region lay inside the register block's.

================================= ============== ============== ==============
run                               WNS (ps)       TNS (ns)       overflow
================================= ============== ============== ==============
detailed placement limited        stopped        stopped        none
wider detailed placement          -251.5         -12.6          115,832
setup repair, chains in strips    -119.0         -2.06          115,594
rows for the port buffers         -44.7          -0.84          19,739
register block region (1)         -117.9         -9.50          20,546
repair twice (1)                  2.5            0              20,516
reset regions (1)                 -2,708 (2)     stopped        none
reset registers fixed (1)         9.8            0              18,124
================================= ============== ============== ==============

(1) With the slices of 20 directory entries.
(2) After the first setup repair; the run was stopped in detailed placement.

The reset hops of the last run, with ideal clocks at SS::

    u_assembler  rst_n slack  455.7 ps, driver _8556_ (INVx4_ASAP7_75t_L) 4.3 um, register assembler_reset_n 8.8 um
    u_slice_0    rst_n slack  236.0 ps, driver _8639_ (INVx4_ASAP7_75t_L) 4.3 um, register slice_reset_n\[0\] 8.8 um
    u_slice_1    rst_n slack  246.3 ps, driver _8638_ (INVx4_ASAP7_75t_L) 4.3 um, register slice_reset_n\[1\] 8.8 um
    u_slice_2    rst_n slack  188.4 ps, driver _8637_ (INVx4_ASAP7_75t_L) 4.3 um, register slice_reset_n\[2\] 8.8 um
    u_slice_3    rst_n slack  226.1 ps, driver _8636_ (INVx4_ASAP7_75t_L) 4.3 um, register slice_reset_n\[3\] 8.8 um

The hop takes 103.4 ps from the register's clock to the slice's pin (85.7 ps
clock to QN into 5.8 fF, 17.3 ps for the inverter), within the 120 ps that
the partitions' budget leaves outside. The register's QN carries 5.8 fF,
above the 4 fF that the budget assumed, because the scan chain's next flop
is further away than one cell. The pin drivers were placed at 4.3 um and the
registers at 8.8 um from their pins. The slack figures rest on the placed
views, whose clock pins have no tree latency. The clock tree record gives
them with the tree built.

The floorplan also checks that no partition has a pin or an obstruction
above M5. Both abstracts pass (obstructions on M1 to M5, signal pins on M4
and M5, supply pins on M5), and a copy of the slice's abstract with an
obstruction added on M6 stopped the check::

    Error: sorter_slice has pins or obstructions on M6

The top routes signals on M2 to M7 and clocks on M4 to M7.

The worst paths of the last run, by clock::

    u_config_crossing.cfg_hash[5]/QN  u_rast_skid.read_pointer/D            2.52
    u_rast_skid.read_pointer/QN       u_quad_distributor.in_rast_quad[195]/D 4.55
    u_rast_skid.read_pointer/QN       u_quad_distributor.in_rast_quad[186]/D 4.70
    u_rast_skid.read_pointer/QN       u_quad_distributor.in_rast_quad[219]/D 4.83
    u_rast_skid.read_pointer/QN       u_quad_distributor.in_rast_quad[209]/D 5.28
    ahb_hready (input)                u_config_crossing.quads_copy[6]/D     16.46
    ahb_hready (input)                u_config_crossing.quads_copy[18]/D    16.92
    ahb_hready (input)                u_config_crossing.quads_copy[19]/D    17.02
    u_config_crossing.held_partials[6]/QN  u_config_crossing.partials_copy[6]/D  191.88
    u_config_crossing.held_complete[16]/QN u_config_crossing.complete_copy[16]/D 246.85

The last two are crossings under their 943 ps bound. Placement took 180 s
and 1.5 GB on four threads. The design area is 110,405 um2, 74% of the core
with the partitions.

Not checked
-----------

Hold, the shift mode and `hclk` against `clk` timing beyond the crossing
constraints were not looked at. The partitions' timing models hold their
placed, ideal-clock timing and the slow corner only. Only the register
block's registers are in its region; its gates follow them by placement.

The project's floorplan check on this database passed five checks and
failed two. Channels measured each slice against every partition north of
it, not the nearest, and so read 127.4 um from slice 3 to slice 1, where the
channels are all 6.48 um. Layers counted the 26 supply pins on M9 against
the M7 limit for signals.

Fifth pass: the AHB read path
-----------------------------

The fourth pass's sign-off run read -162.2 ps from `ahb_haddr[7]` into the
read data register `u_ahb_registers.ahb_hrdata[4]`, against +36.7 ps on the
same database's global route. The input budget leaves 1.0 ns of the 2.0 ns
period, and the path spends 1,054 ps from the port to the register, in the
port buffer and twelve cells after it::

    ahb_haddr[7] (in)                         1190.9
    _7462_/Y (OR4x1_ASAP7_75t_L)     14.9 fF  1342.8   y = 459.3 um
    _7463_/Y (INVx1_ASAP7_75t_R)              1427.2   y = 407.7 um
    _7496_/Y (AND3x1_ASAP7_75t_R)     9.7 fF  1685.3   y = 400.9 um
    place4480/Y (BUFx2_ASAP7_75t_R)  20.9 fF  1815.0   y = 367.5 um
    place4469/Y (BUFx2_ASAP7_75t_R)  19.6 fF  2009.9   y = 366.9 um
    u_ahb_registers.ahb_hrdata[4]/D           2241.7

The time goes to three things. The address decode and the read data select
are spread over the register block's region, which is the strip's 16 um by
91 um beside slice 0, so the decode's x1 and x2 drivers carry 10 to 21 fF of
wire at 118 to 171 ps of slew. Those loads grew by a quarter to four fifths
from the global route's estimate to the extracted wires (the OR4x1 from 8.3
to 14.9 fF), which is where nearly all of the 199 ps went, and no repair has
run on either since the tree's. Two of placement's repair buffers on the
decode had joined no group, so the legalizer kept them out of the region,
and the path runs down to them 2 um below its foot and back up twice. And
the read data registers are free registers, clocked at 129.2 ps against the
`hclk` mean of 167.8 ps that the input budget counts from.

The tree stage now puts a buffer ahead of the free registers of each tree
net, which moves the read data registers a buffer later, towards the `hclk`
mean, and joins placement's repair buffers on the block's own nets to its
group. Port buffers stay in the rows above the region. At global route in
trial 4 of the clock tree record the read path reads +56.3 ps (+36.7 ps in
the fourth pass), and the worst `hclk` path +54.7 ps, from `ahb_hsel` into
the configuration copy gates. In trial 3 the group had taken the AHB port
buffers too, 22 um into the region from the pins, and the path from
`ahb_hready` into those gates read -0.5 ps.

The joined buffers stayed at the region's edge, where the legalizer put
them, so the detour remains. The drivers' sizes are left to the repair on
extracted wires, which the top now runs after its detailed route; it was not
run on these trials. Repair cells added after the tree (the tree repair's,
the global route's and the routed repair's) join no group either, and the
tree repair's `wire7137` and two `load_slew` buffers on the path from
`ahb_hready` into the configuration copy gates sat 2 um below the region in
the third trial.