==============================================================================
Slice Sign-off
==============================================================================

Run S3 took the slice at TRACKER_DEPTH 12 from RTL to GDS and signed it off
whole in ``func``, ``func_p23off`` and ``shift`` at SS, TT and FF. The
verdict was SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable (the record row was written by this
run). The lines that decide it are these::

   PASS  slack        54 of 54 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cfe_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

1 Changes since the first pass
==============================================================================

The first whole run (S2) failed on gatesim, structure and record. The
testbench now judges outputs only after the first clock edge in reset and
leaves ``scan_out`` out of the reset-value checks, since layout stitches the
chains. The reserved record bits and unused register write bits are listed
as allowed constants and unread inputs. ``MIN_INTERVAL`` was narrowed to 14
bits and ``STATUS`` bit 1 became EMPTY, and the tracker depth was raised from
8 to 12, the depth nearest the cell estimate.

2 Results
==============================================================================

The figures of S2 and S3 are listed below.

==================================  ============  ============
Figure                              S2            S3
==================================  ============  ============
Synthesized cells                   13,267        14,712
Die (um)                            68.6 x 142.8  70.1 x 146.1
Setup slack, worst mode and corner  +32.2 ps      +45.1 ps
Hold slack, worst                   +7.7 ps       +7.3 ps
Clock skew                          26 ps         29 ps
Clock slew at TT (limit 60 ps)      55.0 ps       56.2 ps
Static IR drop (share 0.4%)         0.26%         0.28%
Workload power                      35.0 mW       36.0 mW
Utilization after routing           60.7%         61.2%
Line and branch coverage            100%          100%
Mutants caught, all and control     96.7, 90%     96.7, 90%
==================================  ============  ============

Power and IR rest on the SRAMs' typical view and the specified 9 mW per
SRAM, so both are estimates.

3 Open points
==============================================================================

Three mutants survive. Two change the order in which tracker slots are
taken (a wrap to slot 1 instead of 0, or a wrap condition inverted), and one
holds the S2 valid bit of the history capture at 1. With twelve slots and at
most four in use, no order of slots changes an output, and the history
capture is qualified downstream, so no test can catch them. They are listed
as weaknesses, not removed. The hold slack of 7.3 ps is within the 4 to 6 ps
that flat timing is known to lose against a block run alone, so the top's
flat timing must confirm it. Clock slew at TT leaves 3.8 ps of margin.
