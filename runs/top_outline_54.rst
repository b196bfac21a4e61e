==============================================================================
Top Outline at 54% Starting Utilization
==============================================================================

Release 1.1 placed the top at 49.7% at floorplan in a 345.60 x 172.80 um
die, which had been sized from the placed cell area. The outline goal in the
locked limits is now at most 58,312 um2, the top's synthesized cells
(3,376.7 um2) and SRAMs (5,493.7 um2) at 54% plus four slices and the
keep-out. At 2:1 on whole rows that is 632 rows, 341.28 x 170.64 um
(58,236.0 um2, 54.25% at floorplan). Two layouts were tried at that die,
each judged at placement and global routing, and the second routed clean.
It is the layout that the flow now builds.

1 Measurement of run R1
==============================================================================

The routed R1 top (release 1.1) was cut with ``scripts/crossings.py``,
which counts the nets whose wires cross a line, by layer. A vertical cut
counts horizontal wires, and a horizontal cut (``--horizontal``) counts
vertical wires. The cuts are listed below.

==========================================  ===================  =====  ======================
Place                                       Cut (um)             Nets   By layer
==========================================  ===================  =====  ======================
Band, middle                                x = 165, y > 149.31  792    M2 243, M4 351, M6 202
Band, east end (channel west of the SRAM)   x = 288.9            472    M2 124, M4 213, M6 145
Over the 2048x39 SRAM                       x = 300.5, all y     506    M2 68, M4 93, M6 347
Column's north-east strip                   y = 150, x > 335.5   284    M3 130, M5 111, M7 47
Between the SRAM and the keep-out           y = 28               174    M3 74, M5 71, M7 29
Channels between slices                     y = 75               1, 2   M5 and M7
Channel between slice 3 and the SRAM        y = 75               1      M7
==========================================  ===================  =====  ======================

Three things follow. The channels between the slices carry one or two nets
each, so they can be narrow. The band's east end carries 358 nets on M4 and
M6, fewer than the 610 of run T4 that sized the band, but its middle
carries 792 on M2, M4 and M6, and the middle sets the band's height. The
472 nets that leave the band for the column must pass the 2048x39 SRAM,
which blocks M1 to M4 from y = 0 to 166.6 um, either over it on M6 or in
the rows above it. The south strip of 12 rows was 7% used.

2 Attempts
==============================================================================

Both attempts keep the slice of run S3-SO (70.146 x 146.07 um), the
2048x39 SRAM mirrored with its pins east, its 1.08 um halo, the lookup
channel of 8.1 um and the peer SRAMs on the keep-out. Both were built from
the same synthesized netlist with 8 threads.

2.1 B1: narrow channels
------------------------------------------------------------------------------

The channels between the slices and the one west of the 2048x39 SRAM drop
from 2.0 to 2.86 um to 0.702 um, which gives back the 4.32 um of width
that the smaller die takes, so the builder column keeps its width (57.89 um
against its least 51.41 um). The band takes the height left above the
12-row strip, 21.33 um against the 13.09 um that its east end needs.
Placement gave +45.6 ps of setup at SS with ideal clocks, and the tree
+2.1 ps. Global routing failed:

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill,
     up to 178% near (280.4, 145.9) um.
   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (141.9, 170.6) um:
     773 nets must cross its edge, and at these settings the router counts 883 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists 1,464 gcells over capacity, in two places. One
is the band between x = 140 and 190 um, across its full height, where the
band's middle count is within 13% of its tracks. The other is the 2048x39
SRAM's north-west corner (x = 280 to 290 um, y = 140 to 170 um). There the
SRAM leaves only 4.04 um of rows above it (6.2 um in R1), and the 0.7 um
channel beside it gives no way down to the M6 tracks over the SRAM lower
down. The band's wires into the column meet about 397 usable tracks (75%
of 530) at that edge, against 472 nets.

2.2 B2: lower strip and a channel beside the SRAM
------------------------------------------------------------------------------

The strip drops to 7 rows (1.89 um), which still holds the core's M6 strap
at 1.5 um, the three rows of ready clamps and the isolation register, and
the band rises to 22.68 um. The floorplan now sizes the band from its
middle count as well (792 nets on M2, M4 and M6 at 75% need 16.44 um), and
sizes the channel west of the 2048x39 SRAM from the wall count. Over the
SRAM and above it there are 551 tracks, and 472 nets at 75% need 629, so
the channel must carry at least 79 nets down on M3 and M5, 1.62 um. It is
3.456 um, eight steps of the slices' 0.432 um pin grid, which leaves the
column's east part as wide as in R1 (4.80 um between the SRAM and the
keep-out against 4.97, and 9.96 um east of the peer SRAMs against 10.12).
The three channels between the slices stay at 0.702 um. Given B1's
channel of 0.702 um west of the SRAM, the floorplan script now stops with
"the channel west of the 2048x39 SRAM is narrower than its wires need"
(0.702 against 1.616 um), which was seen once.

Placement gave +50.3 ps of setup at SS with ideal clocks, the tree
+17.4 ps and global routing -16.2 ps in the flow's own report, with no
congestion warning. The congestion report lists 309 gcells over capacity by
1 to 5 tracks (R1: 317 by 1 to 3). Detailed routing converged to 0
violations in 11 passes.

.. code-block:: text

   Number of violations: 3611 1453 984 436 313 51 19 21 11 6 0 0 0 0

The ECO stage took setup at SS from +20.6 to +47.3 ps in its own timing, in
one pass on 347 cells. The same cuts on the routed B2 layout are listed
below.

==========================================  ===================  =====  ======================
Place                                       Cut (um)             Nets   By layer
==========================================  ===================  =====  ======================
Band, middle                                x = 165, y > 147.96  781    M2 244, M4 352, M6 190
Band, east end (channel west of the SRAM)   x = 284.5            487    M2 135, M4 206, M6 156
Over the 2048x39 SRAM                       x = 296, all y       562    M2 48, M4 64, M6 451
Column's north-east strip                   y = 150, x > 331.4   261    M3 125, M5 102, M7 37
Between the SRAM and the keep-out           y = 28               63     M3 37, M5 22, M7 4
Channel west of the SRAM                    y = 75               14     M3 1, M5 6, M7 7
==========================================  ===================  =====  ======================

More of the band's traffic now crosses over the SRAM on M6 (451 nets
against 347), and the channel beside it carries 14 nets down.

3 Results
==============================================================================

The figures of each attempt are given below beside those of R1. Setup is
the ``clk`` group at SS and hold the ``clk`` group at FF, from the flow's
own reports in ps. B2-SO ran the sign-off command's placement, routing,
parasitics, slack, electrical, clocks and IR checks on the routed B2 top.

=====================  ================  ================  ================
Figure                 R1                B1                B2
=====================  ================  ================  ================
Die (um)               345.60 x 172.80   341.28 x 170.64   341.28 x 170.64
Die area (um2)         59,719.7          58,236.0          58,236.0
Strip, band (um)       3.24, 23.49       3.24, 21.33       1.89, 22.68
Channels (um)          2.00 to 2.43      0.702             0.702
West of the SRAM (um)  2.86              0.702             3.456
Builder column (um)    56.38             57.89             55.13
At floorplan           49.7%             54.25%            54.25%
Placement setup        +37.1             +45.6             +50.3
Tree setup, hold       +4.4, +8.0        +2.1, +6.5        +17.4, +7.9
Global route           +9.0, 317 gcells  overflow          -16.2, 309 gcells
Routed, after ECO      +38.5             --                +47.0
Sign-off setup, hold   +38.0, +8.0       --                +52.0, +6.8
Sign-off IR, worst     1.42%             --                1.42%
=====================  ================  ================  ================

The pictures ``top_outline_b1.png`` (B1 after the clock tree) and
``top_outline_b2.png`` (B2 after global routing) show the placed cells by
unit, with the global router's congested gcells in red. They are drawn by
``scripts/congestion_map.py`` from each attempt's DEF and congestion report.
B1 is commit 7e0e91d, B2 commit fd4dee9.

4 Release build
==============================================================================

The release build R2 draws B2's outline around the slice of release 1.2,
which is one site (0.054 um) narrower so that the slice itself starts at
54%. The slices keep their places on the 0.432 um grid, the channels
between them grow to 0.756 um, and the 2048x39 SRAM and the column move
0.054 um west. The top then starts at 54.15%. Every placement of the top
moved with the slice's new views, and R2 signed off with +13.5 ps of setup
where B2 had +52.0 ps (Noatak-CFE ECO Stage and the Stream Path, Section 7).
The routed R2 layout is ``cfe_top_routed.png``.

5 Not done
==============================================================================

The slice was not reshaped. A taller, narrower slice lowers the band, whose
middle already sets the height, and costs a new slice sign-off, while the
channels alone gave back the width. The 2048x39 SRAM's halo stays at
1.08 um on its pin side. Its west face has no pins and stands on the
channel, so no halo is added there. The peer SRAMs stay on the keep-out,
because run A2 of release 1.0 did not converge with them against the north
edge, and B2 routed with them where they are. A third attempt was not
needed.
