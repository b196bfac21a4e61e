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
