==============================================================================
Noatak-CFE Margin and Clock Tree, Release 1.3
==============================================================================

Release 1.2 (run V3-SO) signed off with +13.5 ps of setup at the top and
+34.5 ps at the slice, 221 top and 4 slice endpoints under the ECO stage's
margin of 42 ps, and a top clock skew of 72.8 ps. This record gives the
causes found, the changes made at each, the attempts at both levels and
their figures, and what stays open. Slack is sign-off's at SS in ``func``
unless a reading of the layout tool is named. Runs are named as in the
Noatak-CFE Run Table.

1 Attempts
==============================================================================

Each level was built at most three times in this release, and each attempt
was judged at the tree and at global route. A1, S1, A2 and S2 were timed by
sign-off's slack, clocks, electrical and parasitics checks on the routed
layout; S2a and A3 by the ECO stage's readings, which run in the sign-off
timer on sign-off's parasitics (Section 2.1).

=======  =========  ============================================  ===========  ==========  ===========
Run      Level      Change                                        Stage setup  Sign-off    Kept
                                                                  before ECO   setup
=======  =========  ============================================  ===========  ==========  ===========
A1       cfe_top    ECO readings in the sign-off timer; slices    --           +40.6 ps    no
                    hung on level-2 nets of the tree; SRAM
                    buffers beside their leaf
S1       cfe_slice  ECO: threshold voltage first, hold buffers    +24.7 ps     +42.8 ps    yes
                    taken off setup paths
A2       cfe_top    slices on the clock root, trunk delay, the    +35.1 ps     +44.2 ps    yes
                    constraints read on the final tree; on S1
S2a      cfe_slice  port reference picked on the tree's and       +20.7 ps     +41.8 ps    no
                    global route's wires (ECO stage's reading)
S2       cfe_slice  S2a, and the repairs aim 2 ps over the        +20.7 ps     +43.9 ps    no
                    margin
A3       cfe_top    A2's flow with the 2 ps aim, on S2's views    -38.2 ps     --          no
=======  =========  ============================================  ===========  ==========  ===========

A1 was built on an earlier build machine, whose build folders
were lost with it, so it has no picture here. Its sign-off subset read
+40.6 ps at ``u_reg_fabric.slice_rdata_q[127]``, behind four hold buffers
(about 150 ps at SS) that the tree and global-route stages had put there
while sign-off gave that path 224 ps of hold at SS; ``ev3_ready`` read
+43.3 ps, and one endpoint stayed under 42 ps. Its slices hung on level-2
nets of the tree, 200 um from slice 0, which left slice 0's flops 105 ps
after the registers' mean at the tree stage of a trial build. Both led to
the changes of A2 and S1.

A3 is the third attempt at the top. The top's flow is A2's, but the slice
views of S2 moved every placement, the builder made a shallower tree
(registers' mean 382.7 ps, against 424.7 ps in A2) and the tree
and global-route stages put four hold buffers (126 ps at SS) on
``m_axis_tready``. The ECO stage's first reading put 411 endpoints under
42 ps, 403 of them stream output registers, the worst at -38.2 ps. Its
first pass took out nine hold buffers from setup paths, among them those
four, and left -7.2 ps at ``u_reg_fabric.bus_rdata[14]``; its second
pass left -0.6 ps at ``ev2_ready``, +2.7 ps at ``ev3_ready`` and +5.1 ps at
``u_reg_fabric.bus_rdata[23]``. It was stopped in its third pass and
dropped, and S2 with it, since a slice other than S1 moves the top again.
Release 1.3 therefore builds S1 and A2; its clean run V4-SO gave final DEFs
byte for byte those of S1 and A2. The pictures are ``cfe_top_routed.png``
(A2, final) and ``top_margin_a3.png`` (A3, after the ECO stage's second
pass).

2 The flow's timer against sign-off
==============================================================================

2.1 The ECO stage's readings
------------------------------------------------------------------------------

The ECO stage now extracts each database as sign-off does, in the
sign-off timer's own tool with the kit's via resistance
(``signoff_spef`` in ``flow/common/setup.tcl``), and takes its readings in
that timer from the database's DEF, one mode and corner a session, three
sessions side by side. The readings decide which endpoints are below the
margin, whether a pass is kept, and the slack of every change in
``reports/5_3_eco.changes.tsv``. The repairs themselves run in the layout
tool on the same parasitics. Release 1.2's stage read the top's worst path
26 ps better than sign-off with the layout tool's own extraction, and read
output ports against the reference register's early arrival where sign-off
takes the late one (``ev3_ready`` 27 ps worse).

2.2 Port reference after the tree
------------------------------------------------------------------------------

Sign-off counts port budgets from the register nearest the mean clock
arrival, picked after extraction. At the top, the tree stage now reads the
constraints again once the tree is final and estimated (after the slices'
and the trunk's delay buffers, just before timing repair), and the
global-route stage reads them on the global route's wires; the ECO stage
reads them with sign-off's parasitics. The slice's stages are the subject
of Section 5.

The layout tool's timer still reads port paths differently from sign-off in
the stages before the ECO stage, and A3 shows what that costs: its hold
repair padded ``m_axis_tready`` with 126 ps that sign-off does not ask for.

2.3 Correlation
------------------------------------------------------------------------------

``make correlation`` puts the ECO stage's last reading beside whole
sign-off's on the same layout, for each level's 20 worst setup endpoints at
SS and 10 worst hold endpoints at FF in ``func``, and fails on a difference
over 5 ps or an endpoint that the stage lacks (seen on the cases
``correlation_*.tsv``). On run V4-SO the largest difference is 0.0 ps at
both levels, in setup and in hold; the tables are in Noatak-CFE ECO Stage
against Sign-off, Release 1.3. The stage and sign-off read the same
parasitics in the same timer, so no difference is left to name.

The flat timing check now runs in sta, the sign-off command's timing
engine, instead of the layout tool: on A2's SPEF the layout tool read
``ev3_ready`` at +39.5 ps where sta reads +98.2 ps, and the worst flat setup
at +37.2 ps (on the stream path) where sta reads +42.8 ps; sta's clock skew
over the top's registers (44.5 ps) equals sign-off's ``clock_skew`` figure.

2.4 C1's later stream clock
------------------------------------------------------------------------------

C1 clocked the stream output registers 40.8 ps after the registers' mean.
With the stage's readings in the sign-off timer, the stream path needs no
such move: in A2 the ``m_axis_tready`` endpoints keep +49.2 ps and more.
Sign-off's clocks check holds every register on a port path near the mean
(at ASAP7 within 5% of the period or 30 ps), and A2's ``port_skew`` figure
is already 16.7 ps, so useful skew at the port is bounded by that window.
C1 is not taken up again.

3 The top's clock tree
==============================================================================

3.1 Why the skew doubled in release 1.2
------------------------------------------------------------------------------

Two causes were found in R2's routed tree, read with the project's
``scripts/clock_skew.tcl``:

* Each SRAM's clock buffer was placed at the SRAM's clock pin and fed from
  the nearest leaf-level net. On R2 that put 277 um of routed wire on
  ``clknet_6_12__f`` (57.8 fF, about twice the other level-6 nets), and
  the 380 registers behind it clocked up to 60 ps late. These were the late
  sinks.
* The slices' clock pins, and the clock gates of slices 2 and 3, stayed on
  the tree builder, which sees the slice's own insertion delay (about
  250 ps at SS) behind each and delays every register to meet it. The
  registers' latency then followed where the builder put the clock gates:
  430 ps in R2, 540 ps in a later placement. The fabric's read path
  parted 254 ps down R2's tree, so sign-off's late and early derates set
  its launch and capture 56 ps apart, 26 ps after the credit for the common
  part.

3.2 Changes in the tree stage
------------------------------------------------------------------------------

* Each SRAM's clock buffer stands beside the leaf buffer that it mirrors,
  so the shared net gets only an input pin, and the buffer drives the wire
  to the SRAM alone.
* The slices' clock pins and the clock gates of slices 2 and 3 come off the
  builder; each gate is moved to its slice pin. After the tree each hangs
  on the root's net through a BUFx16f beside the root and a repeater every
  80 um, so a slice takes none of the trunk's delay.
* A slice whose flops still come after the registers' mean delays the
  register tree below the root by trunk buffers (at most four), and one
  that comes early gets the existing delay buffers at its pin.
* The constraints are read again on the final tree before timing repair.

No clock ECO buffer is added after the tree stage.

3.3 Figures
------------------------------------------------------------------------------

=====================================  ==========  ==========  ==========
Figure, top, SS                        R2 (1.2)    A2          A3
=====================================  ==========  ==========  ==========
Registers' mean after the tree         430 ps      424.7 ps    382.7 ps
Slices' flops from that mean           --          -1.2 to     +0.7 to
                                                   +6.1 ps     +4.1 ps
Skew after the tree (estimated)        --          21.5 ps     23.0 ps
Skew routed, project's script          --          45.3 ps     --
Skew, flat timing (top registers)      --          44.5 ps     --
Skew, sign-off ``clock_skew``          72.8 ps     44.5 ps     --
Port registers' spread, sign-off       --          16.7 ps     --
=====================================  ==========  ==========  ==========

The project's script reads the routed database with the layout tool's
extraction (``flow/common/skew.tcl``); the flat timing's figure is over the
top's 5,890 clock sinks (registers and the three SRAMs) and equals that
over those and the slices' 17,192 flops, since the slices' flops lie inside
the top's spread.

3.4 What limits it
------------------------------------------------------------------------------

The aim was release 1.1's 33.9 ps; A2 gives 44.5 ps at sign-off, and it
stays on the pending list (``top_clock_skew_aim``). The tree stage
estimates 21.5 ps, and the difference comes in routing. In A2's routed
tree, registers arrive from 412.3 to 457.6 ps (project's script):

* The latest are the 220 registers and two SRAMs behind
  ``clknet_6_1__f_clk``, a BUFx8 driving 11 leaf buffers and 2 SRAM buffers
  at the north-east edge, where global routing is most congested (the
  gcells over capacity at x = 305 to 315 um, y = 166 to 170 um). The net
  routes with a detour on M6 and M7 below its southernmost load; its delay
  is 58 ps
  estimated and 81 ps routed, with a slew of 92 ps at its far leaves
  (51 ps estimated), and its registers arrive up to 32 ps after the mean.
* The registers behind ``clknet_2_1_0_clk``, a trunk net of about 200 um
  with 93 ps of slew at its far end, arrive up to 18 ps after the mean.
* The earliest are behind ``clkbuf_leaf_200_clk`` at the west edge,
  13 ps before the mean.

Neither the tree builder nor the tree stage sees the detour, which comes
from the signal routing around it. A third attempt at the top was spent on
A3 (Section 1).

4 Paths under the margin
==============================================================================

4.1 Hold buffers on setup paths
------------------------------------------------------------------------------

The tree and global-route stages repair hold in the layout tool's timer on
estimated wires, and left up to four hold buffers on paths that sign-off
gives 200 ps of hold at SS. The ECO stage now takes each hold buffer on a
path under the margin out, one at a time, and keeps the removal only if
both corners' worst hold stays at the hold margin or at the worst it had
before. S1 took out 2, A2 3, A3 9.

4.2 Threshold voltage
------------------------------------------------------------------------------

Before any sizing or buffering the stage swaps cells to a faster threshold
voltage on the paths below the margin only (``repair_timing -sequence
vt_swap``); a swap keeps the footprint and the wires. S1 made 36 swaps and
A2 8.

=====================================  ==========  ==========  ==========  ==========
Figure, final netlists, SS             V3-SO       A2 (S1)     V3-SO       A2
                                       slice       slice       top         top
=====================================  ==========  ==========  ==========  ==========
SLVT cells                             256         257         2,704       2,865
SLVT share of cells                    1.38%       1.39%       8.06%       8.28%
Standard-cell leakage                  52.0 uW     51.2 uW     255.4 uW    282.0 uW
=====================================  ==========  ==========  ==========  ==========

The figures come from ``make leakage``. The top's leakage rose by 26.6 uW,
21.1 uW of it in 161 more SLVT cells, which the layout stages' repairs
chose; the share stays far under the 32% cap.

4.3 The stream path
------------------------------------------------------------------------------

In A2 the 439 stream output registers behind ``m_axis_tready`` keep +49.2 ps
and more at sign-off, 7.2 ps over the margin, behind one hold buffer, the
port buffer, the skid select (an OR2 in SLVT), four buffers and an AO332.
The port was not registered: an AXI4-Stream register slice would add a
cycle to the stream interface, and the tree and the stage's readings lifted
every one of these endpoints over 42 ps. The RTL is unchanged.

4.4 The fabric's read path
------------------------------------------------------------------------------

A2's worst setup endpoint is ``u_reg_fabric.bus_rdata[17]`` at +44.2 ps,
from ``access_addr[8]`` through the read decoder (four AND stages in SLVT)
and seven buffers that the stages' slew and timing repair added (about
290 ps of the path's 724 ps at SS). Launch and capture now share the tree
down to ``clknet_6_4__f_clk``, 392 ps from the root, and the credit for the
common part is 48.2 ps; in R2 they parted 254 ps down. The shared branch is
what the new tree gave, not a grouping the stage asks for, and in A3 the
fabric's read data fell to +5.1 ps (bit 23) after the ECO stage's second
pass. A pipelined read was not made, since the path
meets the margin in the released layout.

4.5 The slice
------------------------------------------------------------------------------

S1's ECO stage took the slice from +24.7 to +42.8 ps (59 endpoints under
42 ps to none) with 36 threshold-voltage swaps and 2 hold buffers removed,
without any new cell, so the slice's synthesized area, outline and pins are
those of release 1.2.

5 The slice's port reference
==============================================================================

The slice's tree stage reads the constraints before any wire, and its
global-route stage keeps the tree stage's pick, so their port budgets count
from a register chosen on arrivals without wires. S2 read them on the
tree's estimated wires and again on the global route's, as the top does,
and aimed the ECO stage's repairs 2 ps over the margin. The aim came from
its first build without it (S2a), whose ECO stage ended with one endpoint,
``u_notify.fb_data_low[29]`` from ``rst_n``, at +41.8 ps in its sign-off
reading: the layout tool's timer read that path at 42.0 ps and so repaired
nothing. S2 signed off at +43.9 ps
with 116 threshold-voltage swaps, but the top on its views (A3) failed, and
no fourth attempt at the top was made, so the change was taken back and
stays on the pending list (``slice_stage_port_reference``). The slice's
worst endpoint at sign-off in S1 is an accumulator register (+42.8 ps);
its port paths were not read apart.

6 Smaller items
==============================================================================

The hand-off's static drop on VDD was 1.75% in release 1.2 where sign-off
gives 1.43%. Both count each SRAM's specified load on top of its Liberty
power (3.3 mW for a 256x128), so the difference is not in the loads: the
hand-off reports the drop at 1.25 times peak, as the block's budget is set,
and sign-off at peak. At peak the hand-off's figure is 1.40%, 0.03 points
under sign-off's. The report now shows both figures and says how
the loads are counted (commit a6895af).

The top's mutant at ``cfe_p23_ctrl.sv`` line 95 is decided by an
equivalence proof that the sign-off command caps at about 26 s of CPU, with
20 s for its first step, whatever ``patience`` or thread count it is given.
On an earlier build machine it was decided in about 6 s in five runs under an
8-thread load, and once, with a model build of 13.4 s, it was not. On this
release's machine it was decided in none of four runs: CI of commits
8c8066b and ce35479 and the clean runs V4-SO and V5-SO, so each counted 27
of 30 top mutants caught, against the bar of 85%, where release 1.2 counted
28. The project can set no limit that decides it, so it is listed as a
weakness in the README and stays a survivor: no test can catch a mutant
that the proof would show to be equivalent.

7 Not done
==============================================================================

* No RTL change was made, so the testbenches, coverage, mutants and the
  reference model are those of release 1.2.
* A1 has no picture and no whole sign-off run. A2, S2 and A3 have sign-off
  subsets only (slack, clocks, electrical, parasitics); V4-SO is the whole
  sign-off of S1 and A2 built from the release commit.
* The 436 hold buffers of A2's ECO stage come from the layout tool's hold
  repair, which reads more hold misses than the stage's own readings (10
  endpoints under the 5 ps margin at FF before the pass). They were not
  taken back.
