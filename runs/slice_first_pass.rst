==============================================================================
Slice First Pass
==============================================================================

The slice (``cfe_slice``) was taken from RTL to GDS and views at full size,
with TRACKER_DEPTH 8, in runs S1 and S2, and run S2 was signed off whole.
Synthesis gave 13,267 cells (3,846 registers), about half of the 26,000 that
the block specification estimates. The tracker depth moves the count by
under 2,000 cells over its range, so the level stays below the estimate and
nothing was added to reach it.

1 Floorplan
==============================================================================

Run S1 drew a square core of 8,900 um2 (54% starting utilization of 1,997 um2
of cells and 2,809 um2 of SRAMs). The top's floorplan showed that a square
slice forces a 466 x 233 um die, because four slices in a row then leave a
north band four times taller than its wires need. Run S2 draws the same core
2.15 times as tall as wide (64.26 x 138.51 um), which puts four slices and
the builder column in a die near 356 x 178 um. The SRAMs stand against the
west and east edges with their pins facing inward, and the logic fills the
channel between them and the rows above and below.

2 Results
==============================================================================

The figures of both runs are listed below, in ps, at the slow corner with OCV
and uncertainty for setup and at the fast corner for hold.

==============================  ========  ========
Figure                          S1        S2
==============================  ========  ========
Placed setup WNS (ideal clock)  +45.4     +38.4
Routed setup WNS, flow          +18.7     +29.3
Routed hold WNS (FF), flow      +8.4      +8.0
Router DRC markers              0         0
Final cells (no taps or fill)   16,298    16,371
Utilization after routing       61%       61%
==============================  ========  ========

3 Sign-off of S2
==============================================================================

The whole run (all three modes, SS, TT and FF) ended SIGNOFF FAIL with 26
checks passed and three failed. The lines that decide it are these::

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload: ... ERROR: at 0.420 ns: cycle 0: ev_ready high
   FAIL  structure    4 of 6 items passed
         fail constant_output: 16 constant outputs not listed ... fb_data[48] ...
   ERROR record       runs/signoff.csv has no row for cfe_slice

Setup slack was +32.2 ps (SS), hold +7.7 ps (FF), clock skew 26 ps, clock
slew 55.0 ps against the 60 ps limit, static IR drop 0.26% against the
slice's 0.4% share, and power 35.0 mW on the workload (24.9 mW of it in the
two SRAMs, an estimate because their view is typical only).

The gate-level runs start from random flop values, and the testbench checked
``ev_ready`` in the first half cycle, before the first clock edge in reset
could clear it. The testbench must judge outputs only after reset has acted.
The 16 constant outputs are bits 48 to 63 of both record beats, which are
reserved, and the unread inputs are reserved event bits and register write
bits that no register holds. Both are now listed with their reasons in the
sign-off configuration. The record row is written once the level passes.

4 Not checked
==============================================================================

The scan shift simulation, the four-state reset simulation and flat timing
with the top were not run on S2. LVS passed against the database, with the
SRAMs as black boxes.
