==============================================================================
Top Early Static IR Drop
==============================================================================

The first top grid missed the 2.0% share on VDD_P23 (2.33%) and VSS (3.95%)
with the SRAMs alone drawing current. The bump columns alternated power and
ground, so the builder column had one power column and no ground bump, and
slices 2 and 3 had one or two VDD_P23 columns above them. The bump map and
the M8 and M9 straps were redrawn, and every rail now meets the share with
the standard cells' power added.

1 Cause and fix
==============================================================================

The bumps now alternate along rows and columns on the one 50 um array, so
each rail has a bump within about 71 um of every point. Power bumps over the
switched region carry VDD_P23 and all others VDD. The array is shifted until
no 16 um pad straddles an edge of the region.

The checkerboard alone, with a bundle of four 2 um M9 straps of both nets
under each bump column, brought VSS only to 3.54%. Setting the M9 resistance
to zero in the same run gave 1.53% on VSS and 0.92% on VDD_P23, so most of
the drop was lateral spreading on M9. M8 and M9 carry no signals at the top,
so both are now meshes of power and ground straps in turn over the whole
die: 2 um M9 straps at 6.30 um and 0.9 um M8 straps at 2.89 um. Each pad
covers its own net's M9 straps across its width, and the feed points sit on
those straps at three heights across the pad. Each pitch is fitted to the
switched region so that a gap, never a strap, lies on every region edge.

The region's ground is built by the grid generator as a net of its own and
moved onto VSS afterwards, with one M8 or M9 piece across each region edge
on every ground line. Built as VSS directly, the generator rejected the
region's ground as cut off from the core's.

2 Power
==============================================================================

The SRAMs draw their specified power: 9 mW for each 256x128 (two in each
slice), 6 mW for the 2048x39 and 5 mW for the 256x64. The standard cells
were estimated from their typical Liberty with 0.2 transitions per clock
cycle on every net and input, at 1,190 MHz. Each slice's cells were
estimated on the slice's own routed layout and parasitics (14.5 mW), and
each slice is loaded as a fixed 32.5 mW. The top's own cells were estimated
on the placed top (11.6 mW sequential, 6.7 mW combinational).

======================  ==========
Load                    mW
======================  ==========
VDD                     103.0
VDD_P23                 65.0
VSS (all)               168.0
======================  ==========

3 Results
==============================================================================

The worst drop of each rail is given below for each grid. M8 and M9 are
taken at 0.4 ohm a square, as sign-off takes them. The first column has the
SRAMs alone, the others the SRAMs and the standard cells.

==============  ============  ============  ============  ============
Rail            First pass    Checkerboard  Mesh          Mesh
==============  ============  ============  ============  ============
Slice (um)      97.9 x 98.3   97.9 x 98.3   98.6 x 98.8   70.1 x 146.1
Die (um)        466 x 233     466 x 233     469 x 234     357 x 179
VDD             1.39%         1.90%         0.97%         1.26%
VDD_P23         2.33%         2.56%         1.32%         1.26%
VSS             3.95%         3.54%         1.05%         0.98%
==============  ============  ============  ============  ============

The last column is the tall slice now in the flow. Its report reads::

   slice 32.50 mW: SRAMs 18.00, standard cells 14.50 at activity 0.20
   VDD      worst drop   8.84 mV   1.26 %  limit 2.0 %  met    at u_pkt_build.u_axis_out.gen_bit\[347\]...,VDD,M1,349.2450,178.4700
   VDD_P23  worst drop   8.80 mV   1.26 %  limit 2.0 %  met    at u_slice2,VDD,M1,186.2730,75.9040
   VSS      worst drop   6.84 mV   0.98 %  limit 2.0 %  met    at u_slice0,VSS,M1,35.0800,75.5200

The worst VDD point is an output register of the stream in the north-east
corner, farthest from the array's last column. The routed top has no router markers on M8 or M9
with the fitted pitches.

4 Not checked
==============================================================================

The analysis ran on the placed top, before the clock tree, so the tree's
power (a few mW) is not in it. The activity is one assumed figure for every
net, not the workload's, and the slice is a single load spread over its
supply pins rather than its own grid. Sign-off's drop on the workload's
power on the final layout read 1.36% on VDD, 1.24% on VDD_P23 and 1.22% on
VSS (``runs/top_first_pass.rst``).
