==============================================================================
Noatak-CFE Top Floorplan
==============================================================================

The top level ``cfe_top`` is a rectangle twice as wide as it is high. The
four slices stand in one row along the south edge, slice 0 at the west end,
with a strip of top rows under them for the event port buffers, the event
holds and the ready clamps of slices 2 and 3. The rows above the slices form
a band that carries the record links and the register bus east to the
builder. The builder column fills the east edge from south to north. The
process monitor's keep-out sits in its south-east corner, and the two peer
SRAMs stand on it. The layout is made by ``flow/top/floorplan.tcl``, which
takes every size below from the views, the synthesized netlist and the
settings in ``flow/top/settings.tcl``.

1 Outline arithmetic
==============================================================================

The die is sized from the synthesized netlist, so that the outline follows
it. The top's standard cells (3,376.7 um2) and SRAMs (5,493.7 um2) are
taken at the starting utilization of 54%. The four slices and the
30 x 30 um keep-out complete the die area. The die is drawn at 2:1 and
rounded down to whole rows (0.27 um) and sites (0.054 um).

.. code-block:: text

   top own area   = (3,376.7 + 5,493.7) / 0.54               = 16,426.7 um2
   slices         = 4 x 70.092 x 146.07                      = 40,953.4 um2
   die area       = 16,426.7 + 40,953.4 + 900                = 58,280.1 um2
   die height     = sqrt(58,280.1 / 2) = 170.71 um  -> 632 rows = 170.64 um
   die width      = 2 x 170.64                               = 341.28 um

The die is 341.28 x 170.64 um (58,236.0 um2), within the outline goal of at
most 58,312 um2 in the locked sign-off limits. Its own area, the die less
the slices and the keep-out, is 16,382.7 um2, and the synthesized top fills
54.15% of it.

1.1 Heights
------------------------------------------------------------------------------

The slices stand on a strip of 7 rows, and the band takes the height left
above them. The strip holds the event port buffers, the three rows of ready
clamps of slices 2 and 3 and the isolation register, and 7 rows still hold
the core's M6 strap at 1.5 um. The band must carry the wires along its
middle on M2, M4 and M6 and those across its east end on M4 and M6, each at
75% of their tracks. Run R1 counted 792 nets across the middle and 358 on
M4 and M6 across the east end. The die must also hold the return-path SRAM
with its halo. The script stops if the band or the SRAM does not fit.

.. code-block:: text

   strip          = 7 x 0.27                                 = 1.89 um
   band           = 170.64 - 1.89 - 146.07                   = 22.68 um
   M2, M4, M6     = 1 / 0.036 + 1 / 0.048 + 1 / 0.064        = 64.24 tracks per um
   M4, M6         = 1 / 0.048 + 1 / 0.064                    = 36.46 tracks per um
   band, middle   = 792 / (0.75 x 64.24)                     = 16.44 um
   band, east end = 358 / (0.75 x 36.46)                     = 13.09 um
   SRAM stack     = 166.60 + 1.08                            = 167.68 um

1.2 Widths
------------------------------------------------------------------------------

The slice row takes four slices and three channels of at least 0.702 um.
Run R1 counted one or two nets across each channel, and the channels hold
no rows and no cells. The builder column takes the rest of the width, from a
channel of 3.456 um west of the 2048x39 SRAM (20.33 um, mirrored so that
its pins face east). The SRAM's west face has no pins, so that channel also
serves as its halo on that side. East of the SRAM the keep-out needs its
halo and 30 um, and the lookup channel (8.1 um) with the peer SRAMs
(16.72 um) and their halo needs 25.9 um, so the keep-out sets the column's
least width.

.. code-block:: text

   slice row      = 3 x 70.848 + 70.092                      = 282.64 um
   column         = 341.28 - 282.64 - 3.456                  = 55.19 um
   column, least  = 20.33 + 1.08 + 30.00                     = 51.41 um

The SRAM blocks M1 to M4 from the south edge up to 166.6 um, so the band's
wires into the column pass it over the SRAM on M6 from the band's floor
up, in the rows above it on M2, M4 and M6, or down the channel west of it on
M3 and M5 to M6 tracks lower over it. Run R1 counted 472 nets at that edge.
The channel is sized for what the tracks over and above the SRAM leave, and
the script stops if it is narrower.

.. code-block:: text

   over the SRAM  = (166.60 - 1.89 - 146.07) x 15.63         = 291.3 tracks
   above the SRAM = (170.64 - 166.60) x 64.24                = 259.5 tracks
   channel, least = (472 / 0.75 - 550.8) / (1 / 0.036 + 1 / 0.048) = 1.62 um

The channel is 3.456 um, eight steps of the 0.432 um pin grid, which keeps
the column's east part as wide as in run R1. The slices start on multiples
of 0.432 um, where site edges meet the M5 tracks that their pins are on, so
they stand 70.848 um apart and the channels between them are 0.756 um.
The peer SRAMs start on multiples of 2.16 um in y, where rows meet the M4
tracks of their pins. The peer SRAMs stand on the keep-out instead of
against the north edge. This leaves 11.0 um of free rows above them, where
the wires that cross the 2048x39 SRAM from the band can spread east at once
instead of crowding the top of the lookup channel. With the peer SRAMs
against the north edge, detailed routing did not converge in run A2. The
macros are placed as listed below.

====================================  =================  ===============  ======
Instance                              Origin (um)        Size (um)        Orient
====================================  =================  ===============  ======
``u_slice0``                          (0.000, 1.890)     70.092 x 146.07  R0
``u_slice1``                          (70.848, 1.890)    70.092 x 146.07  R0
``u_slice2``                          (141.696, 1.890)   70.092 x 146.07  R0
``u_slice3``                          (212.544, 1.890)   70.092 x 146.07  R0
``u_lookup.u_path_table.u_macro``     (286.092, 0.000)   20.33 x 166.60   MY
``u_lookup.u_mac_table.u_macro``      (314.550, 32.400)  16.72 x 42.00    R0
``u_lookup.u_ip_table.u_macro``       (314.550, 75.600)  16.72 x 84.00    R0
====================================  =================  ===============  ======

The SRAM stands 4.86 um from the keep-out, and the peer SRAMs 10.01 um from
the east edge, against 4.97 and 10.12 um in run R1.

1.3 Results
------------------------------------------------------------------------------

The current layout is that of run B2, the second of two layouts tried at
this die (Top Outline at 54% Starting Utilization), built in run R2 with the
slice of release 1.2, which is one site (0.054 um) narrower. Its figures
are given below beside those of run R1, release 1.1.

==========================  ====================  ====================
Figure                      R1                    R2
==========================  ====================  ====================
Die (um)                    345.60 x 172.80       341.28 x 170.64
Die area (um2)              59,719.7              58,236.0
Strip, band (um)            3.24, 23.49           1.89, 22.68
Channels (um)               2.00 to 2.43          0.756
Channel west of the SRAM    2.86                  3.456
Builder column (um)         56.38                 55.19
Keep-out (um)               30 x 30               30 x 30
Top area (um2)              17,834.8              16,382.7
==========================  ====================  ====================

1.4 Utilization
------------------------------------------------------------------------------

Utilization is a level's own standard cells and SRAMs over its own area:
the slice's core, and for the top the die less the slice footprints and the
keep-out. Taps and fill are not counted, and spare cells are. The starting
utilization is taken at floorplan, from the cells and SRAMs of the
synthesized netlist over the floorplan's own area. Because the floorplan
stage adds only taps to the netlist, the cells, SRAMs and area are all read
from the floorplan DEF. The figure is also given after placement, from the
placed layout with its spares, and after route. ``make utilization`` prints
the three figures for each level and fails when the starting utilization of
either level is below 54%, unrounded. The floorplan check
(``scripts/check_floorplan.py``) judges the starting figure in the same way
and reports the others beside it. The figures of the release 1.2 build (run
R2) are listed below.

=========  =================  ============  ==========  ==========
Level      Own area           At floorplan  Placed      Routed
=========  =================  ============  ==========  ==========
Slice      9,323.2 um2 core   54.02%        59.93%      61.26%
Top        16,382.7 um2       54.15%        59.94%      63.64%
=========  =================  ============  ==========  ==========

Both checks fail on the release 1.1 build (run R1), at the top (49.7%,
from a die sized on the placed area) and at the slice (53.98%, from a core
rounded up to whole sites). The slice's core is now rounded down to whole
sites, so it starts at or above 54%.

2 Power grid and bumps
==============================================================================

2.1 Bump map
------------------------------------------------------------------------------

The bumps form one array at a 50 um pitch with 16 um pads. The nets
alternate along both rows and columns, so every rail has a bump within
about 71 um of any point, and the builder column has ground bumps too. A
power bump over the switched region (slices 2 and 3, the channel between
them and half a channel, 0.351 um, beyond each) carries VDD_P23, any other
VDD.
The array is shifted from the west and south edges in 0.5 um steps until no
pad straddles a region edge, taking the shift with the most bumps and then
the one nearest the centre. The region spans x = 141.345 to 282.987 um and
y = 1.89 to 147.96 um in the current die. In run R2 this gives 7 x 4 bumps
from (20.5, 10.5) um, which are 10 VDD, 4 VDD_P23 and 14 VSS. The map is
written to ``build/top/bumps.csv``.

2.2 Grid
------------------------------------------------------------------------------

The layers of the grid are listed below.

=====  ==========================  ==============================================
Layer  Straps                      Use
=====  ==========================  ==============================================
M1-M2  rails                       standard cells
M5-M6  0.12 and 0.288 um, 4.32 um  standard cells, M6 meets the slices' pins
M7     0.544 um, 4.32 um           over every slice, joined to its M6 pins
M8     0.9 um, 2.892 um            mesh of power and ground in turn
M9     2.0 um, 6.296 um            mesh under the bump pads, the feed layer
=====  ==========================  ==============================================

M8 and M9 carry no signals, so they are full meshes. Every pad covers two or
three 2 um straps of its own net, and the feed points lie on those straps at
three heights across the pad. These points are the sources of the sign-off
drop analysis. ``make top-power-sources`` writes them into
``signoff/cfe_top.toml`` from the bump map and the routed M9 straps, and
``make top-check`` fails when the configuration no longer matches the
layout. The M8 and M9 pitches are fitted to the switched region, so that a
gap lies on each of its edges and no strap is cut there. The pitches above
are those of the current die. The region's grid is built with a ground net
of its own, which is then moved onto VSS and joined to the core's ground by
a piece of M8 or M9 across each region edge on every ground line.

2.3 Early static IR drop
------------------------------------------------------------------------------

The grid is analyzed on the placed top. The SRAMs draw their specified power
(9 mW for each 256x128, two in each slice, 6 mW for the 2048x39 and 5 mW
for the 256x64). The standard cells draw what their typical Liberty gives at
0.2 transitions per cycle on every net: 14.5 mW in each slice, estimated on
the slice's routed layout, and 18.3 mW in the top. M8 and M9 are taken at
0.4 ohm a square, as sign-off takes them. The limit at the top is 2.0% of
0.70 V on each rail. The results are given below. They come from earlier
dies (466.02 x 233.01 um in run T1, 357.48 x 178.74 um in run T2) and have
not been repeated on the current die. The run record is Top Early Static
IR Drop, Section 3.

=========  ==========================  ==========================
Rail       T1, SRAMs only, first grid  T2, SRAMs and cells
=========  ==========================  ==========================
VDD        9.75 mV, 1.39%              8.84 mV, 1.26%
VDD_P23    16.29 mV, 2.33%             8.80 mV, 1.26%
VSS        27.62 mV, 3.95%             6.84 mV, 0.98%
=========  ==========================  ==========================

These figures are estimates, because the SRAMs have typical views only, the
activity is assumed and the top's clock tree is not yet in the placed
database.

3 Placement guides
==============================================================================

Three groups of cells are held at chosen places during global placement by
``flow/top/gplace.tcl``, and are free again for legalization and detailed
placement. Their places are listed below.

============================  ================================================
Cells                         Place during global placement
============================  ================================================
Stream output registers       in the row of the ``m_axis_*`` pin they drive
                              through its port buffer, in three lanes 2.5, 4.0
                              and 5.5 um in from the east edge
Isolation register            south strip under the channel between slices 2
(``u_p23_ctrl.isolate``)      and 3, second row
Isolation clamps of slices    outside the slice's edge at the pin that drives
2 and 3 (340)                 the clamp, two, three or four rows out in turn
============================  ================================================

The stream output registers are held because, placed freely, 169 of them
went into the band in run A1, and their outputs ran down the 10 um strip
east of the peer SRAMs to the pins, which overflowed global routing. Held
at their pins, their wires from the builder fan out over the SRAMs, and
global routing passed in run A2.

The isolation register is held near its ready clamps, the loads with the
tightest budget (380 ps to ``ev2_ready`` and ``ev3_ready``). Placed freely
in run A3 it landed 214 um from them and missed setup by 2.2 ps. Run T6,
with the register held, closed setup at +3.8 ps after routing. Run T7 also
holds the clamps (below), and signed off at +24.4 ps.

The clamps and the nets from the slice pins into them are kept from repair,
so the wire from a slice pin to its clamp cannot be buffered. Each clamp is
therefore held at its pin, which keeps that wire short and the clamp on the
always-on rows outside the switched region. The rows alternate so that
neighbouring clamps do not pile up.

4 Spare cells
==============================================================================

Both levels carry spare cells for a later fix that changes metal and vias
only. They enter in the layout flow, not in the RTL: sign-off's equiv, rtl
and structure checks take them as logic that reaches no output and need no
entry for them (run R1), so the RTL stays frozen and every spare is found by
its name. ``flow/common/spares.tcl`` places them after placement repair, in
clusters of the cells listed below, all of threshold R. The kit has no 2:1
mux, so AO22x1 with a spare inverter stands in for one. The plain flops take
a synchronous reset through a spare gate, as the design's own flops do.

=================  ============================  =====  =========================
Type               Cell                          Count  Use
=================  ============================  =====  =========================
``dff``            DFFHQNx1                      2      register bit
``dffsr``          DFFASRHQNx1                   1      reset synchronizer stage
``inv``, ``invx``  INVx1, INVx2                  2, 1
``buf``, ``bufx``  BUFx2, BUFx4                  1, 1
``nand``, ``nor``  NAND2x1, NOR2x1               1, 1
``and``, ``or``    AND2x2, OR2x2                 1, 1
``xor``            XOR2x2                        1
``mux``            AO22x1                        1      2:1 mux with an inverter
``ao``             AO21x1                        1
``aoi``, ``oai``   AOI22x1, OAI22x1              1, 1
``tielo``          TIELOx1                       1      every input but set and
                                                        reset, clock included
``tiehi``          TIEHIx1                       1      set and reset of DFFASRHQN
=================  ============================  =====  =========================

Each region's logic is found by its module names (the event strip by the
cells on the event ports' nets). A cluster goes on a grid of the region's
pitch wherever the region's cells are not already within half a pitch of
one, into the free space nearest the grid point, with every other cell held
in place. The spares are placed FIRM, so later legalization leaves them, and
every spare but the flops is kept from repair at once; the flops are kept
once the clock tree is built, because the tree builder stops at a kept flop.
Their outputs are open, no clock reaches them, and they are left out of the
scan chains. Every spare name starts with ``spare_`` and then the region.
The regions of run R2 are listed below with the distance from any of the
region's cells to the nearest spare of each type, counted in x plus y.

=================  =====  ========  ========  ====================  ===========
Region             Pitch  Clusters  Spares    Worst distance        Supply
=================  =====  ========  ========  ====================  ===========
Slice logic        28 um  12        228       28.4 um (limit 36)    slice VDD
Top event strip    32 um  9         171       17.3 um (limit 40)    VDD
Top band           32 um  8         152       28.8 um (limit 40)    VDD
Top builder        32 um  11        209       28.3 um (limit 40)    VDD
Top register       32 um  1         19        28.4 um (limit 40)    VDD
fabric
Top power          32 um  0         0         23.5 um (limit 40)    VDD
controller
=================  =====  ========  ========  ====================  ===========

The power controller's 21 cells lie within reach of the strip's and band's
clusters. A slice has 228 spares (1.3% of its cells), so slices 2 and 3
carry theirs on VDD_P23, and the top has 551 (1.7%), all in always-on rows
outside region P23. The floorplan check counts the spares by type and
region and checks the distance, the tie connections, the open outputs and
the supply, and failed on a top layout with the band's spares removed.

5 SRAM clock gates
==============================================================================

Each SRAM wrapper clocks its macro through a clock gate whose enable is the
SRAM's chip enable and whose test enable is ``scan_en`` (release 1.5). The
tree builder would give the gates a macro tree of their own, clocked well
ahead of the registers, so their clock pins are taken off before the tree is
built. Each gate is then placed beside the leaf buffer nearest its SRAM's
clock pin, sized up to drive the wire to the SRAM alone, and fed from the
tree the number of buffers above that leaf that the level's settings give.
The gate's delay stands in for the leaf buffer's, so the SRAM is clocked
that many buffers ahead of the leaf's registers.

===========  ============  ====  ===============================================
Level        Gate          Lead  Reason
===========  ============  ====  ===============================================
Slice        ICGx3         2     The SRAM's inputs need 50 ps of hold and the
                                 write record register stands beside them. Fed
                                 beside the leaf, the gates left 258 hold
                                 buffers on write data and address; two
                                 buffers ahead, 7.
Top          ICGx5         1     The register fabric's writes reach the lookup
                                 SRAMs over some 400 um. Two buffers ahead, the
                                 write data missed setup by 14 ps at global
                                 route.
===========  ============  ====  ===============================================
