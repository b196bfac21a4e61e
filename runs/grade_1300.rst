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

3 Sign-off
==============================================================================

The grade's whole sign-off runs on the layouts of G4 (slice) and G5 (top),
and again in the clean run V11-SO, which built them byte for byte, gave
SIGNOFF PASS, ``cfe_slice_1300`` with 29 checks passed and
``cfe_top_1300`` with 30, in ``func``, ``func_p23off`` and ``shift`` at
SS, TT and FF. Each recorded its figures (``--record``), so its record
check had nothing to judge. The figures are listed below beside release
1.5's (V9-SO) and the standard grade of this release, which rebuilt
release 1.5's layouts to the same figures.

==================================  ============  ============  ============  ============
Figure                              Slice 1,190   Slice 1,300   Top 1,190     Top 1,300
==================================  ============  ============  ============  ============
Core period                         840 ps        769 ps        840 ps        769 ps
Setup at SS                         +42.2 ps      +39.8 ps      +42.4 ps      +48.3 ps
Setup margin                        42 ps         38.5 ps       42 ps         38.5 ps
Hold at FF                          +6.0 ps       +5.5 ps       +5.0 ps       +5.2 ps
Hold at SS                          +26.7 ps      +22.2 ps      +16.6 ps      +20.4 ps
Workload power                      33.23 mW      34.72 mW      167.56 mW     174.98 mW
Power goal                          34.2 mW       37.4 mW       179.0 mW      188.5 mW
Static drop, worst rail             0.27%         0.29%         1.33%         1.38%
Leakage at SS                       48.5 uW       64.6 uW       181.6 uW      240.0 uW
Cells, spares apart                 17,508        17,581        31,636        32,990
Synthesized cells                   14,708        14,617        20,700        20,831
Wire                                106,090 um    109,580 um    407,340 um    400,550 um
Top clock skew at SS                --            --            16.3 ps       28.9 ps
SLVT share, routed                  1.4%          2.3%          5.1%          5.1%
Utilization at floorplan            54.03%        54.08%        54.14%        54.22%
==================================  ============  ============  ============  ============

The faster grade's power is 4.5% above the standard grade's at both
levels, against 9.2% for the clock ratio alone, because most of the block's
power is the SRAMs' specified share, which does not scale with the clock.
The top's drop reads VDD 1.38%, VDD_P23 1.38% and VSS 1.22% at the
workload's power.

The hand-off of V11-SO (``make handoff``) reads the top's drop at the
grade's peak, one event every two 769 ps cycles in every slice, at VDD
1.05%, VDD_P23 1.35% and VSS 1.18%, and at 1.25 times that peak at 1.32%,
1.69% and 1.48%, against the top's share of 2.5% (1.30%, 1.61% and 1.42%
in the standard grade). Its activity run takes the workload at 769 ps (a
window of 600 cycles over 461.4 ns).

4 Synchronizers
==============================================================================

4.1 Resolution
------------------------------------------------------------------------------

Each synchronizer has two stages. The resolution time of each first stage
at SS, the period less its clock-to-output and the second stage's setup,
is listed below from ``make sync-resolution`` on G5's top with its
sign-off parasitics at SS. Slack is that of the path between the stages,
with its wire, logic, skew and uncertainty.

==========================================  =====  ======  =====  =====  ==========  =====
First stage                                 Clock  Period  t_co   t_su   Resolution  Slack
==========================================  =====  ======  =====  =====  ==========  =====
``u_core_reset_sync.stage1``                clk    769     85.9   18.9   664.2       610.6
``u_p23_ctrl.u_off_req_sync.stage1``        clk    769     94.9   43.9   630.2       320.5
``u_p23_ctrl.u_pwr_ok_sync.stage1``         clk    769     99.5   37.8   631.7       548.8
``u_reg_bridge.u_ahb_run_sync.stage1``      clk    769     98.4   33.3   637.3       583.5
``u_reg_bridge.u_req_sync.stage1``          clk    769     96.0   34.5   638.5       590.7
``u_ahb_reset_sync.stage1``                 hclk   1,333   91.1   25.0   1,216.9     1,158.0
``u_reg_bridge.u_ack_sync.stage1``          hclk   1,333   93.4   36.7   1,202.9     1,133.0
``u_reg_bridge.u_core_down_sync.stage1``    hclk   1,333   93.1   36.4   1,203.5     1,135.0
``u_reg_bridge.u_core_pin_sync.stage1``     hclk   1,333   92.0   36.2   1,204.8     1,137.0
``u_reg_bridge.u_core_run_sync.stage1``     hclk   1,333   92.8   36.2   1,204.0     1,136.0
==========================================  =====  ======  =====  =====  ==========  =====

Times are in ps. The faster clock takes 71 ps from the resolution time of
each ``clk`` synchronizer, which keeps 630 ps or more. The kit gives no
metastability time constant. For a time constant of 10 ps, a generous
figure for a 7 nm flop, even the 320 ps of slack left between the stages
of ``u_off_req_sync`` gives a mean time between failures of
e^32 / (T0 x 1.3 GHz x f_data) with T0 of 100 ps, over 10^8 s at a million
data edges a second, and the power controller's request changes a few
times a second at most. Two stages therefore still suffice. The first
stage of ``u_off_req_sync`` drives the second through its synchronous
reset gate and three repair buffers (230 ps), which the flow put there for
the stage's load; that is listed as a weakness in the README.

4.2 Links and stage spacing
------------------------------------------------------------------------------

A synchronizer's link runs from its first stage's output to its second
stage's data pin. ``make sync-resolution`` times each link at SS on the
sign-off parasitics, clock-to-output excluded and every wire and cell on
the link included, and gives the distance between the stages from the
final DEF, Manhattan between the cells' lower left corners. It finds the
synchronizers from the instances of ``cfe_sync`` and ``cfe_reset_sync`` in
each level's RTL and from the wrapper's own registers. The slice holds no
synchronizer, and its netlist holds no flop named as a stage. A wrapper
without its stages, an unparsed line or a stage missing from the DEF fails
the report (``make sync-resolution-selftest`` shows three such inputs
failing).

The top's links in the layouts of V11-SO, release 1.6, are listed below
for both grades.

==========================================  =====  ===============  =====  ========  ============================  =====  ========
Synchronizer                                Clock  Cells at 840 ps  Link   Distance  Cells at 769 ps               Link   Distance
==========================================  =====  ===============  =====  ========  ============================  =====  ========
``u_core_reset_sync``                       clk    INVx1            51.3   13.12     INVx1                         22.0   4.27
``u_p23_ctrl.u_off_req_sync``               clk    NOR2x1, BUFx2    184.9  70.96     BUFx2, NOR2x1, BUFx2, BUFx3   232.4  102.01
``u_p23_ctrl.u_pwr_ok_sync``                clk    NOR2x1, BUFx2    153.1  69.28     NOR2x1                        38.9   10.15
``u_reg_bridge.u_ahb_run_sync``             clk    NAND2x1          28.3   1.19      NAND2x1                       28.4   0.81
``u_reg_bridge.u_req_sync``                 clk    NOR2x1           23.1   1.08      NOR2x1                        22.6   0.65
``u_ahb_reset_sync``                        hclk   INVx1            18.6   0.70      INVx1                         18.7   0.59
``u_reg_bridge.u_ack_sync``                 hclk   NOR2x1           23.4   0.65      NOR2x1                        24.1   1.35
``u_reg_bridge.u_core_down_sync``           hclk   NAND2x1          30.1   1.62      NAND2x1                       28.9   0.54
``u_reg_bridge.u_core_pin_sync``            hclk   NAND2x1          29.4   1.13      NAND2x1                       27.1   1.03
``u_reg_bridge.u_core_run_sync``            hclk   NAND2x1          28.3   1.40      NAND2x1                       27.9   1.84
==========================================  =====  ===============  =====  ========  ============================  =====  ========

Link delays are in ps and distances in um. The cells are listed in link
order. A reset synchronizer's link holds the inverter behind its first
stage, whose flop has only an inverted output, and a ``cfe_sync`` link its
synchronous reset gate. Eight synchronizers keep their stages within
13.2 um in both grades with nothing else on the link. The two of the power
controller do not: in the standard grade their stages lie 69 to 71 um
apart with a repair buffer on each link, and in the 1,300 MHz grade the
stages of ``u_off_req_sync`` lie 102 um apart with three repair buffers
around the gate. That 230 ps link (232.4 ps above) is the longest of the
released layouts and is listed as a weakness of the released 2:1 layouts,
beside the 185 ps and 153 ps links of the standard grade. The resolution
times of Section 4.1 still hold, but a production layout keeps every
synchronizer's stages side by side, with nothing on the link but its gate.

4.3 Stages side by side
------------------------------------------------------------------------------

The layout procs of ``flow/common/sync_stages.tcl`` find the synchronizers
as the report does, keep each link's nets, its stages and its gate from
repair with a don't-touch, and put each synchronizer's cells abutting in
one row at its first stage after global placement, on the site grid and
clear of macros and fixed cells, for detailed placement to legalize. No
stage calls them, so no released layout changes.

They were tried on copies of V11-SO's standard top. From its global
placement (``3_1_gplace``) the trial ran the placement stage's repair and
legalization without the scan stitch, and then the global-route stage's
repair on global-route wires with ideal clocks. The distances are listed
below beside the released placement (``3_3_place``) in um.

==========================================  ========  ==============  =================
Synchronizer                                Released  Trial, placed   Trial, after route
==========================================  ========  ==============  =================
``u_core_reset_sync``                       13.12     1.57            1.40
``u_p23_ctrl.u_off_req_sync``               70.96     1.89            1.89
``u_p23_ctrl.u_pwr_ok_sync``                69.28     1.67            1.67
``u_reg_bridge.u_ahb_run_sync``             1.19      1.67            1.67
``u_reg_bridge.u_req_sync``                 1.08      1.67            1.67
``u_ahb_reset_sync``                        0.70      1.57            1.57
``u_reg_bridge.u_ack_sync``                 0.65      1.67            1.67
``u_reg_bridge.u_core_down_sync``           1.62      1.62            1.62
``u_reg_bridge.u_core_pin_sync``            1.13      1.67            1.67
``u_reg_bridge.u_core_run_sync``            1.40      1.67            1.67
==========================================  ========  ==============  =================

A distance of 1.67 um is a stage's width and its gate's, the three cells
abutting. Legalization moved two gates into the next row: the inverter of
``u_core_reset_sync``, whose stages then abut, and the gate of
``u_core_down_sync``, whose stages stand five sites apart. The bridge's
synchronizers, already close, end slightly farther apart because the gate
now sits between the stages. The global-route repair buffered both
power-controller links of the released placement (a BUFx5 and a BUFx2), as
V11-SO's own global-route stage had, and those of the trial placed without
the procs. With the procs it put nothing on any link, even where the links
were held and not moved.

The trial did not stitch the scan chains, build the clock tree, route or
run the ECO stage, so hold on the abutting links, the first stage's scan
connection and sign-off of such a layout were not checked.

5 Flat timing and level correlation
==============================================================================

Flat timing of G4 and G5 (``make top-flat-timing``, both netlists with
their sign-off parasitics, coupling kept) read the setup and hold slacks
below at SS and FF.

===============  ==========  =========
Mode             Setup, SS   Hold, FF
===============  ==========  =========
``func``         +31.5 ps    +5.2 ps
``func_p23off``  +36.9 ps    +5.2 ps
``shift``        +845.2 ps   +5.2 ps
===============  ==========  =========

The level correlation (``make level-correlation``) set each slice pin
group's reading by the view beside the flat reading. In ``func`` the event
inputs and the ready outputs differed by 16.6 and 17.4 ps in setup, and by
5.4 and 5.1 ps in hold, where the standard grade's differ by 3.8 and 4.5
ps. Both readings count the port budgets from the mean clock arrival over
the registers that they see, and the flat reading takes in the slices'
flops, whose clock arrives about 17 ps after the top's at SS in this grade
(its reference pin is a flop of slice 2, against a top register in the
top's sign-off). Input and output budgets move that far in opposite
directions. The four rows are listed as known differences of the grade
(``flow/top/level_differences_1300.tsv``), beside the standard grade's
three rows of bounds from unclocked ports. The first clean run, V10-SO,
was stopped once the working tree's own checks had found them.

The same reference moves the stream's ready input. Flat timing reads 194
endpoints under 38.5 ps at SS in ``func``, every one from
``m_axis_tready`` to the stream buffer's output registers, the worst at
+31.5 ps, where the top's sign-off reads +48.3 ps for the top and no
endpoint under the margin. In ``func_p23off`` the same paths read +36.9 ps
at worst, since fewer slice flops move the mean. They are listed in the level correlation's
report and stand as a weakness in the README. No flat endpoint is under
5 ps of hold.

6 Left open
==============================================================================

- The stream ready's 194 endpoints under 38.5 ps in flat timing (Section 5)
  were not repaired. A repair would aim the top's ECO stage at the flat
  reference, or register ``m_axis_tready``, and needs a new build of the
  top.
- The top's timed placement follows the slice's views (Section 2.3). No
  attempt at the placement itself was made, since the ECO stage closed
  every top it reached.
- The synchronizers' metastability time constant is not in the kit, so
  the stage count rests on an assumed value (Section 4).
- The power controller's synchronizers keep their stages 69 to 71 um
  apart in the standard grade, and those of ``u_off_req_sync`` 102 um
  apart at 1,300 MHz, with repair buffers on the links (230 ps of link in
  ``u_off_req_sync``, Section 4.2). The procs that place stages side by
  side were tried on a copy of the standard top's placement only, and no
  layout is built with them (Section 4.3).
- No RTL change was needed, so the design review table has no new row for
  the grade.
