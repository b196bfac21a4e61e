==============================================================================
Noatak-CFE Top Floorplan
==============================================================================

The top level ``cfe_top`` is a rectangle twice as wide as it is high. The
four slices stand in one row along the south edge, slice 0 at the west end,
with a strip of top rows under them for the event port buffers, the event
holds and the ready clamps of slices 2 and 3. A band of top rows runs across
the north side of the slices and carries the record links and the register
bus east to the builder. The builder column fills the east edge from south
to north, and the process monitor's keep-out sits in its south-east corner.
The layout is made by ``flow/top/floorplan.tcl``, which takes every size
below from the views and the settings in ``flow/top/settings.tcl``.

1 Outline arithmetic
==============================================================================

1.1 Heights
------------------------------------------------------------------------------

The band's height follows from the wires that cross its east end. Up to 800
wires cross there: four record links of 131 wires, the register bus with its
table port (about 84), and the 192 bits of source address and UDP port. They
use the horizontal layers M4 (pitch 0.048 um) and M6 (pitch 0.064 um) at 75%
of their tracks, and M2 stays with the band's own cells.

.. code-block:: text

   tracks per um  = 1 / 0.048 + 1 / 0.064           = 36.46
   band height    = 800 / (0.75 x 36.46)            = 29.26 um -> 109 rows = 29.43 um

The die's height is the larger of the slice stack and the return-path SRAM
with its halo, rounded up to a row (0.27 um).

.. code-block:: text

   slice stack    = strip + slice height + band     = 3.24 + h + 29.43 um
   SRAM stack     = 166.60 + 1.08                   = 167.68 um

1.2 Widths
------------------------------------------------------------------------------

The slice row takes four slices and four channels of 5.4 um: three between
the slices and one between slice 3 and the builder column. The channels
carry only supply straps and hold no rows. The builder column must hold, from
west to east, the 2048x39 SRAM (20.33 um, mirrored so that its pins face
east) west of the keep-out's 30 um, and the lookup channel (8.1 um) with the
two peer SRAMs (16.72 um) east of it. Its least width is therefore set by
the keep-out.

.. code-block:: text

   column, least  = 1.08 + 20.33 + 1.08 + 30.00     = 52.49 um
   column, area   = (builder cells / 0.54 + 5,493.7 + 900) / die height

The builder's own cells (``u_fb_ingress``, ``u_lookup``, ``u_pkt_build``,
``u_icrc``, ``u_axis_out``) take 1,116 um2 after synthesis, which gives
36.3 um, so the least width binds. The die is then the least height at
which twice the height holds the slice row and the column.
1.3 Results
------------------------------------------------------------------------------

The outline follows the slice's own outline. The figures for the square
slice of the first top floorplan (run T1) and for the tall slice now written
by the slice flow (run T2, slice 70.146 x 146.07 um) are given below.

==========================  ====================  ====================
Figure                      T1, 97.902 x 98.28    T2, 70.146 x 146.07
==========================  ====================  ====================
Slice row (um)              413.21                296.95
Die height (um)             233.01                178.74
Die width (um)              466.02                357.48
Band height (um)            131.49                29.43
Builder column (um)         52.81                 55.30
Keep-out (um)               30 x 30               30 x 30
Top area (um2)              69,200.1              22,011.1
Top cells and SRAMs (um2)   3,076.0 + 5,493.7     4,642.6 + 5,493.7
Utilization                 12.4%                 46.1%
==========================  ====================  ====================

With the square slice the SRAM's height no longer binds. The die grows
until it is wide enough for the row, and the band takes all the height left
over, four and a half times what its wires need. The tall slice keeps the
band at its track-count height, and the die is set by the slice stack
(178.74 um, against 167.68 um for the SRAM stack). The column is then wider
than its least width, because twice the die height must hold the row.

The slices start on multiples of 0.432 um, where site edges meet the M5
tracks that their pins are on, so the channels are 5.45 um wide. The
peer SRAMs start on multiples of 2.16 um, where rows meet the M4 tracks.

1.4 Utilization
------------------------------------------------------------------------------

The top's utilization is its own standard cells and SRAMs over its own area,
which is the die less the slice footprints and the keep-out. The target of
54% cannot be met in a 2:1 die with one row of slices, because the
2048x39 SRAM, the slice row and the band fix the height and the row fixes
the width. The T2 figure is after routing, with port buffers, scan, the
clock tree and repair (43.8% after placement). It is reported by
``scripts/check_floorplan.py`` with this arithmetic.

2 Power grid and bumps
==============================================================================

2.1 Bump map
------------------------------------------------------------------------------

The bumps form one array at a 50 um pitch with 16 um pads. The nets
alternate along both rows and columns, so every rail has a bump within
about 71 um of any point, and the builder column has ground bumps too. A
power bump over the switched region (slices 2 and 3, the channel between
them and half of each channel beside them) carries VDD_P23, any other VDD.
The array is shifted from the west edge in 0.5 um steps until no pad
straddles a region edge, taking the shift with the most bumps and then the
one nearest the centre. In run T2 this gives 7 x 4 bumps: 10 VDD, 4 VDD_P23
and 14 VSS. The map is written to ``build/top/bumps.csv``.

2.2 Grid
------------------------------------------------------------------------------

The layers of the grid are listed below.

=====  ==========================  ==============================================
Layer  Straps                      Use
=====  ==========================  ==============================================
M1-M2  rails                       standard cells
M5-M6  0.12 and 0.288 um, 4.32 um  standard cells; M6 meets the slices' pins
M7     0.544 um, 4.32 um           over every slice, joined to its M6 pins
M8     0.9 um, 2.892 um            mesh of power and ground in turn
M9     2.0 um, 6.298 um            mesh under the bump pads, the feed layer
=====  ==========================  ==============================================

M8 and M9 carry no signals, so they are full meshes. Every pad covers two or
three 2 um straps of its own net, and the feed points lie on those straps at
three heights across the pad. These points are the sources of the sign-off
drop analysis. ``make top-power-sources`` writes them into
``signoff/cfe_top.toml`` from the bump map and the routed M9 straps, and
``make top-check`` fails when the configuration no longer matches the
layout. The M8 and M9 pitches are fitted to the
switched region, so that a gap lies on each of its edges and no strap is cut
there. The region's grid is built with a ground net of its own, which is
then moved onto VSS and joined to the core's ground by a piece of M8 or M9
across each region edge on every ground line.

2.3 Early static IR drop
------------------------------------------------------------------------------

The grid is analyzed on the placed top. The SRAMs draw their specified power
(9 mW for each 256x128, two in each slice, 6 mW for the 2048x39 and 5 mW
for the 256x64). The standard cells draw what their typical Liberty gives at
0.2 transitions per cycle on every net: 14.5 mW in each slice, estimated on
the slice's routed layout, and 18.3 mW in the top. M8 and M9 are taken at
0.4 ohm a square, as sign-off takes them. The limit at the top is 2.0% of
0.70 V on each rail. The results are given below, and the run record is
``runs/top_early_ir.rst``.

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
