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

The die is sized from the top's own cell area, so that the outline follows
the netlist. The standard cells of the synthesized top (3,376.7 um2) are
scaled by 1.26, the growth that scan, port buffers and repair gave them up
to placement in run T2. The SRAMs (5,493.7 um2) are added, and the sum is
taken at the starting utilization of 54.5%. The four slices and the
30 x 30 um keep-out complete the die area. The die is drawn at 2:1 and
rounded down to whole rows (0.27 um) and sites (0.054 um).

.. code-block:: text

   top cells      = 3,376.7 x 1.26                           = 4,254.6 um2
   top own area   = (4,254.6 + 5,493.7) / 0.545              = 17,886.9 um2
   slices         = 4 x 70.146 x 146.07                      = 40,984.9 um2
   die area       = 17,886.9 + 40,984.9 + 900                = 59,771.8 um2
   die height     = sqrt(59,771.8 / 2) = 172.88 um  -> 640 rows = 172.80 um
   die width      = 2 x 172.80                               = 345.60 um

The die is 345.6 x 172.8 um (59,719.7 um2), within the outline goal of at
most 59,800 um2 in the locked sign-off limits.

1.1 Heights
------------------------------------------------------------------------------

The slices stand on a strip of 12 rows, and the band takes the height left
above them. The band must carry the wires that cross its east end on the
horizontal layers M4 (pitch 0.048 um) and M6 (pitch 0.064 um) at 75% of
their tracks, and M2 stays with the band's own cells. Run T4 counted 610
such wires on M4 and M6. The die must also hold the return-path SRAM with
its halo. The script stops if the band or the SRAM does not fit.

.. code-block:: text

   strip          = 12 x 0.27                                = 3.24 um
   band           = 172.80 - 3.24 - 146.07                   = 23.49 um
   tracks per um  = 1 / 0.048 + 1 / 0.064                    = 36.46
   band, least    = 610 / (0.75 x 36.46)                     = 22.31 um
   SRAM stack     = 166.60 + 1.08                            = 167.68 um

1.2 Widths
------------------------------------------------------------------------------

The slice row takes four slices and four channels of 2.16 um, three between
the slices and one between slice 3 and the builder column. The channels
hold no rows and no cells. The builder column takes the rest of the width.
It must hold the 2048x39 SRAM (20.33 um, mirrored so that its pins face
east) at its west side. East of the SRAM the keep-out needs 30 um, and the
lookup channel (8.1 um) with the peer SRAMs (16.72 um) and their halos needs
26.98 um, so the keep-out sets the column's least width.

.. code-block:: text

   slice row      = 4 x 70.146 + 4 x 2.16                    = 289.22 um
   column         = 345.60 - 289.22                          = 56.38 um
   column, least  = 1.08 + 20.33 + 1.08 + 30.00              = 52.49 um

The slices start on multiples of 0.432 um, where site edges meet the M5
tracks that their pins are on, so the channels between them are 2.43, 2.00
and 2.43 um wide, and slice 3 stands 2.86 um from the 2048x39 SRAM. The
peer SRAMs start on multiples of 2.16 um in y, where rows meet the M4
tracks of their pins. The peer SRAMs stand on the keep-out
instead of against the north edge. This leaves 13.2 um of free rows above
them, where the wires that cross the 2048x39 SRAM from the band can spread
east at once instead of crowding the top of the lookup channel. With the
peer SRAMs against the north edge, detailed routing did not converge in
run A2. The macros are placed as listed below.

====================================  =================  ===============  ======
Instance                              Origin (um)        Size (um)        Orient
====================================  =================  ===============  ======
``u_slice0``                          (0.000, 3.240)     70.146 x 146.07  R0
``u_slice1``                          (72.576, 3.240)    70.146 x 146.07  R0
``u_slice2``                          (144.720, 3.240)   70.146 x 146.07  R0
``u_slice3``                          (217.296, 3.240)   70.146 x 146.07  R0
``u_lookup.u_path_table.u_macro``     (290.304, 0.000)   20.33 x 166.60   MY
``u_lookup.u_mac_table.u_macro``      (318.762, 32.400)  16.72 x 42.00    R0
``u_lookup.u_ip_table.u_macro``       (318.762, 75.600)  16.72 x 84.00    R0
====================================  =================  ===============  ======

1.3 Results
------------------------------------------------------------------------------

The current layout is that of runs T7 and V1-SO. Its figures are given
below beside those of run T2, the layout through run T4, in which an
estimate of 800 band wires set the band and the slice stack set the die.

==========================  ====================  ====================
Figure                      T2                    V1-SO
==========================  ====================  ====================
Die (um)                    357.48 x 178.74       345.60 x 172.80
Die area (um2)              63,896.0              59,719.7
Band height (um)            29.43                 23.49
Channels (um)               5.45                  2.00 to 2.43
Builder column (um)         55.30                 56.38
Keep-out (um)               30 x 30               30 x 30
Top area (um2)              22,011.1              17,834.8
Routed cells and SRAMs      4,642.6 + 5,493.7     4,765.1 + 5,493.7
Utilization, placed         43.8%                 54.5%
Utilization, routed         46.1%                 57.5%
==========================  ====================  ====================

The band of run V1-SO is 1.2 um higher than its wires need, and the column is
3.9 um wider than its least width.

1.4 Utilization
------------------------------------------------------------------------------

Utilization is a level's own standard cells and SRAMs over its own area:
the slice's core, and for the top the die less the slice footprints and the
keep-out (17,834.8 um2 in the current die). Taps and fill are not counted,
and spare cells are. The starting utilization is taken at floorplan, from
the cells and SRAMs of the synthesized netlist over the floorplan's own area.
Because the floorplan stage adds only taps to the netlist, the cells, SRAMs
and area are all read from the floorplan DEF. The figure is also given after
placement, from the placed layout with its spares, and after route.
``make utilization`` prints the three figures for each level and fails when
the starting utilization of either level is below 54%. The figures of the
release 1.1 build (run R1) are listed below.

=========  =================  ============  ==========  ==========
Level      Own area           At floorplan  Placed      Routed
=========  =================  ============  ==========  ==========
Slice      9,330.8 um2 core   54.0%         59.8%       61.0%
Top        17,834.8 um2       49.7%         55.0%       58.2%
=========  =================  ============  ==========  ==========

The slice's core was sized from its synthesized area at 54%. The top's die
was sized from its own placed area at 54.5% (the synthesized area times the
growth of 1.26 measured in run T2), because at 54% the same arithmetic gives
346.14 x 173.07 um (59,906 um2), above the outline goal. At floorplan the
top therefore stands at 49.7%, below the 54% target. A die sized from the
synthesized area at 54% would be 341.5 x 170.8 um and place the top at about
59%, which was not tried.

The floorplan check (``scripts/check_floorplan.py``) judges the starting
utilization in the same way. It fails on the top of run R1 and passes on its
slice. The placed and routed figures of the layouts it reads are reported
beside the starting figure and are not judged. The slice's core of release
1.1, rounded up to whole sites, stood at 53.98% and fails it too.

2 Power grid and bumps
==============================================================================

2.1 Bump map
------------------------------------------------------------------------------

The bumps form one array at a 50 um pitch with 16 um pads. The nets
alternate along both rows and columns, so every rail has a bump within
about 71 um of any point, and the builder column has ground bumps too. A
power bump over the switched region (slices 2 and 3, the channel between
them and half of each channel beside them) carries VDD_P23, any other VDD.
The array is shifted from the west and south edges in 0.5 um steps until no
pad straddles a region edge, taking the shift with the most bumps and then
the one nearest the centre. The region spans x = 143.64 to 288.52 um and
y = 3.24 to 149.31 um in the current die. In run V1-SO this gives 7 x 4 bumps
from (23.0, 11.5) um, which are 10 VDD, 4 VDD_P23 and 14 VSS. The map is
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
M9     2.0 um, 6.300 um            mesh under the bump pads, the feed layer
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
The regions of run R1 are listed below with the distance from any of the
region's cells to the nearest spare of each type, counted in x plus y.

=================  =====  ========  ========  ====================  ===========
Region             Pitch  Clusters  Spares    Worst distance        Supply
=================  =====  ========  ========  ====================  ===========
Slice logic        28 um  12        228       27.7 um (limit 36)    slice VDD
Top event strip    32 um  9         171       17.8 um (limit 40)    VDD
Top band           32 um  8         152       28.7 um (limit 40)    VDD
Top builder        32 um  12        228       31.8 um (limit 40)    VDD
Top register       32 um  1         19        32.4 um (limit 40)    VDD
fabric
Top power          32 um  0         0         23.5 um (limit 40)    VDD
controller
=================  =====  ========  ========  ====================  ===========

The power controller's 21 cells lie within reach of the strip's and band's
clusters. A slice has 228 spares (1.3% of its cells), so slices 2 and 3
carry theirs on VDD_P23, and the top has 570 (1.8%), all in always-on rows
outside region P23. The floorplan check counts the spares by type and
region and checks the distance, the tie connections, the open outputs and
the supply, and failed on a top layout with the band's spares removed.
