==============================================================================
Noatak-CFE Run Table
==============================================================================

Every layout run that decided something is listed below, with the stage it
reached and its figures at that stage. Slack is in ps at the corner named,
area is the level's standard-cell and SRAM area in um2, and a dash marks a
figure that the run did not produce. Each run has a record of its own in this
folder where one is named.

========  ==========  =======  ==========  ====  =========  ========  ===  ======  ================================
Run       Level       Stage    WNS SS      TNS   Hold (FF)  Overflow  DRC  Area    Record
========  ==========  =======  ==========  ====  =========  ========  ===  ======  ================================
S1        cfe_slice   routed   +18.7       0     +8.4       0         0    5,400   slice_first_pass.rst
S2        cfe_slice   routed   +29.3       0     +8.0       0         0    5,404   slice_first_pass.rst
S2-SO     cfe_slice   signoff  +32.2       0     +7.7       --        0    5,368   slice_first_pass.rst
S3-SO     cfe_slice   signoff  +45.1       0     +7.3       0         0    5,666   slice_signoff.rst
T1        cfe_top     placed   +49.9       0     -10.4      --        --   8,570   top_early_ir.rst
T2        cfe_top     routed   +18.3       0     +8.0       0         0    10,136  top_first_pass.rst
T2-SO     cfe_top     signoff  +30.1       0     +8.2       --        0    10,136  top_first_pass.rst
T3        cfe_top     routed   +28.4       0     +10.7      0         0    10,132  top_signoff.rst
T3-SO     cfe_top     signoff  +51.0       0     +8.2       --        0    10,132  top_signoff.rst
T4-SO     cfe_top     signoff  +9.9        0     +10.0      --        0    10,102  top_signoff.rst
A1        cfe_top     grt      +26.8 (pl)  --    --         6% >115%  --   9,748   top_outline.rst
A2        cfe_top     route    -4.0 (grt)  --    +9.8       0         72   9,748   top_outline.rst
A3        cfe_top     routed   -2.2        --    +7.6       0         0    --      top_outline.rst
T6        cfe_top     routed   +3.8        --    +10.5      0         0    10,154  top_outline.rst
T6-SO     cfe_top     signoff  +16.5       --    +10.3      --        --   10,154  top_outline.rst
T7        cfe_top     routed   +2.6        --    +10.1      0         0    10,259  top_outline.rst
T7-SO     cfe_top     signoff  +24.4       0     +9.1       --        0    10,259  top_outline.rst
V1-SO     cfe_slice   signoff  +45.1       0     +7.3       --        0    5,666   release.rst
V1-SO     cfe_top     signoff  +24.4       0     +9.1       --        0    10,259  release.rst
E1        cfe_top     signoff  +44.2       0     +9.1       --        0    --      eco.rst
E2        cfe_top     eco      stopped     --    --         --        --   --      eco.rst
R1-SO     cfe_slice   signoff  +44.4       0     +7.8       --        0    5,694   eco.rst
R1-SO     cfe_top     signoff  +38.0       0     +8.0       --        0    10,381  eco.rst
V2-SO     cfe_slice   signoff  +44.4       0     +7.8       --        0    5,694   release.rst
V2-SO     cfe_top     signoff  +38.0       0     +8.0       --        0    10,381  release.rst
B1        cfe_top     grt      +45.6 (pl)  --    +6.5 (ct)  1,464     --   --      top_outline_54.rst
B2        cfe_top     routed   +47.0       0     +11.4      0         0    10,301  top_outline_54.rst
B2-SO     cfe_top     signoff  +52.0       0     +6.8       --        0    10,301  top_outline_54.rst
C1        cfe_top     signoff  +13.0       0     +9.6       --        --   --      eco.rst
R2-SO     cfe_slice   signoff  +34.5       0     +6.6       --        0    5,712   eco.rst
R2-SO     cfe_top     signoff  +13.5       0     +9.8       --        0    10,426  eco.rst
A1-SO     cfe_top     signoff  +40.6       --    --         --        --   --      margin.rst
S1-SO     cfe_slice   signoff  +42.8       0     +6.6       --        --   --      margin.rst
A2        cfe_top     grt      -14.2(grt)  --    +8.6       276       --   --      margin.rst
A2-SO     cfe_top     signoff  +44.2       0     +8.4       --        --   --      margin.rst
S2-SO     cfe_slice   signoff  +43.9       0     +7.9       --        --   --      margin.rst
A3        cfe_top     eco      -0.6 (eco)  --    --         167       --   --      margin.rst
V4-SO     cfe_slice   signoff  +42.8       0     +6.6       0         0    5,706   release.rst
V4-SO     cfe_top     signoff  +44.2       0     +8.4       232       0    10,520  release.rst
V5-SO     cfe_slice   signoff  +42.8       0     +6.6       0         0    5,706   release.rst
V5-SO     cfe_top     signoff  +44.2       0     +8.4       232       0    10,520  release.rst
V6-SO     cfe_slice   signoff  +42.8       0     +6.6       0         0    5,706   release.rst
V6-SO     cfe_top     signoff  +44.2       0     +8.4       --        0    10,520  scan_eco.rst
PR0       cfe_slice   signoff  +42.8       0     +6.6       0         0    5,706   power.rst
PR0       cfe_top     signoff  +44.2       0     +8.4       --        0    10,520  power.rst
V7-A      cfe_slice   signoff  +43.4       0     +6.2       --        0    5,638   power.rst
V7-A      cfe_top     signoff  --          --    -1.0       --        0    --      power.rst
V7-B      cfe_slice   signoff  +42.9       0     +6.2       --        0    5,638   power.rst
V7-C      cfe_slice   signoff  +50.7       0     +6.1       --        0    5,638   power.rst
V7-C      cfe_top     signoff  +32.5       0     +3.6       --        0    10,370  power.rst
V7-X      cfe_top     eco      -95.7       --    +5.2       --        0    --      power.rst
V7-SO     cfe_slice   signoff  +42.9       0     +6.2       --        0    5,638   release.rst
V7-SO     cfe_top     signoff  +40.2       0     +5.1       --        0    10,310  release.rst
V7-SO3    cfe_slice   signoff  +42.9       0     +6.2       --        0    5,638   release.rst
V7-SO3    cfe_top     signoff  +40.2       0     +5.1       --        0    10,310  release.rst
V8-A      cfe_top     eco      +45.0       --    +5.1       --        --   --      power.rst
V8-B      cfe_top     eco      +45.1       --    +5.1       --        --   --      power.rst
V8-SO     cfe_slice   signoff  +42.9       0     +6.2       --        0    5,638   release.rst
V8-SO     cfe_top     signoff  +45.1       0     +5.1       --        0    10,300  release.rst
V9-A      cfe_top     eco      +42.2       --    +2.9       --        --   --      power.rst
V9-B      cfe_top     eco      +42.2       --    +2.9       --        --   --      power.rst
V9-C      cfe_slice   eco      +42.2       --    +6.0       --        --   5,626   power.rst
V9-C      cfe_top     eco      +42.4       --    +5.0       --        --   10,289  power.rst
V9-SO     cfe_slice   signoff  +42.2       0     +6.0       --        0    5,626   release.rst
V9-SO     cfe_top     signoff  +42.4       0     +5.0       --        0    10,289  release.rst
G0        slice 1300  signoff  -28.3       --    +6.0       --        --   5,626   grade_1300.rst
G0        top 1300    signoff  -28.6       --    +5.0       --        --   10,289  grade_1300.rst
G1        slice 1300  eco      +38.5       --    +6.5       --        --   --      grade_1300.rst
G2        slice 1300  signoff  +37.8       0     +4.95      --        0    --      grade_1300.rst
G2        top 1300    grt      -82.7       --    --         --        --   --      grade_1300.rst
G3        slice 1300  eco      +38.0       --    +5.6       --        --   --      grade_1300.rst
G3        top 1300    eco      +39.7       --    +5.5       --        --   --      grade_1300.rst
G4        slice 1300  signoff  +39.8       0     +5.5       --        0    5,652   grade_1300.rst
G5        top 1300    signoff  +48.3       0     +5.2       --        0    10,486  grade_1300.rst
V11-SO    cfe_slice   signoff  +42.2       0     +6.0       --        0    5,626   release.rst
V11-SO    cfe_top     signoff  +42.4       0     +5.0       --        0    10,289  release.rst
V11-SO    slice 1300  signoff  +39.8       0     +5.5       --        0    5,652   release.rst
V11-SO    top 1300    signoff  +48.3       0     +5.2       --        0    10,486  release.rst
========  ==========  =======  ==========  ====  =========  ========  ===  ======  ================================

S1 is the square slice of the first floorplan (98.55 x 98.82 um). S2 is the
same netlist drawn 2.15 times as tall as wide (68.58 x 142.83 um), which lets
the top's 2:1 die shrink. S2-SO is the whole sign-off run of S2. S3-SO is the
slice at TRACKER_DEPTH 12 signed off whole (SIGNOFF PASS). T1 is the first
top placement with ideal clocks, before hold repair. T2 is the top routed
around the slice of S3-SO (70.146 x 146.07 um), and T2-SO its sign-off of
timing and layout. T3 is the top rebuilt from the committed RTL with the
slices' clock pins balanced against the top's registers, and T3-SO its whole
sign-off, which failed only on gatesim, an RTL assertion.

RTL freeze was declared at commit 23799b5, after runs S3-SO and T3-SO. One
RTL change followed it, with the reason from T3-SO's gatesim failure: the
slice reset registers of the top are now cleared by the core reset at once
(commit 5f949fc). Run T4 rebuilds the top with it, and its whole sign-off
T4-SO gave SIGNOFF PASS.

A second RTL change, for the scan patterns that the isolation register hid,
lets the clamps pass while ``scan_en`` is high (commit 537e3d0). A1 to A3
are the three layouts tried at the outline goal, and T6 is A3 with the
isolation register held beside its ready clamps, the layout that the flow
now builds. A1 and A2 stopped where their figures end (pl: at placement,
grt: at global routing). T6-SO ran only the slack and electrical checks,
which failed on the slew at the clamps. T7 holds every clamp at its slice
pin, and its whole sign-off T7-SO passed every check but faults (Section 4
of its record). V1-SO is ``make signoff`` in a fresh clone at commit
7396cf7, which gave SIGNOFF PASS at both levels with every own check
passing, followed by the release runs of both levels.

Release 1.1 adds spare cells and the ECO stage. E1 is the ECO stage on the
routed layouts of V1, timed by sign-off's slack checks. E2 tried taking hold
buffers out of the paths that the stage leaves below its margin, and stopped
in the stage on a held buffer. R1 is the release build with spares at both
levels and the ECO stage, and R1-SO its whole sign-off runs, which recorded
``runs/signoff.csv``. V2-SO is ``make signoff`` in a fresh clone at commit
952e525, release 1.1, which gave SIGNOFF PASS at both levels with every own
check passing.

Release 1.2 gives the top the outline of the 54% starting utilization. B1
and B2 are the two outlines tried, B1 stopped with global-routing overflow
(gcells over capacity in the overflow column; pl: placement, ct: clock
tree), and B2, on the slice of release 1.1, routed clean and passed
sign-off's layout and timing checks in B2-SO. R2 is the release 1.2 build,
B2's outline with the slice one site narrower, and R2-SO its whole sign-off
runs, which recorded ``runs/signoff.csv``. C1 clocked the stream output
registers later and was dropped.

Release 1.3 recovers the setup margin (Noatak-CFE Margin and Clock Tree,
Release 1.3). A1-SO, S1-SO, A2-SO and S2-SO ran sign-off's slack, clocks,
electrical and parasitics checks only; their hold is at FF. A1 hung the
slices on level-2 nets of the top's tree and was built on an earlier
machine, whose folders are lost. S1 is the slice with the ECO stage's
threshold-voltage step and hold-buffer removal, and A2 the top on S1 with
the slices hung on the clock root; A2's global-route figure is the layout
tool's own reading. S2 picked the slice's port reference on the stages'
wires, and A3, the top on S2, stopped in the ECO stage at -0.6 ps in the
stage's sign-off reading; both were dropped, and release 1.3 builds S1 and
A2. V4-SO is
``make signoff`` in a fresh clone of commit 8c8066b, which failed only the
top's record check on the new setup slack, and V5-SO the same at commit
ce35479 after the figures were recorded, release 1.3; both build S1 and A2
byte for byte. V6-SO is ``make signoff`` in a fresh clone of commit
dec5acc, release 1.4: the same slice and base top, byte for byte, and the
scan ECO on that top, signed off as ``cfe_top_eco`` (Noatak-CFE Scan Output
ECO, Release 1.4).

PR0 is ``make signoff`` in a fresh clone of commit dec5acc on this
machine, the baseline of release 1.5, byte for byte V6-SO's top. V7-A to
V7-C are sign-off runs of the working tree during release 1.5 (Noatak-CFE
Power and Area, Release 1.5, Section 2), and V7-X the first clean run of
commit 3b645b9, stopped after the top's ECO stage.

V7-SO is ``make signoff`` in a fresh clone of commit 5a606ac, and V7-SO3 of
commit 319d371 (its layouts byte for byte V7-SO's; V7-SO2 was stopped).
V8-A and V8-B built the top on V7-SO's slice with the event ready gates'
reset branch, V8-B also with the recovery's hold guard; their figures are
the ECO stage's readings in the sign-off timer after its repair passes, and
V8-SO is ``make signoff`` of commit 17f9bfa. V9-A to V9-C built both levels
on release 1.4's pins, with the ECO's pass changes of Noatak-CFE Power and
Area, Release 1.5, Section 2.11, and V9-SO is ``make signoff`` of commit
bea3d02, release 1.5.

G0 is sign-off's timing of release 1.5's layouts (V9-SO) at the 1,300 MHz
grade's clock, with nothing rebuilt. G1 to G5 are the faster grade's
builds in the working tree (Noatak-CFE 1,300 MHz Speed Grade, Release 1.6,
Section 2): G2's top stopped in its ECO stage on a flow error, and G4 and
G5 are the layouts that release 1.6 signs off. V10-SO, ``make signoff`` of
commit 2948b55 in a fresh clone, built all four layouts byte for byte as
the working tree's and was stopped in its standard top's sign-off, once
the working tree's own checks had found the faster grade's level
correlation failing (Noatak-CFE 1,300 MHz Speed Grade, Release 1.6,
Section 5). V11-SO is ``make signoff`` of release 1.6 in a fresh clone.
