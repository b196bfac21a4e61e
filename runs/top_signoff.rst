==============================================================================
Top Sign-off
==============================================================================

Run T3 took the top (``cfe_top``, 20,392 synthesized cells) from the
committed RTL to GDS around the signed-off slice of run S3-SO, with the
slices' clock pins balanced against the top's registers. T3-SO signed it off
whole in ``func``, ``func_p23off`` and ``shift`` at SS, TT and FF, twice on
the same layout. The first run failed on ``gatesim`` and on ``record``, since
``runs/signoff.csv`` had no row for the top, and the second, with
``--record``, wrote that row. The verdict is SIGNOFF FAIL on ``gatesim``
alone, an RTL fault. Every check of logic, timing, layout and the decks
passed. The lines that decide it are these::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       18 of 18 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   FAIL  gatesim      0 of 20 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cfe_top (not signed off): 28 passed; failed: gatesim;
   not applicable: frozen, antenna, rebuilt, faults, record

1 Slice clock pins
==============================================================================

Flat timing of run T2 missed the stream output ``m_axis_tdata[190]`` by
13.4 ps in ``func`` at SS. The tree builder had left the flops of slices 0
and 1 clocking 12 ps ahead of the top's, and those of slices 2 and 3, behind
the power gate's clock gates, 38 ps ahead. Flat, the
mean arrival that the port budgets count from includes the slices' flops,
so every port budget was counted from about 18 ps earlier than at the top
alone.

The tree stage now gives each slice clock pin delay buffers after the tree
and ahead of repair, one at a time, each sized from BUFx2 to BUFx16f, while
that brings the mean latency of the slice's flops nearer the mean of the
top's registers at SS. The latency of the slice's flops is the pin's
arrival plus the view's insertion delay, taken 27% of the way from
``min_clock_tree_path`` to ``max_clock_tree_path`` at the pin's slew, a share
measured by flat timing. One buffer went on each pin (BUFx6f on slices 0
and 1, BUFx16f after the clock gates of slices 2 and 3), and the buffers are
kept from repair.

Run T3 also showed that the port budgets in the layout stages counted from
a register picked before the wires were estimated. After extraction that
register clocked far from the mean, and the stage reports read the stream
outputs 30 ps better than sign-off's order (parasitics, then constraints)
did. The tree, global route and final stages now read the constraints again
once the wires are estimated or extracted.

The mean clock latency of each group of flops is given below in ps, from
flat timing with every seventh flop sampled.

==============  =========  =========  =========  =========
Flops           T2 SS      T3 SS      T2 FF      T3 FF
==============  =========  =========  =========  =========
Top             424.3      423.3      228.3      227.6
Slices 0 and 1  412.4      423.7      228.6      232.1
Slices 2 and 3  386.6      414.5      207.3      223.1
==============  =========  =========  =========  =========

A second buffer on slices 2 and 3 brought them no nearer the top's mean in
the tree stage's estimate, so one was kept.

2 Flat timing
==============================================================================

``make top-flat-timing`` times the top with each slice copy from the final
netlists and parasitics of both levels. The worst slack of each mode and
corner is given below in ps, before and after the change.

============  ========  ========  ========  ========  ========  ========
Mode          T2 SS     T3 SS     T2 FF     T3 FF     T2 hold   T3 hold
============  ========  ========  ========  ========  ========  ========
func          -13.4     +23.8     +184.9    +189.2    +7.6      +7.6
func_p23off   +18.3     +26.6     +175.7    +186.3    +7.6      +7.6
shift         +1293.9   +1260.0   +1655.8   +1651.5   +7.6      +7.6
============  ========  ========  ========  ========  ========  ========

Setup is read at the corner named and hold at FF, where it is least. The
worst hold lies inside each slice, on the scan path from
``u_accum.s3_owd[3]`` to ``u_accum.s6_gap_lead[20]``, and did not move.
The links between the levels are listed below for ``func``, in ps.

=======================================  =======  =======  =======  =======
Paths                                    T2 SS    T3 SS    T2 FF    T3 FF
=======================================  =======  =======  =======  =======
Event inputs into the slices, setup      +115.6   +124.1   +271.7   +279.2
Event inputs into the slices, hold       +54.6    +33.4    +12.3    +12.0
Slice ready through clamps to evN_ready  +100.8   +96.4    +252.8   +243.7
Record links, setup                      +172.9   +128.1   +501.1   +487.0
Record links, hold                       +76.8    +89.7    +32.3    +37.3
Register bus, setup                      +62.9    +81.7    +412.1   +428.2
Register bus, hold                       +121.5   +109.9   +48.5    +44.9
=======================================  =======  =======  =======  =======

3 Sign-off figures
==============================================================================

The figures of the sign-off runs are listed below. T2-SO ran timing and
layout only.

==================================  ============  ============
Figure                              T2-SO         T3-SO
==================================  ============  ============
Setup slack, worst mode and corner  +30.1 ps      +51.0 ps
Hold slack, worst                   +8.2 ps       +8.2 ps
Clock latency, mean at SS           427 ps        425 ps
Clock skew                          20 ps         18.5 ps
Clock slew at TT (limit 60 ps)      25.5 ps       25.8 ps
Static IR drop, VDD (share 2.0%)    1.36%         1.36%
Static IR drop, VDD_P23             1.24%         1.24%
Static IR drop, VSS                 1.22%         1.22%
Workload power                      188.3 mW      188.3 mW
Utilization after routing           46.1%         46.0%
==================================  ============  ============

The worst setup path runs from ``m_axis_tready`` into the output register,
and the worst hold from ``hwdata[28]`` into the AHB slave at FF. The
utilization is the top's cells and SRAMs (4,638.1 and 5,493.7 um2) over its
own area of 22,011.1 um2, as ``scripts/check_floorplan.py`` reports it.

4 Configuration
==============================================================================

The structure check listed 119 constant outputs and 23 unread inputs. The
constant outputs are header bits that every notification carries alike in
both beats, and the tkeep bits of bytes 0 to 45. The unread inputs are the
AHB address bits above the slave's 128 KiB window, ``hburst``, ``hprot`` and
``htrans[0]``. All are listed under ``[[allow]]`` with these reasons.

The crossing check found 102 crossings with no entry and failed the reset
scheme on ``hresetn``. The register bridge's run and down flags and its two
toggles are synchronizers (the toggles' synchronizers cleared by their own
half's run flag), and the request and answer words are qualified by them.
The AHB slave takes ``hresetn`` itself as a synchronous reset of its state,
and the bridge samples the core reset pin once beside its synchronizer.
Both are design decisions written in the RTL and are listed with their
reasons as scheme ``other``, ahead of the reset entry, as is scan data into
the slices' chains. Sign-off prints these three as not verified. The first
relies on AHB-Lite's rule that ``hresetn`` is released after an ``hclk``
edge with no transfer on the bus.

The feed points under ``[power]`` are written by ``make top-power-sources``
from ``build/top/bumps.csv`` and the routed M9 straps, and ``make top-check``
fails when they differ. The 192 points written equal those of run T2.

5 Failures and open points
==============================================================================

Every run of ``gatesim`` fails at 0 ns, before any reset has reached the
slices. The synthesized netlist fails from seed 1 and from all ones, and the
final netlist from seeds 1, 2 and 3 and from all ones, in all ten runs of the
testbench. The slices run as their RTL there, and two of their assertions
fire::

   %Error: cfe_state_ram.sv:182: Assertion failed in
   cfe_top_tb.dut.u_u_slice2.u_state_ram.read_write_apart: 'assert' failed.
   %Error: cfe_notify.sv:239: Assertion failed in
   cfe_top_tb.dut.u_u_slice0.u_notify.queue_bound: 'assert' failed.

Both are disabled by the slice's ``rst_n``, which at the top comes from the
register ``slice_rst_n``. That register has no reset of its own and takes
``core_rst_n`` a clock later, so from a random or all-ones start it reads
high at the first edge evaluated, while ``s0_valid``, ``s9_valid`` and
``queue_count`` hold their start values. The assertions are then live before
the reset has acted. The slice's own sign-off passes because there the
testbench drives the slice's ``rst_n`` pin itself. The fault is in the RTL,
not in the layout, and needs a change there, such as assertions that stay
off until the slice has seen its reset low.

The drc deck ran on 130 of the die's 648 windows. The SRAMs have no layout
in the kit and stay empty cells in the GDS, and LVS traced the slices only
to their pins. Two mutants survived within the bar (``cfe_record_queue.sv``
line 147 and the select of one isolation clamp). Both runs read a working
copy of ``tb/cfe_top_tb.sv`` that was ahead of its last commit. Scan shift
(``make scan-shift-top``) passed on the final netlists through all 21
chains.

6 Run T4
==============================================================================

The registers that drive the slices' ``rst_n`` are now cleared by the
synchronized core reset at once and released on a clock edge, so the slices
are in reset from power-up (commit 5f949fc). The flow leaves the four
registers off the scan chains, since no scan flop has an asynchronous clear.
Run T4 rebuilt the top from that RTL and its whole sign-off, T4-SO, gave the
verdict below, with the record rows written by the same run::

   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        69 of 69 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures of T3-SO and T4-SO are listed below.

==================================  ============  ============
Figure                              T3-SO         T4-SO
==================================  ============  ============
Synthesized cells                   20,392        20,443
Setup slack, worst mode and corner  +51.0 ps      +9.9 ps
Hold slack, worst                   +8.2 ps       +10.0 ps
Clock skew                          18.5 ps       16.1 ps
Clock slew at TT (limit 60 ps)      25.8 ps       27.5 ps
Static IR drop, worst rail (VDD)    1.36%         1.37%
Workload power                      188.3 mW      188.2 mW
Line and branch coverage            --            98.8%, 98.3%
Mutants caught, all and control     28, 20        28 of 30, 20 of 20
==================================  ============  ============

The setup slack of T4-SO is the least of ``func`` and ``func_p23off`` at SS;
the tree of this run came out with less margin than T3's, and it was not
rebuilt for margin. The open points of Section 5 other than gatesim stand.

The project's own checks were run on T4's netlists (``make own-checks``, 4.6
minutes): scan shift through all 21 chains, the four-state reset checks of
both levels and the power-off simulation passed as in run G1, and flat
timing met in every mode at SS and FF (+11.7 ps setup in ``func`` at SS,
+7.6 ps hold inside the slices at FF). Flat timing now fails on a negative
slack; with a setup uncertainty of 300 ps added to a copy of the SDC it
failed at -263.3 ps, as it should.
