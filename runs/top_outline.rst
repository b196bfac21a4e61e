==============================================================================
Top Outline at the Starting Utilization
==============================================================================

The top was 357.48 x 178.74 um (63,896 um2) through run T4, with its own
cells and SRAMs at 43.8% after placement. The outline goal in the locked
limits is at most 59,800 um2, which is the top's own area at 54% plus the
four slices and the keep-out. Three layouts were tried at the goal, each
judged at placement and global route, and the third routed clean. With the
isolation register and the clamps held near their loads it became run T7,
the layout now built by the flow.

1 Measurement of run T4
==============================================================================

The routed T4 top was measured with ``scripts/crossings.py``, which counts
the nets whose horizontal wires cross a vertical cut, by layer, and traces
each through buffers and logic to the registers, ports and SRAMs at its
ends. The band's planned height came from an estimate of 800 wires across
its east end. The count below shows that the band carried fewer wires than
planned, and that most of them belonged to the packet builder, which had
spilled out of the builder column into the band, rather than to the record
links.

.. code-block:: text

   cut x = 299.0 um, y = 149.31 to 178.74 um: 758 nets       (band's east end)
   by layer: M2 166, M4 378, M6 230
      221  u_pkt_build -> port, u_pkt_build
       93  u_pkt_build -> u_pkt_build
       57  u_reg_fabric -> port, u_pkt_build, u_reg_fabric

   cut x = 313.0 um, y = 0.0 to 178.74 um: 781 nets          (over the 2048x39 SRAM)
   by layer: M2 96, M4 181, M6 507
      137  u_pkt_build -> port, u_pkt_build
      112  u_pkt_build -> port

The band needs 610 of its wires on M4 and M6, which at 75% of their tracks
is 22.3 um. The 2048x39 SRAM is 166.6 um tall, so it forms a wall between
the band and the column's east part. Everything that the band sends east
must cross it on M6 over the SRAM or in the rows above it, and about 250 of
the crossing nets were the stream outputs, which ran from builder logic in
the band to the pins on the east edge.

2 Attempts
==============================================================================

Every attempt keeps the slice of run S3-SO (70.146 x 146.07 um). The die is
now sized from the top's own cell area, so that the outline follows the
netlist: the synthesized cells times 1.26 (the growth to placement in run
T2) plus the SRAMs, at a utilization of 54.5%, plus four slices and the
keep-out, at 2:1, rounded down to whole rows. For the current netlist this
gives 345.6 x 172.8 um (59,719.7 um2). The clamps kept since run T5 add
about 100 um2 of cells, so 54% itself would give 59,953 um2, above the
goal. Channels between the slices carry no cells and no straps of their
own, and drop from 5.4 to 2.16 um, which leaves the column 56.4 um wide
against its least 52.49 um. The band gets 23.49 um.

2.1 A1: die at the goal, narrow channels
------------------------------------------------------------------------------

Placement reached 54.7% and +26.8 ps of setup at SS with ideal clocks.
Global routing failed with overflow at the column's north-east corner, east
of the 256x128 SRAM:

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
     up to 142% near (336.3, 159.6) um.
   [WARNING GRT-1285] 736 nets must cross the edge of the area from (334.6, 151.6)
     to (345.6, 172.8) um, but at these settings the router counts 700 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put most of it on vertical edges in x = 330 to
345 um, y = 150 to 172 um, which is the 10 um strip between the peer SRAMs
and the east edge. Of the 439 stream output registers, 169 were placed in
the band at x = 260 to 320 um, so their outputs ran down that strip to pins
spread from 49 to 171 um.

2.2 A2: stream output registers at their pins
------------------------------------------------------------------------------

Each register that drives a stream output through its port buffer is held
beside its pin during global placement (``flow/top/gplace.tcl``), and is
free again for legalization and repair. The clamps' scan outputs, which
port buffering skipped because the clamps are kept from repair, get their
buffers by hand. Global routing passed with 5% of the die over 115% and no
gcell edge short of tracks, at -4.0 ps setup (SS) and +9.8 ps hold (FF).
Detailed routing did not converge: it stayed at 72 violations (64 of them
M6 spacing) from its eleventh pass, all in x = 300 to 320 um, y = 150 to
172 um, above the 2048x39 SRAM and in the top of the lookup channel. The
run was stopped after seven minutes.

.. code-block:: text

   Number of violations: 6096 3362 3249 2449 2435 521 352 361 322 349 72 72 72 72 72 72

2.3 A3: peer SRAMs on the keep-out
------------------------------------------------------------------------------

The peer SRAMs now stand on the keep-out instead of against the north edge,
so that the column's north end has about 10 um of free rows over the full
column width, and the wires that cross the 2048x39 SRAM's wall at the band
can spread out east at once instead of entering the crowded top of the
lookup channel. Global routing passed with no congestion warning at
+13.1 ps (SS) and +6.8 ps hold (FF). Detailed routing converged to zero
violations in seven passes. The routed layout missed setup by 2.2 ps on
``ev2_ready`` and ``ev3_ready``: the isolation register of the power
sequencer was placed 214 um from the ready clamps under slices 2 and 3, and
the path to the port has a budget of 380 ps.

The isolation register is therefore held in the south strip between slices
2 and 3 during global placement, since its ready clamps carry the tightest
budget of its loads. That run (A3 with the register held) is run T6.

.. code-block:: text

   Number of violations: 3247 900 467 164 100 0 0

The same cuts in run T6 show the crossing reduced by a third, and the stream
outputs nearly gone from it:

.. code-block:: text

   cut x = 288.5 um, y = 149.0 to 172.8 um: 503 nets        (band's east end)
   by layer: M2 136, M4 248, M6 131
   cut x = 300.5 um, y = 0.0 to 172.8 um: 533 nets          (over the 2048x39 SRAM)
   by layer: M2 51, M4 99, M6 384
       31  u_pkt_build -> port, u_pkt_build

3 Results
==============================================================================

The figures of each attempt are given below. Setup is the clk group at SS
and hold the clk group at FF, both from the flow's own reports in ps.

=======  ===============  ==============  =========  =========  ============  =====
Run      Die (um)         Utilization     GRT setup  GRT hold   Routed setup  DRC
=======  ===============  ==============  =========  =========  ============  =====
T4       357.48 x 178.74  43.8%           --         --         +9.9 (SO)     0
A1       345.60 x 172.80  54.7%           overflow   --         --            --
A2       345.60 x 172.80  54.7%           -4.0       +9.8       stopped       72
A3       345.60 x 172.80  54.7%           +13.1      +6.8       -2.2          0
T6       345.60 x 172.80  54.7%           -18.9      +10.5      +3.8          0
T7       345.60 x 172.80  54.5%           +0.8       --         +2.6          0
=======  ===============  ==============  =========  =========  ============  =====

The utilization is that of the placed layout, from the floorplan check. The
routed T6 layout holds 4,660.4 um2 of cells and 5,493.7 um2 of SRAM, 56.9%
of the top's own area, and T7 4,765.1 um2 of cells, 57.5%. Setup after routing moves against global routing by
up to 23 ps either way in these runs, so the last margin is taken at
sign-off. The pictures are ``top_outline_a1.png`` (A1 after the clock tree),
``top_outline_a2.png`` (A2 after global routing) and ``top_outline_a3.png``
(T6 routed), drawn by ``make top-picture`` from the DEF of each.

4 Sign-off of the new outline
==============================================================================

The slack and electrical checks of the sign-off command on T6 (run T6-SO)
passed setup at +16.5 ps and hold at +10.3 ps, but failed the slew limit at
122 pins at SS:

.. code-block:: text

   fail slew/func/SS: 122 pins over; worst gen_isolation[3].gen_clamp[71].u_clamp.u_and/A
     0.5011 ns (at most 0.32), u_slice3/fb_data[105] 0.3306 ns (at most 0.15)

The wire from a slice's output pin to its clamp is kept from buffering, so
that each pin drives exactly one clamp, and the placer had put some clamps
tens of microns away from their pins. In run T7 every clamp is held just
outside the slice's edge at its pin during global placement, in three rows
that alternate outwards. T7 routed clean with +2.6 ps of setup in the
flow's own report, and its whole sign-off run T7-SO passed every check but
faults: setup +24.4 ps, hold +9.1 ps, and the outline goal at 59,719.7 um2. The faults
check failed because the run was stopped in the clean copy of the power-off
simulation, which had not finished after 25 minutes on 8 simulator threads;
the simulator now keeps 4 threads, on which the same run takes under five
minutes.

The worst setup path of T7-SO is the same as that of T4-SO (+9.9 ps): from
``m_axis_tready`` into a stream output register, through the skid buffer's
select. It is listed below, with the clock tree left out.

.. code-block:: text

   0.4851  clock arrival at the register whose mean the port budget counts from
   0.9051  input external delay (420 ps)
   0.9374  hold11395/Y (BUFx2)           hold repair
   0.9565  input574/Y (BUFx6f)           port buffer
   0.9863  hold12396/Y (BUFx2)           hold repair
   1.0195  remap5755/Y (OR2x2)           skid select
   1.0534  hold6263/Y (BUFx2)            hold repair
   1.1463  fan-out of 5, 18 and 12       to 439 bits
   1.1964  _34034_/Y (AO32x1)            output register D
   1.2669  capture clock, 58 ps before the mean arrival
   0.0244  slack (MET)

Three things limit it. The port budget counts from the mean clock arrival
of the top's registers, and the stream registers at the east edge are
clocked 58 ps before that mean. Hold repair at FF put three buffers on the
input (94 ps), because the same input has a minimum delay of 0. And one
input selects 439 bits. In T4 the output registers were spread through the
band and the column, and the fan-out tree was longer; holding them at their
pins gave the 14.5 ps between T4-SO and T7-SO. The next layout would give
the stream registers' leaf clocks the latency of the mean arrival, which
takes the 58 ps back for setup and lets hold repair drop most of the input
buffers. It is not done, since the path meets timing with margin.

5 Not done
==============================================================================

The slice was not reshaped, since narrowing the channels gave the column
its room without it. The record links were not merged along the band: the
measurement showed that the links are a minority of the band's wires.
