Runs
====

Each row is a run of the flow that decided something, failed ones too. Slack
is at SS (0.63 V, 100 C) with the functional constraints, 5% derates and
28 ps of setup uncertainty, on placement parasitics, and on the global
route's wires in global-route rows. Placed rows have ideal clocks and the
overflow of a quick global route with five rip-up iterations. From the
clock tree on, clocks are propagated, hold is at FF with 8 ps of
uncertainty, and the overflow is that of the full global route, with 50
rip-up iterations before the rows "ten iterations" and ten from them on.
Quick figures on the trees' databases that led to them are in the levels'
routing records. Area is the design area with the macros, and at the top
with the partitions. Hold and DRC are not judged before the clock tree and
routing. The records in each level's folder give the causes and the fixes.

=================== ========= ============ ========== ======== ====== ========== ===== ==========
run                 level     stage        WNS (ps)   TNS (ns) hold   overflow   DRC   area (um2)
=================== ========= ============ ========== ======== ====== ========== ===== ==========
abc at the period   slice     placed       -267.1     -79.9    n/a    11,881 (1) n/a   not kept
2:1, routability    slice     global place diverged   diverged n/a    n/a        n/a   n/a
2:1                 slice     placed       -203.4     -36.8    n/a    20,639     n/a   10,915
189 um wide         slice     placed       -194.3     -31.7    n/a    3,439      n/a   10,882
setup repair        slice     placed       -4.1       -0.012   n/a    3,541      n/a   10,882
20 entries, twice   slice     placed       1.0        0        n/a    3,330      n/a   10,235
drain pins south    slice     placed       2.7        0        n/a    7,524      n/a   10,350
gates split, tree   slice     clock tree   0.7        0        2.9    stopped    n/a   10,640
three rows taller   slice     global route -1,709.9   n/a      n/a    13,176     n/a   not kept
ten iterations      slice     global route -758.1     -366.3   -210.2 3,479      n/a   10,640
chained mux, tree   slice     clock tree   -29.8      -0.34    5.0    n/a        n/a   10,495
chained mux, GR     slice     global route -57.5      -2.43    -11.4  0          n/a   10,565
first detailed      slice     detailed     stopped    stopped  n/a    0          8,644 n/a
six iterations (5)  slice     detailed     103.3      0        -46.0  0          9,277 10,565
sign-off run (6)    slice     final        -152.3     -23.95   -27.8  n/a        9,277 10,565
pins spread, tree   slice     clock tree   -57.8      -1.80    -8.2   n/a        n/a   10,606
pins spread, GR     slice     global route -79.6      -5.00    -1.9   0          n/a   10,667
wires read (7)      slice     detailed     -120.9     -25.85   -18.5  0          2,745 10,667
sign-off run (6)    slice     final        -120.9     -24.67   -18.5  n/a        2,745 10,667
slew cut, tree (8)  slice     clock tree   -51.8      -1.42    -29.8  n/a        n/a   10,723
slew cut, GR (8)    slice     global route -69.2      -5.27    4.4    0          n/a   10,785
first route (8)     slice     detailed     -123.4     -40.26   -16.9  0          2,378 10,785
by length (11)      slice     detailed     -364.9     -107.41  -182.6 0          20    10,805
final route (12)    slice     detailed     stopped    stopped  n/a    0          889   n/a
pin room, tree      slice     clock tree   0.3        n/a      5.0    n/a        n/a   10,747
pin room, GR        slice     global route -30.0      n/a      -1.0   0          n/a   10,820
first route (13)    slice     detailed     -125.1     n/a      -11.5  0          1,053 10,820
final route (13)    slice     detailed     -80.2      n/a      -11.1  0          140   10,837
sign-off run (6)    slice     final        -87.8      -11.32   -3.1   n/a        140   10,837
fifth, GR (14)      slice     global route -60.5      n/a      -3.7   0          n/a   10,916
first route (14)    slice     detailed     -141.8     n/a      -9.1   0          961   10,916
final route (14)    slice     detailed     -139.4     n/a      -2.1   0          194   10,958
sign-off run (6)    slice     final        -139.4     -28.96   -2.1   n/a        175   10,958
closure stage (16)  slice     detailed     -211.5     n/a      -57.4  0          27    not kept
ECO route (18)      slice     detailed     -204.8     n/a      -8.0   0          250   10,968
held route (20)     slice     detailed     -501.3     n/a      -8.0   0          470   10,968
trunks whole (21)   slice     detailed     -488.1     n/a      -1.5   0          534   10,968
trunks held (26)    slice     detailed     -687.4     n/a      -46.8  0          946   10,886
sign-off run (6)    slice     final        -694.5     -105.5   -46.8  n/a        117   10,886
clocks held (27)    slice     detailed     -264.8     n/a      -42.1  0          690   10,966
sign-off run (6)    slice     final        -264.8     -101.6   -42.1  n/a        996   10,966
base again (29)     slice     detailed     -122.1     n/a      -2.9   0          119   10,954
held base (28)      slice     detailed     stopped    n/a      n/a    0          3,271 n/a
held all (28)       slice     detailed     -674.0     n/a      -46.8  congested  235   not kept
window 3 um (28)    slice     detailed     stopped    n/a      n/a    0          3,172 n/a
clocks blocked (28) slice     detailed     -362.0     n/a      -41.4  0          176   10,966
sign-off run (6)    slice     final        -362.0     -95.4    -41.4  n/a        498   10,966
repair on kept (24) slice     detailed     -477.5     n/a      -136.4 0          6     not kept
sixth, GR (25)      slice     global route -58.0      n/a      0.5    0          n/a   10,906
first route (25)    slice     detailed     -150.6     n/a      -13.5  0          779   10,906
rebuilt, GR (26)    slice     global route -58.0      -7.97    0.5    0          n/a   10,906
first route (26)    slice     detailed     -150.1     -61.91   -13.6  0          768   10,906
final route (26)    slice     detailed     -222.9     -83.02   -46.8  0          19    10,955
sign-off run (6)    slice     final        -222.9     -83.58   -46.8  n/a        19    10,955
end blockages (30)  slice     detailed     -443.6     n/a      -5.3   0          303   10,981
ECO stage (30)      slice     detailed     -440.8     n/a      -5.7   0          234   10,981
sign-off run (6)    slice     final        -440.8     -192.7   -5.7   n/a        542   10,981
port net, GR (30)   slice     global route -66.8      n/a      -18.7  0          n/a   10,920
first route (30)    slice     detailed     -160.0     n/a      -37.3  0          742   10,920
final route (30)    slice     detailed     -167.4     n/a      -0.7   0          96    10,971
sign-off run (6)    slice     final        -167.4     -42.30   -2.6   n/a        99    10,971
55 um wide          assembler placed       -366.1     -149.1   n/a    not kept   n/a   not kept
1:3.9               assembler placed       -197.0     -86.8    n/a    21,831     n/a   10,173
1:2.6               assembler placed       -149.5     -35.8    n/a    7,700      n/a   10,137
setup repair        assembler placed       -1.7       -0.0025  n/a    6,953      n/a   10,121
repair twice        assembler placed       0.0        0        n/a    6,528      n/a   10,121
placed again        assembler placed       1.7        0        n/a    6,834      n/a   10,121
gates split, tree   assembler clock tree   -16.7      -0.23    5.0    stopped    n/a   10,965
south memory MX     assembler clock tree   0.07       0        5.0    n/a        n/a   10,963
ten iterations      assembler global route -376.4     -858.1   -216.9 10,471     n/a   10,963
pins east, tree     assembler clock tree   -10.9      n/a      2.7(4) n/a        n/a   not kept
pins east, quick    assembler global route n/a        n/a      n/a    1,251      n/a   not kept
two-thirds band     assembler clock tree   -10.2      -0.078   5.0    n/a        n/a   10,584
two-thirds band, GR assembler global route -39.3      -1.00    -7.3   0          n/a   10,604
six iterations (5)  assembler detailed     104.6      0        -55.2  0          5,115 10,604
sign-off run (6)    assembler final        -141.4     -29.46   -16.5  n/a        5,115 10,604
pins spread, tree   assembler clock tree   -19.5      -0.12    5.0    n/a        n/a   10,967
pins spread, GR     assembler global route -27.9      -0.14    -5.5   0          n/a   11,004
wires read (7)      assembler detailed     -100.0     -40.79   -13.3  0          803   11,004
sign-off run (6)    assembler final        -100.0     -40.85   -12.3  n/a        803   11,004
slew cut, tree (8)  assembler clock tree   -18.1      -0.16    5.0    n/a        n/a   11,206
slew cut, GR (8)    assembler global route -40.9      -2.61    -2.6   0          n/a   11,241
first route (8)     assembler detailed     -109.6     -49.27   -5.6   0          21    11,241
final route (8)     assembler detailed     -75.7      -11.63   -9.0   0          22    11,289
sign-off run (6)    assembler final        -75.7      -10.47   -14.5  n/a        22    11,289
clock pin, tree     assembler clock tree   -21.7      n/a      5.0    n/a        n/a   11,186
clock pin, GR       assembler global route -26.1      n/a      -4.3   0          n/a   11,240
first route (13)    assembler detailed     -107.3     n/a      -10.2  0          6     11,240
final route (13)    assembler detailed     -146.8     n/a      -5.7   0          11    11,288
sign-off run (6)    assembler final        -139.1     -16.54   -9.8   n/a        11    11,288
eighth, GR (14)     assembler global route -32.2      n/a      2.4    0          n/a   11,654
eighth, route (14)  assembler detailed     -88.7      n/a      -6.7   0          298   11,654
sixth, GR (14)      assembler global route -41.9      n/a      -0.9   0          n/a   11,608
sixth, route (14)   assembler detailed     -114.2     n/a      -2.1   0          711   11,608
pins spread, GR(14) assembler global route -56.8      n/a      n/a    0          n/a   not kept
first route (14)    assembler detailed     -143.2     n/a      -16.4  0          272   not kept
final route (14)    assembler detailed     -108.8     n/a      -5.3   0          4     not kept
rebuilt, GR (15)    assembler global route -127.0     n/a      -25.6  0          n/a   11,720
second tree, GR(15) assembler global route -53.4      n/a      -11.9  0          n/a   11,697
second tree, route  assembler detailed     -153.0     n/a      -12.8  0          252   11,697
final route (15)    assembler detailed     -163.1     n/a      -24.6  0          12    11,826
sign-off run (6)    assembler final        -163.1     -59.79   -24.6  n/a        12    11,826
next pass, GR (25)  assembler global route -84.2      n/a      -1.4   0          n/a   11,698
first route (25)    assembler detailed     -170.5     n/a      -13.9  0          126   11,698
rebuilt, GR (26)    assembler global route -77.6      n/a      n/a    2          n/a   not kept
8% reserve, GR (26) assembler global route -56.4      -5.11    1.0    0          n/a   11,704
first route (26)    assembler detailed     -130.5     -59.22   -10.6  0          155   11,704
final route (26)    assembler detailed     -95.2      -28.87   -10.7  0          9     11,804
sign-off run (6)    assembler final        -95.2      -31.18   -5.1   n/a        9     11,804
first route (29)    assembler detailed     -136.0     n/a      -21.1  0          415   11,710
final route (29)    assembler detailed     -97.3      n/a      -6.4   0          28    11,811
closing ECO (29)    assembler detailed     -101.2     n/a      -2.3   0          4     11,811
sign-off run (6)    assembler final        -102.2     -29.53   -0.4   n/a        21    11,811
port net, GR (30)   assembler global route -56.3      n/a      -15.5  0          n/a   11,702
first route (30)    assembler detailed     -128.6     n/a      -18.3  0          76    11,702
final route (30)    assembler detailed     -90.1      n/a      -1.3   0          12    11,802
closing tried (30)  assembler detailed     -95.3      n/a      0.5    0          146   11,802
sign-off run (6)    assembler final        -94.7      -22.91   0.5    n/a        12    11,802
first top           top       detailed     stopped    stopped  n/a    n/a        n/a   n/a
wider detailed      top       placed       -251.5     -12.6    n/a    115,832    n/a   115,304
chains in strips    top       placed       -119.0     -2.06    n/a    115,594    n/a   115,355
port buffer rows    top       placed       -44.7      -0.84    n/a    19,739     n/a   115,373
register region     top       placed       -117.9     -9.50    n/a    20,546     n/a   110,405
repair twice        top       placed       2.5        0        n/a    20,516     n/a   110,405
reset regions       top       placed       stopped    stopped  n/a    n/a        n/a   n/a
reset fixed         top       placed       9.8        0        n/a    18,124     n/a   110,409
tree, gates of 24   top       clock tree   -440.0 (2) n/a      n/a    not run    n/a   n/a
tree, gates of 12   top       clock tree   -476.1 (2) n/a      n/a    not run    n/a   n/a
tree, routed (3)    top       global       -970.5 (2) -198.1   -289.1 0          n/a   n/a
new outlines        top       placed       1.7        0        n/a    20,289     n/a   110,388
new outlines, tree  top       clock tree   -136.7 (2) -3.69    5.0    not run    n/a   110,667
routed views, tree  top       clock tree   -68.9      -3.05    5.1    n/a        n/a   113,781
routed views, GR    top       global route -60.9      -2.77    -82.6  0          n/a   113,781
ten iterations (5)  top       detailed     75.0       0        -205.6 0          1,329 113,781
sign-off run (6)    top       final        -115.3     -6.83    -25.1  n/a        1,329 113,781
extracted views     top       clock tree   -155.6     -1.41    5.0    n/a        n/a   112,089
extracted views, GR top       global route -104.8     -1.50    -105.8 0          n/a   112,089
wires read (7)      top       detailed     -188.8     -2.79    -141.7 0          2,610 112,089
sign-off run (6)    top       final        -182.9     -1.58    -100.0 n/a        2,610 112,089
trial, GR (10)      top       global route -98.9      n/a      -6.1   0          n/a   not kept
trial, route (10)   top       detailed     not timed  n/a      n/a    0          405   not kept
slew cut, tree (9)  top       clock tree   -143.1     -0.69    5.1    n/a        n/a   112,166
slew cut, GR (9)    top       global route -101.8     -0.58    -6.7   0          n/a   112,166
quad pins (9)       top       detailed     -119.5     -2.13    -31.3  0          344   112,166
region, tree (13)   top       clock tree   -254.4     n/a      -17.1  n/a        n/a   112,186
region, GR (13)     top       global route -127.2     n/a      0.1    0          n/a   112,186
region, route (13)  top       detailed     -185.6     n/a      -19.7  0          45    112,186
sign-off run (6)    top       final        -185.6     -15.14   -11.6  n/a        45    112,186
rehearsal, GR (14)  top       global route -139.8     n/a      n/a    0          n/a   not kept
fixes, GR (14)      top       global route -57.8      n/a      n/a    0          n/a   not kept
sixth, GR (17)      top       global route -19.7      n/a      n/a    0          n/a   108,896
sixth, route (17)   top       detailed     -35.6      n/a      -82.3  0          253   108,896
sixth, final (17)   top       detailed     -84.0      n/a      -31.6  0          272   109,017
partial run (17)    top       final        -84.0      -1.93    -52.4  n/a        276   109,017
make's top, GR (19) top       global route -18.8      n/a      n/a    0          n/a   108,891
first route (19)    top       detailed     -96.8      n/a      -110.9 0          76    108,891
final route (19)    top       detailed     -112.4     n/a      -29.2  0          122   109,012
sign-off run (6)    top       final        -85.9      -2.97    -29.2  n/a        125   109,012
seventh, GR (22)    top       global route -21.0      n/a      n/a    0          n/a   109,087
first route (22)    top       detailed     -159.4     n/a      -119.8 0          116   109,087
final route (22)    top       detailed     -76.7      n/a      -46.5  0          98    109,230
sign-off run (6)    top       final        -73.7      -2.88    -42.4  n/a        101   109,230
closing, try (23)   top       detailed     -81.7      n/a      -39.1  n/a        18    not kept
closing ECO (23)    top       detailed     -19.4      n/a      -40.5  n/a        15    109,293
sign-off run (6)    top       final        -19.4      -0.17    -33.5  n/a        17    109,293
rebuilt views, GR   top       global route -40.4      -0.20    -76.0  0          n/a   109,084
first route (26)    top       detailed     -85.9      -5.74    -82.5  0          98    109,084
final route (26)    top       detailed     -48.4      -2.58    -22.3  0          67    109,218
closing ECO (27)    top       detailed     -51.3      n/a      -15.6  0          7     not kept
sign-off run (6)    top       final        -51.3      -0.59    -33.3  n/a        63    not kept
SDC after SPEF (27) top       detailed     -54.7      n/a      -20.3  0          3     109,299
sign-off run (6)    top       final        -54.7      -0.82    -20.5  n/a        22    109,299
=================== ========= ============ ========== ======== ====== ========== ===== ==========

(1) Two rip-up iterations; the full global route was stopped after 30
minutes.

(2) Before repair, at SS alone, on the partitions' placed views, whose
clock pins carry no tree latency. Repair did not run, since the assembler
has no fast view yet.

(3) Global route of the tree's database outside the flow, without repair,
with the slow corner alone (hold too).

(4) From a timing session on the tree's database, since a later run
overwrote the stage's report.

(5) Timed without wires: the stage extracted them but did not read the
SPEF back, so these figures are not on extracted wires (see the slice's
routing record). The sign-off command's reading of the same database is
the next row.

(6) The sign-off command's worst setup at SS and hold at FF on the final
database, and the route's violation count.

(7) On extracted wires, with the SPEF read back at both corners. The
quad and drain data pins stand on every second track, the clock gates
hold at most 12 registers, and the trunk rule reaches the third level.

(8) Third pass: the tree's wires cut for 60 ps of slew at SS, clock gates
of at most 8 registers, the scan enable nets repaired after the tree.
"first route" lays the wires that the repair reads; "final route" is the
repair on those extracted wires followed by the whole route again.

(9) Third pass at the top, on the last pass's partition views (see the
top's routing record): quad pins on every third track, and the balance
made after the tree's wire repair. Timed on the assembler's new views, the
routed top read -91.2 ps of setup and -31.3 ps of hold.

(10) A trial of the third pass's top changes, with the stage scripts run
by hand into a scratch folder on the last pass's partition views; its
detailed route was stopped after four iterations and not timed.

(11) The final route after the routed repair, with the repair's global
routes assigning layers by length alone where the slice's global route
stage is resistance-aware; the free registers' clock branch went onto M2
and M3.

(12) Layers assigned as in the global route stage, stopped during its
iteration 14 to land the session; the count is after iteration 13. The
slice's build keeps the final database of the row above.

(13) Fourth pass: the slice's cells kept off the quad pins and at half
density under the pin channels' mouths, free tracks beside each partition's
clock pin, and `repair_design` in the routed repair. At the top, the
register block's own logic in its region, a balance on the global route's
wires and the denser grid. TNS was not taken from the stage reports in
this pass.

(14) Fifth pass: the partitions' input hold margin at 10 ps, clock gate
copies within 12 um, and the assembler at 54%. Global-route rows give the
figure on the platform's wire values, which the stage's gate reads; on the
calibrated values the slice read -139.1 ps and the assembler's second
attempt -140.3 ps. "eighth" and "sixth" are the assembler's two attempts
at 54%, with its north band an eighth and a sixth of the logic height;
"eighth, route" is the first attempt's first detailed route, run to its cap
of 30 iterations, and "sixth, route" stopped after eight. "pins spread" is
the third attempt, with the drain 0 and 3 data pins on every third track;
its database was lost before a sign-off run finished. At the top,
"rehearsal" is the first global route on the partitions' fifth-pass views
and "fixes" the last before the run that was lost at its floorplan.

(15) The third attempt built again from a clean folder at the same flow:
the tree repair stage does not repeat exactly, and two runs of it from the
same tree gave these two global routes (see the assembler's routing
record). The second is routed.

(16) A stage between the routed repair and the final stage, tried on a
copy of the fifth pass's slice and not adopted: it rerouted clock nets.
Setup and hold are its sign-off run's, DRC the router's count.

(17) Sixth pass at the top, built in a folder of its own on the slice's
fifth-pass views and views of the assembler's first route, so that it is a
rehearsal and not make's database. "partial run" is a sign-off run limited
to routing, DRC, LVS, slack, clocks, electrical and IR, not recorded; its DRC
count is the sign-off checker's markers.

(18) The ECO stage on the slice of this commit, with the patch's cells
and a detailed route that lays every net again; the stage's own figures
on its extraction.

(19) Sixth pass at the top, built by make on the final views of the
slice's fifth pass and the assembler's rebuild at 54%, with the port
registers of clk balanced after the tree and the grid cleared under the
assembler's south pins. The sign-off row's DRC is the checker's marker count.

(20) The ECO stage with every net but the patch's and their neighbours'
within 8 um held for the detailed route; the stage's own figures on its
extraction. The flow went back to the free route after it.

(21) The ECO stage on the free route with the clock trunks' wires taken
up as well, so that they are laid again whole, and the patch timed on the
base's extracted wires; the stage's own figures on its extraction.

(22) Seventh pass at the top, built by make on the same partition views,
with a pin band at every partition edge that carries pins, the root net
buffered before the port balance, the balance on the global route's wires
and a 320 ps slew limit on the whole design. The sign-off row's DRC is the
checker's marker count.

(23) The closing ECO on the seventh pass's repaired database, on its
extracted wires; the stage's own figures on its extraction. The first
complete try moved no cell into the register block's region.

(24) The routed repair keeping the wires it does not change, on a scratch
copy of the fifth pass's first route, with the router's own global route
for the changed nets, the first route's violation nets taken up as well
and useful skew; the stage's own figures on its extraction.

(25) The slice's sixth pass and the assembler's next pass, commit bf891f4
and after, each in a folder of its own: the slice's straps off the bank
edges and the trunk rule at three times the minimum width. The
assembler's row is the run that stopped at its 60 ps gate; it ran again
with a gate of 90 ps to the same figures.

(26) Both partitions rebuilt from an empty build folder at commit
5c4082c and after, the tree repair on one thread; the slice on the sixth
pass's floorplan, the assembler first at its 10% reserve, where the stage
stopped on two overflows, then with 8% on M2 and M3 (commit 87b9fa1). The
sign-off rows are the runs at b7dce9c (slice) and 289584e (assembler),
whose DRC is the checker's marker count. The ECO rows are the ECO stage on
the rebuilt slice with its trunks held (commit 90ce08b), the stage's own
figures on its extraction, and its sign-off run. The top's rows are make's
top on the rebuilt partitions' final views, with the RTL of commit b4f666a.

(27) The closing ECO on the rebuilt top's routed repair, first with the
constraints read ahead of the routed wires and then, from commit 7aafc8a,
after them; the stage's own figures on its extraction, and the sign-off
run on each. The first sign-off run's hold is the one that the stage's
order of reading hid. The slice's rows are the ECO stage of commit 4d854b4
on the rebuilt slice, every clock net held and the signal nets laid again
from a whole global route, and its sign-off run.

(28) Scratch runs and the ECO stage of the commit after f745c4a. "held
base" (six threads) is the base slice routed with the stage's steps and
no patch, stopped after five iterations. "held all" held every net that
kept its pins and routed the 137 changed nets alone (four threads), and
"window 3 um" (six threads) freed the signal nets of the cells within
3 um of a changed one as well, stopped after six iterations. "clocks blocked" is the stage with blockages
on the held clock wires for the global route (ten threads), and its
sign-off run.

(29) Both partitions built again from an empty build folder at the
commit after f2c9261, on seven threads each: the assembler with its clock
pin as tall as the trunk wire and its new closing ECO, which lays the nets
in the final route's violations again, and the slice with its flow
unchanged, for the ECO slice. The slice's final route ended at 119
violations where the rebuild at b7dce9c had 19; it had no sign-off run.
In the assembler's sign-off row, DRC is the checker's marker count.

(30) Both partitions built again from an empty build folder at commit
f9f9ebe, on seven threads each, with the clock port's net at minimum
width. The assembler's final stage takes its routed repair, since its
closing ECO, tried with the trunk-rule net left alone, ended at 146
violations; that row is the stage's own figures on its extraction. The
ECO rows are the ECO stage on this slice, on four threads: "end
blockages" with the held clock wires as blockages through the detailed
route (commit d265fe3), and "ECO stage" without them (the script of
904a724, which is this commit's), the delivered one, with its sign-off
run. DRC in the sign-off rows is the checker's marker count.

From "chained mux" on, global route holds back 10% of M2 and M3 and 5%
above, with twenty rip-up iterations and repair on its own wires; the
assembler's quick figure uses ten iterations. "first detailed" was stopped
after its eighth iteration; DRC is its violation count then.

The slices have 32 directory entries in the rows above "20 entries, twice"
and 20 from that row on. At the top they have 20 from "register region" on.

Hold is the worst hold slack in ps. "stopped" under overflow: the full
global route did not converge and wrote no report (see the levels' routing
records).

The last row of each level is the current flow. The pictures are in the
level's folder: layout.png shows the routed layout where the level has one
and the placement density before that, and congestion.png the quick global
route of the last placement. The ECO slice's routed layout is
sorter_slice/eco_layout.png.

Closure items
-------------

The closure work took up thirteen findings on the fourth pass. Each row
gives what was done, its result and the record that holds the run. "Copy"
means a copy of the fourth pass's top, on which a fix was shown without a
rebuild.

==== ================================ ========================================= ==============================
item finding                          result                                    record
==== ================================ ========================================= ==============================
1    top grid breaks M9.W.5, M6.W.2   grid drawn within the rules; no grid      wave_merger/power_grid.rst
                                      marker on a copy; IR measured again
2    top IR row reads "tool:"         ir_top.tcl with the check's load gives    wave_merger/power_grid.rst,
                                      its figure on a copy and, with signoff    signoff/pending
                                      1.6d, on the sixth-pass rehearsal (23.52
                                      and 18.10 mV); the stand-in reads 1.81%
                                      and 1.88% in all there
3    flat timing against the levels   paths named; inside a level within 3.9 ps flat_timing.rst
                                      of the level's run; the views' scalar
                                      setup and no pin slew limit explained
                                      the sixth pass's -448.3 ps; the seventh
                                      reads -159.6 ps (inside the assembler)
4    no top repair after the tree     repair_electrical after the tree and in   wave_merger/clock_tree.rst,
                                      the routed repair; make's seventh-pass    wave_merger/routing.rst
                                      top read 1.05 ns on 272 pins, worst on
                                      scan_mode's net, and after its closing
                                      ECO, which frees scan_mode, 0.41 ns on 84
                                      pins
5    top setup at its causes          reset hop, skid enables and AHB read off  wave_merger/routing.rst,
                                      the worst paths; port registers balanced  wave_merger/placement.rst
                                      after the tree; make's seventh-pass top
                                      read -73.7 ps (AHB address into the
                                      copy gates), and after its closing ECO
                                      -19.4 ps (the AHB path +44.9 ps), hold
                                      -44.1 ps at SS, port skew within limit
6    assembler loses 128 ps to route  wires calibrated; first routes now read   sorter_slice/routing.rst,
                                      within 3 ps of the estimate (slice); the  wave_assembler/routing.rst
                                      routed repair misses by 87 ps in the
                                      rebuild at 54%, not traced net by net
7    slice route stops at its cap     bank 0's corner clear; 194 at the cap in  sorter_slice/routing.rst
                                      the fifth pass; a closure stage reached
                                      27 but rerouted clock nets (not adopted)
8    assembler misses 54%             54% in three attempts; the third, built   wave_assembler/routing.rst
                                      again, routed to 12 violations and its
                                      sign-off run is recorded; the die goal
                                      passes
9    detailed-route gates above 5%    slice 65 ps and assembler 60 ps, each     the levels' routing settings
                                      with its reason; the top back at 47 ps
10   clock-pin slew at TT             slice within 60 ps at sign-off; top       sorter_slice/routing.rst,
                                      79.6 ps at 9 pins on its estimate         wave_merger/clock_tree.rst
11   slice port skew and SE slew      SE pins clear; port register skew grew    sorter_slice/routing.rst
                                      to 67.3 ps on 141 registers
12   top LVS, 12 wires lost in GDS    stage passes the router's database on;    signoff/pending, the top's lvs
                                      make's seventh-pass top loses no wire,    row
                                      is clear at slice 1's south edge, and
                                      after its closing ECO has no short
13   14,201 checker markers at top    same cause as 12; make's seventh-pass     signoff/pending, the top's
                                      top has 17 after its closing ECO, 15 of   routing row
                                      them Rect Only at clk's trunks
==== ================================ ========================================= ==============================
