==============================================================================
Noatak-CFE 1,300 MHz Speed Grade, Release 1.6
==============================================================================

The 1,300 MHz grade runs the same RTL, outline and pins as the standard
grade with the core clock at 769 ps. Its setup margin is 38.5 ps (5% of the
period) at SS at both levels and in flat timing, its hold margin 5 ps. The
port budgets keep their absolute values (events 380 ps, notifications
420 ps, AHB 530 ps), and the slice's record link and register bus split the
period evenly (384.5 ps). This record starts with release 1.5's layouts read
at the grade's clock, before anything was changed for it.

1 Baseline: release 1.5 read at 769 ps
==============================================================================

1.1 Run
------------------------------------------------------------------------------

Run G0 is sign-off's timing group (``signoff run ... --only timing``) of the
configurations ``cfe_slice_1300`` and ``cfe_top_1300`` on the routed layouts
of run V9-SO (release 1.5, commit bea3d02), copied unchanged into the grade's
build folder. Nothing was rebuilt, so the slice's timing views are those
written at 840 ps. The tables below were written by ``make path-classes``
from G0's reports at SS in func. Each endpoint is put in the class of its
worst path, by the first rule of ``scripts/path_classes.py`` that its start
and end points match. The gap is what the class lacks to the 38.5 ps
margin.

G0 read setup at -28.3 ps in the slice and -28.6 ps at the top, against
+42.2 and +42.4 ps at 840 ps. Hold did not move (+6.0 and +5.0 ps at FF).
The top also failed ``min_period`` on the slices' clock pins by 28.3 ps,
which the slice's view carries from its own worst path.

1.2 Slice
------------------------------------------------------------------------------

The slice's endpoints by class are listed below.

======================  =========  ======  =========  =======
Class                   Endpoints   Under   Worst ps   Gap ps
======================  =========  ======  =========  =======
ingress                       373      11      -28.3     66.8
register bus                  370      30      -27.8     66.3
accumulator                  1952     135      -27.8     66.3
SRAM and forwarding          3915      71      -18.9     57.4
record link                  1605      68      -14.1     52.6
event inputs                  113       8       -0.5     39.0
resets                        424     186        6.7     31.8
scan                            1       0      189.2      0.0
clock gate enables              2       0      386.5      0.0
other                         107       0      533.9      0.0
======================  =========  ======  =========  =======

The slice's classes all lack 53 to 67 ps, so the 71 ps cut from the period
lands evenly on logic that was sized for 840 ps. No SRAM read path is the
worst path of an endpoint, and the SRAM clock gates keep 386 ps. The
events' input class lacks 39 ps, since its budget outside the slice is
absolute.

1.3 Top
------------------------------------------------------------------------------

The top's endpoints by class are listed below.

======================  =========  ======  =========  =======
Class                   Endpoints   Under   Worst ps   Gap ps
======================  =========  ======  =========  =======
lookup                       1068     333      -28.6     67.1
CRC                           576     217      -26.0     64.5
register fabric              1000     109      -25.2     63.7
stream ready                  389     358      -20.3     58.8
record link                  6698     334      -18.3     56.8
resets                        293     150      -18.1     56.6
SRAM read                      59      36      -18.0     56.5
packet build                 2070     153      -17.5     56.0
power control                  21       1        2.1     36.4
clock gate enables              5       2       30.1      8.4
event inputs                  456       0       63.8      0.0
AHB side                      296       0       93.4      0.0
scan                           16       0      163.8      0.0
======================  =========  ======  =========  =======

At the top, the stream's ready input (``m_axis_tready``) sets the load
enable of 389 output and skid registers of the stream buffer. Its 420 ps
budget outside is absolute, so it lost the whole 71 ps, and 358 of its
endpoints fall under the margin. The lookup, CRC and register fabric
classes hold the worst paths, from the register fabric's configuration
registers into the lookup's MAC stage and into the CRC's sums. The event
inputs, the AHB side and the scan inputs keep their margin.

2 Attempts
==============================================================================

2.1 Flow for the grade
------------------------------------------------------------------------------

Both levels run the standard grade's flow from synthesis, with the grade's
constraints (``make GRADE=1300``, build folder ``build/grade_1300``). The
outline of each level is taken from the released LEF, so the faster
netlist, which would have made the slice one site wider at 54%, lands at
54.08% in the slice and 54.22% at the top, against 54.03% and 54.14% in
the standard grade. The difference is the synthesized area (2,233.3 against
2,228.6 um2 in the slice, 3,389.0 against 3,376.7 um2 at the top), well
under a point.

2.2 Slice
------------------------------------------------------------------------------

The slice closed in layout alone, with no RTL change. Its runs are listed
below with the ECO stage's reading at SS (setup) and FF (hold), which for
the slice equals sign-off's where both were read.

=====  =====================================================  ==========  ========
Run    Change                                                 Setup       Hold
=====  =====================================================  ==========  ========
G1     standard flow at 769 ps, outline from the netlist      +38.5       +6.5
G2     released outline; sign-off read                        +37.8       +4.95
G3     ECO price 20% of area per 1% of period, four passes,   +38.0       +5.6
       hold aimed at 8 ps
G4     ECO setup aimed at 40.5 ps                             +39.8       +5.5
=====  =====================================================  ==========  ========

At the standard price the ECO's setup repair stopped short of its aim,
since 1% of the period was worth only 2.8% of area to it, and the event
inputs' hold paths (``ev_data`` to the ingress registers, with 64 ps of
setup room) landed a picosecond under the repair's aim after the route.
The repair stops within a picosecond above its aim and the routed result
lands up to 0.5 ps lower, so G4 aims 2 ps above the margin. These settings
stand in ``flow/slice/settings_1300.tcl`` and leave the standard grade's
slice as it was.

2.3 Top
------------------------------------------------------------------------------

The top's timed placement reads the slice's timing views, and small
changes in them moved it far. On G2's views its global-route stage read
-82.7 ps (the register fabric's read path, 253 um long for 20 um apart,
and the configuration writes into the lookup, 406 um), on G3's -13.5 ps,
and on G4's -35.4 ps. The ECO stage closed each that it reached: on G3's
views +39.7 ps and +5.5 ps, on G4's (run G5) +48.3 ps of setup and +5.2 ps
of hold, after it had moved 7,146 cells to a higher threshold voltage.

G4 first left the top as G3 had built it, because only the floorplan's
hash held the slice views' checksum. Every top stage's hash now holds it,
and G5 placed the top again on G4's views.
