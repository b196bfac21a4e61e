==============================================================================
Noatak-CFE ECO Stage and the Stream Path
==============================================================================

Both levels have an ECO stage (``eco``, database ``5_3_eco``) between
detailed routing and fill. It extracts the routed layout, times each mode in
a session of its own with one corner loaded (setup at SS, hold at FF), and
repairs every endpoint below the margin by sizing and buffering, with the
clamps, the slices' clock delay buffers, the spares and the port buffers
kept. Only the changed cells are legalized and only their nets rerouted,
and the layout is extracted and timed again, for at most three passes. Its
change list is ``reports/5_3_eco.changes.tsv`` and its summary
``reports/5_3_eco.rpt``. With nothing below the margin the database is a copy
of the routed one.

1 Margins
==============================================================================

The margins are set in each level's ``settings.tcl`` and listed below.

=================  ===========  ==================================================
Setting            Value        Reason
=================  ===========  ==================================================
Setup margin       42 ps        5% of the 840 ps period at SS, the usual guard band
                                for a block of this kind
Hold margin, top   5 ps         the clock-tree stage's own hold margin
Hold margin,       6 ps         flat timing reads hold inside a slice up to 6 ps
slice                           worse than the slice alone
Passes             3            the third pass of run E1 found nothing left
=================  ===========  ==================================================

2 The stream path
==============================================================================

The worst setup path of run V1-SO, +24.4 ps, runs from ``m_axis_tready``
through the skid buffer's select into the 439 stream output registers
(``u_pkt_build.u_axis_out.gen_bit[*].gen_held.output_bit``). The outline
record (Section 4) put the cause in a capture clock 58 ps before the mean
arrival and named a clock ECO as the next change. A timing session on the
sign-off command's own parasitics of the V1 layout (func, SS) shows that this
reading was wrong. The figures are listed below.

=============================================  ==============
Quantity (func, SS)                            Value
=============================================  ==============
Mean clock arrival of the top's registers      454.5 ps
Reference register of the port budgets         454.5 ps
Stream output registers, mean (439)            452.2 ps
Stream output registers, earliest and latest   446.2, 457.6 ps
Worst register (``gen_bit[102]``)              456.8 ps
Reference arrival, late (launch of input)      484.9 ps
Worst register arrival, early (capture)        427.1 ps
=============================================  ==============

The registers are clocked at the mean already, as the tree stage measures
too (every leaf of them within 6.7 ps of the mean at placement). The 58 ps
is the 5% early and late derate on both clock paths: the input's budget
counts from the reference register's late arrival, and the capture takes the
register's early one. No placement of the registers' clock takes that back,
because any latency given to them is lost again in hold. Hold into them at
FF is +27.4 ps (+19.7 ps into ``packet_sent``) behind three hold buffers
(94 ps at SS), and the paths out of them reach only the stream ports with
194.7 ps to spare.

The clock ECO was therefore not made, neither on the routed database nor in
the tree stage. The path is repaired by the ECO stage like any other:
sizing, and buffers that split the skid select's fan-out of 439 bits.

3 Run E1
==============================================================================

Run E1 is the ECO stage on the routed layouts of V1 (before spares), timed by
the sign-off command's slack checks before and after. Its figures are listed
below.

=====================================  ==============  ==============
Figure                                 Before (V1-SO)  After (E1)
=====================================  ==============  ==============
Top setup at SS, sign-off              +24.4 ps        +44.2 ps
Top endpoints below 42 ps, sign-off    90              0
Top hold at FF, sign-off               +9.1 ps         +9.1 ps
Top changes (buffers, moves)           --              81 (78, 3)
Slice setup at SS, sign-off            +45.1 ps        +45.8 ps
Slice changes                          --              1 buffer
Router violations after the ECO        --              0
=====================================  ==============  ==============

The stream path after the ECO, from the sign-off report:

.. code-block:: text

   0.4849  u_fb_ingress.gen_queue[3].u_queue.link_data[101]/CLK (reference)
   0.9049  input external delay
   0.9559  input574/Y (BUFx6f)           port buffer
   1.0175  remap5755/Y (OR2x2)           skid select
   1.0705  rebuffer3565/Y (BUFx3)        fan-out 2, was 5
   1.0930  rebuffer5750/Y (BUFx3)        fan-out 3, was 18
   1.1769  output_bit D
   1.2210  required
   0.0442  slack (MET)

4 The stage's timing against sign-off
==============================================================================

The stage's sessions use the flow's extraction and the layout tool's timer,
and they read differently from sign-off in two ways. Register and input
paths read 4 to 5 ps worse, so the stage buffered one slice endpoint that
sign-off passes and still lists 6 to 8 top endpoints at 40.3 to 41.7 ps that
sign-off puts at 44.2 ps or more. Outputs whose budget counts from the
reference register read about 52 ps worse (``ev2_ready``: +3.2 ps in the
stage, +55.4 ps at sign-off), because the layout tool takes the reference's
early arrival for the required time of an output where sign-off takes its
late one, and because it picks another reference register. The stage
therefore errs on the safe side. The worst of those outputs runs through
the isolation register, the clamps and a port buffer, all kept, so the
``func`` sessions made no repair and the shared paths were repaired in the
``func_p23off`` sessions.

5 Run R1
==============================================================================

Run R1 is the release 1.1 build, with spares at both levels and the ECO
stage in the flow. The stage's readings and the sign-off figures of the same
layouts (whole runs R1-SO) are listed below.

===========================================  ==========  ==========
Figure                                       Slice       Top
===========================================  ==========  ==========
Stage setup at SS, before and after          41.0, 42.0  33.6, 39.1
Endpoints below 42 ps, before and after      2, 1        24, 2
Passes run                                   2           2
Changes                                      2           35
Router violations after the ECO              0           0
Sign-off setup at SS                         +44.4 ps    +38.0 ps
Sign-off endpoints below 42 ps               0           10
Sign-off hold at FF                          +7.8 ps     +8.0 ps
===========================================  ==========  ==========

6 What the stage leaves below its margin
==============================================================================

Ten stream output registers keep +38.0 to +41.9 ps of setup at sign-off in
``func`` at SS, under the 42 ps margin, while the stage reads two of them
below it (+39.1 ps), since its reference register and extraction differ from
sign-off's (Section 4). The worst is ``gen_bit[59]``, and its path
in R1-SO runs from ``m_axis_tready`` through the port buffer, the skid
select and an AO32 into the register, with four hold buffers on it (two
after the select and two at the register's D pin, about 30 ps each at SS).
The second pass found nothing more that sizing or buffering could take, so
the stage stopped. Hold at FF into these registers needs some of that delay,
because the input's budget counts from the reference register's early
arrival and the capture takes the register's late one.

In run E2 the stage took out a hold buffer on such a path wherever hold at
FF kept its margin plus 3 ps without it. The resizer's own buffer removal
refused every one of them (RSZ-0097), and a removal done in the database
stopped on a buffer that the session held (ODB-0370). E2 was dropped, and
the ten endpoints stay on the pending list with their figures.

7 Run R2
==============================================================================

Run R2 is the release 1.2 build: the slice one site narrower and the top in
its new outline (Top Outline at 54% Starting Utilization). The stage's
readings and the sign-off figures of the same layouts (whole runs R2-SO)
are listed below.

===========================================  ==========  ==========
Figure                                       Slice       Top
===========================================  ==========  ==========
Stage setup at SS, before and after          20.3, 31.0  -2.6, -2.6
Endpoints below 42 ps, before and after      82, 20      367, 367
Passes run                                   2           1, taken back
Changes                                      61          0
Sign-off setup at SS                         +34.5 ps    +13.5 ps
Sign-off endpoints below 42 ps               4           221
Sign-off hold at FF                          +6.6 ps     +9.8 ps
===========================================  ==========  ==========

At the top the stage's first pass made the layout worse. The design repair
before the timing repair put buffers on six nets that cross the 2048x39
SRAM, to sharpen their edges over the block, and legalization piled them
up beside it, so the register behind one of them lost time. Each further
pass added more on the same net, and three passes took setup at SS from
-2.6 to -82.3 ps in the stage's own timing. The timing repair itself made no
change: every step it tried gained less than it cost, also with the price of
area lowered (``area_per_period`` 20), because the paths below the margin
are the ones below. The stage now takes back a pass that leaves any worst
slack lower or more endpoints below a margin, and on R2 it keeps the routed
database unchanged.

The sign-off endpoints below 42 ps come from ``make eco-margin``, which
reads the whole sign-off runs and lists every setup endpoint of ``func`` at
SS below the margin. At the top they are 198 stream output registers behind
``m_axis_tready`` (+18.4 ps and up), eleven bits of the register fabric's
read data (+13.5 ps and up, from ``access_addr`` through the read decoder),
four pins of the 2048x39 SRAM, one of the 256x64 SRAM and seven other
registers of the packet builder. In the slice they
are four registers of the accumulator's adder chains (+34.5 to +41.5 ps).

Two things differ from run B2 of the outline record, whose top met +52.0 ps
on the slice of release 1.1. The clock tree of R2 clocks the stream output
registers at the registers' mean arrival, where B2's clocked them about
34 ps after it. On the fabric's worst read path the launch and capture
clocks part 254 ps down the tree, so sign-off's late and early derates set
them 56 ps apart, 26 ps after the credit for the common part. The slice's
one-site change moved every placement of the top, so neither follows from
the outline.

8 Run C1: stream registers clocked later
==============================================================================

In run C1 the tree stage put a delay buffer in front of the stream output
registers on each of their 39 leaf nets, so that their mean arrival came
40.8 ps after the registers' mean. At sign-off the ``m_axis_tready`` input
had +85.5 ps of hold at SS and +43.6 ps at FF, and the stream outputs
+172 ps of setup, so the move looked affordable. The tree stage's hold
repair, however, timed against its own reference register, then put seven
hold buffers on the ``m_axis_tready`` fan-out, and sign-off read +13.0 ps
with 259 endpoints below 42 ps. C1 was dropped, and R2 is built without it.

9 Not done
==============================================================================

Run E1 wrote no new slice views, so its top was timed against the V1 slice.
Sign-off's equivalence, DRC, LVS and antenna checks were not run on E1; R1's
whole sign-off runs passed them.

10 Release 1.3
==============================================================================

In release 1.3 the stage extracts each database as sign-off does and takes
its readings in the sign-off timer, one mode and corner a session; the
repairs still run in the layout tool on the same parasitics. Before sizing
and buffering, it takes hold buffers off the paths under the margin where
hold keeps its margin without them, and then swaps threshold voltage on
those paths. The stage's readings in Sections 4 to 7 are those of the
stage before this change; its readings now equal sign-off's on the same
layout. The
runs, figures and causes are in Noatak-CFE Margin and Clock Tree, Release
1.3, and the stage's slack beside sign-off's in Noatak-CFE ECO Stage
against Sign-off, Release 1.3.
