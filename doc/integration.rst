==============================================================================
Noatak-CFE Integration Notes
==============================================================================

Noatak-CFE is delivered to the chip as one hard block, ``cfe_top``, with the
four hardened slices ``u_slice0`` to ``u_slice3`` placed inside it. The block
runs on two supplies of the same voltage, VDD for slices 0 and 1 and the top
logic, and VDD_P23 for slices 2 and 3, which the board regulator cuts when
the NIC runs with two ports. VSS is common to both. The ports, registers,
packet and power sequences are given in the Noatak-CFE Interface
Specification, and the design, budgets and targets in the Noatak-CFE Block
Specification. These notes give what the chip needs to place, connect,
power, time and test the block from the views that ``make handoff`` writes.

1 Hand-off views
==============================================================================

1.1 Views
------------------------------------------------------------------------------

``make handoff`` builds the routed slice and top where they are not built
yet, and writes every view from those two layouts into ``build/handoff/``,
the slice's files in ``cfe_slice/`` and the top's in ``cfe_top/``. The
corners are the kit's slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C)
and fast (FF, 0.77 V, 0 C) corners. The views are listed below with the step
that writes each. LEVEL is ``slice`` or ``top``, CORNER is ``slow``,
``typical`` or ``fast``, and MODE is ``func``, ``func_p23off`` or ``shift``.

=========  =============================  ================================================
View       Files                          Written by
=========  =============================  ================================================
GDS        ``cfe_top.gds``                ``scripts/merge_gds.py``, the routed top with
                                          each kit cell and the slice defined once
GDS        ``cfe_slice.gds``              ``scripts/merge_gds.py``, the routed slice with
                                          each kit cell defined once
LEF        ``cfe_slice.lef``              ``flow/slice/views.tcl``
LEF        ``cfe_top.lef``                ``flow/handoff/top_abstract.tcl``, then
                                          ``scripts/handoff/top_lef.py``
Liberty    ``cfe_slice_CORNER.lib``       ``flow/slice/views.tcl``, then
                                          ``scripts/handoff/liberty_supplies.py``
Liberty    ``cfe_top_CORNER.lib``         ``flow/handoff/timing_model.tcl``, then
                                          ``scripts/handoff/liberty_supplies.py``
Netlist    ``cfe_LEVEL_synth.v``          synthesis of each level
Netlist    ``cfe_LEVEL.v``                final stage of each level's flow, scan inserted
Netlist    ``cfe_top_pg.v``               ``flow/handoff/top_abstract.tcl``
SPEF       ``cfe_LEVEL.spef``             ``flow/common/parasitics.tcl``
SDC        ``cfe_LEVEL_MODE_CORNER.sdc``  ``flow/handoff/sdc_write.tcl``
UPF        ``cfe_top.upf``                ``upf/cfe_top.upf``, checked by
                                          ``scripts/handoff/check_upf.py``
=========  =============================  ================================================

Both streams are merged in KLayout from the final DEF and the kit's cell
streams, and carry the zero date in the library header and in every cell
header, so two builds of one commit give the same bytes. The top's stream is
checked to hold exactly four copies of the slice stream of the same
hand-off, and the check fails on a header with a date. The top's LEF has the signal pins, a blockage on M1 to
M7 over all of the block but the keep-out, and supply pins of VDD, VDD_P23
and VSS made of the M8 and M9 straps (Sections 5 and 6). The timing models
are written one corner a session, so each holds its own corner's delays.
They model the ``func`` mode without port drivers, so the chip times its
own drivers against them, and every pin relates to VDD and VSS.
``cfe_top_pg.v`` is the final netlist with the supply pins of every cell and
slice, tap and fill cells left out. The kit's cell models have no supply
pins, so a power-aware simulation needs cell models that do. The kit has
one set of extraction rules, so each level has one SPEF for every corner.

The SDC files are standalone, one for each level, mode and corner. Each is
written from the hand-off netlist and SPEF, read as sign-off reads them with
every clock propagated, and sources no script. Every port budget keeps as
its ``-reference_pin`` the register clock pin that sign-off takes as the
mean clock arrival at that corner, so a file must be used only at its own
corner. A setup check counts from that pin's late arrival and a hold check
from its early one, as OpenSTA times a reference pin. Each file is read
alone into a fresh timing session with the hand-off netlist, SPEF and
Liberty (the slice's views at the top), and its worst setup and hold slack,
and its worst slack at the output ports, must equal the sign-off report's
within 1 ps, with the same unconstrained endpoints. In shift mode the kit's
clock gates must be timed with their clock arcs unconditioned, as sign-off
times them. The slice's ``func_p23off`` files equal its ``func`` files. The
SPEF is extracted with the kit's via resistance, as sign-off extracts. The
UPF is the block's own power intent (Section 4.1), checked against the
supplies that the layout's cells give each port.

The budgets count from the clock points below, in ps at the register's
clock pin on the rising edge, from the layouts of run R1. ``func_p23off``
uses the points of ``func``, the slice's ``shift`` mode too, and the top's
``shift`` mode has no reference pin.

=========  =====  ======  ======  ==============  =====================================================================
Level      Clock  Corner  Mean    Early, late     Reference pin
=========  =====  ======  ======  ==============  =====================================================================
cfe_slice  clk    SS      228.34  209.59, 247.08  ``u_tracker.entry_marked_avg[0][10]$_DFFE_PP_/CLK``
cfe_slice  clk    TT      162.92  149.85, 175.99  ``u_notify.entry_arrival[3][9]$_DFFE_PP_/CLK``
cfe_slice  clk    FF      125.63  115.84, 135.43  ``u_tracker.entry_gradient_avg[8][14]$_DFFE_PP_/CLK``
cfe_top    clk    SS      491.54  459.16, 523.92  ``u_fb_ingress.gen_queue[1].u_queue.first_half[2][21]$_DFFE_PP_/CLK``
cfe_top    clk    TT      340.67  318.78, 362.56  ``u_fb_ingress.gen_queue[1].u_queue.first_half[0][33]$_DFFE_PP_/CLK``
cfe_top    clk    FF      254.87  238.64, 271.09  ``u_fb_ingress.gen_queue[1].u_queue.first_half[1][25]$_DFFE_PP_/CLK``
cfe_top    hclk   SS      243.98  228.04, 259.55  ``u_ahb_slave.phase_addr[9]$_DFFE_PP_/CLK``
cfe_top    hclk   TT      176.57  164.59, 187.08  ``u_ahb_slave.phase_addr[9]$_DFFE_PP_/CLK``
cfe_top    hclk   FF      137.16  127.56, 144.80  ``u_ahb_slave.phase_addr[9]$_DFFE_PP_/CLK``
=========  =====  ======  ======  ==============  =====================================================================

1.2 Reports
------------------------------------------------------------------------------

``make handoff`` also writes the reports below into ``build/handoff/reports/``.
Power, IR drop and paths through the SRAMs are estimates, because the SRAMs
have a typical view only.

==================================  ==========================================================
Report                              Contents
==================================  ==========================================================
``timing.rpt``, ``timing/``         setup and hold of the slice, the top and the flat design,
                                    per mode at SS and FF, with the 20 worst endpoints of each
                                    check and their paths
``ir.rpt``, ``ir_VDD.png``,         static drop of each rail at peak and at 1.25 times peak,
``ir_VDD_P23.png``, ``ir_VSS.png``  with a map of each rail, and the same solver at sign-off's
                                    loads beside sign-off's figures, which are the signed-off
                                    ones (estimate)
``power.rpt``, ``power/``           power of the top and of each slice at TT with the sustained
                                    workload's activity (estimate)
``scan_chains.rpt``                 every chain traced in the final top netlist (Section 7)
``power_off.rpt``,                  simulation of the final netlists with VDD_P23 cut in mid
``power_off.log``                   traffic and slices 2 and 3 woken again
``read_back.rpt``, ``*.sdc.rpt``,   checks of the views (Section 1.1), of the abstract and its
``sdc_clocks.rpt``, ``gds.rpt``,    bumps and of the models' supply pins, and the clock points
``lef.rpt``, ``upf.rpt``,           of the SDC files
``*.lib.rpt``
``spares.rpt``,                     every spare cell of both levels with its cell, place,
``spares_LEVEL.csv``                orientation, supply and region (Section 8)
==================================  ==========================================================

``ir.rpt`` sets the top's drop at peak against the top's share of 2.0% and
its drop at 1.25 times peak against 2.5% (Section 5). Peak is the sustained
workload of the specification, in which all four slices accept one event
every two cycles and every event writes its record. The analysis runs at
peak, and the drop at 1.25 times peak is the drop at peak scaled by 1.25,
which is exact for a resistive grid with fixed currents.

Every instance is given its own load, in the way sign-off's drop check
loads it. The loads at peak are listed below.

================  ==============================================================
Instances         Load at peak
================  ==============================================================
Top cells         power in the hand-off's own power session over the sustained
                  window, with every net of the dump annotated
                  (``top_instances.tsv`` of the power work folder)
Top SRAMs         Liberty power from the same table, plus the specified power
                  (9, 6 and 5 mW)
Slices            the slice copy's whole power from its own session over the
                  same window, plus its SRAMs' specified power
================  ==============================================================

The solver's session reads no Liberty and no dump, so the solver draws
these loads and nothing else. The report fails when the solver's printed
total on a rail differs by more than 1% from the rail's loads, or when a
loaded instance is missing from the solver's voltage file.

The same solver is also run at the loads of sign-off's drop check. These are
the instance table of sign-off's power check of the top
(``power/instances.tsv`` of the run in ``HANDOFF_SIGNOFF_cfe_top``), each SRAM's
specified power added to its row, and each slice's power from the slice's
sign-off report (``HANDOFF_SIGNOFF_cfe_slice``). Every rail must then read
within 0.05 points of sign-off's figure, or the report fails. The report
names the file and the run of both sets of loads. Both make variables point
a second speed grade's hand-off at its own sign-off runs.
``make handoff-ir-selftest``, which is part of ``make handoff-selftest`` and
of CI, runs the checks on bad copies of a small case
(``tests/cases/ir_check``). A solver total 2% low, a rail without its total,
an unmatched instance and a drop 0.1 points off sign-off each fail, and the
good copy passes.

Release 1.4's first hand-off gave each SRAM its specified power on top of
Liberty's in a session that also read Liberty, so the solver drew the
SRAM's Liberty power twice. That was 3.3 mW more on each top SRAM, and VDD
read 0.49 points high at the MAC table's SRAM (1.89% at peak against 1.40%
once corrected). The table below gives the figures at peak for release
1.4's layout.

=======  ========  ===================  ================
Rail     Sign-off  Hand-off, corrected  Hand-off, before
=======  ========  ===================  ================
VDD      1.42%     1.40%                1.89%
VDD_P23  1.44%     1.43%                1.43%
VSS      1.27%     1.26%                1.28%
=======  ========  ===================  ================

On release 1.5's layout (run V9-SO) release 1.5's hand-off read VDD 0.96%
at peak against sign-off's 1.17%. Set point by point against sign-off's
voltages, the two solvers agreed within 0.4 mV except in the south strip
below slices 2 and 3, where sign-off read up to 3.7 mV more drop (8.17 mV
at the event input buffers near x = 237 um). That stretch of the strip is
fed along its M6 strap from the grid beside the switched slices, with
almost no M7 to M9 above it, so its drop follows the strip's own load.

Two differences of load were behind it. The hand-off's solver session took
its activity from the dump in the sign-off timer, which matches the dump's
ports and a few pins but not its inner nets. The larger one is the
stimulus. Sign-off's power check counts toggles over the whole workload
test, in which the testbench drives random data on every idle event port
each cycle. The hand-off counts the sustained phase only, where every
event port is valid and its data changes with each event. Sign-off's event
data bits toggle 0.42 times a cycle on average, the hand-off window's 0.12
times. Run H1-IR is ``make handoff`` of commit e9396f1, with the
per-instance loads above, on V9-SO's layouts. Its power session annotates
every net, and the 3,125 cells below the slices' lower edge (y under
1.89 um) still draw 0.148 mW there against 0.449 mW in sign-off's instance
table, and 0.068 against 0.193 mW for x from 160 to 280 um. Annotating the
inner nets therefore does not close the gap, and the stimulus accounts
for it.

The figures of run H1-IR are given below. At sign-off's loads every rail
agrees with sign-off within 0.003 points. At peak VDD reads 0.13 points
lower than sign-off, and its worst point moves to the clock buffers beside
the SRAMs. The south strip draws more in sign-off's run than at peak,
because idle ports carry random data, so sign-off's 1.17% also covers the
strip and is the figure that counts.

=======  ========  ==================  ===================  ==================
Rail     Sign-off  H1-IR, same loads   H1-IR, peak          Release 1.5, peak
=======  ========  ==================  ===================  ==================
VDD      1.168%    1.165%              1.04%                0.96%
VDD_P23  1.325%    1.323%              1.29%                1.29%
VSS      1.163%    1.159%              1.13%                1.13%
=======  ========  ==================  ===================  ==================

2 Pins
==============================================================================

2.1 Pin table
------------------------------------------------------------------------------

The pins follow the data flow from the receive parser to the transmit path.
Each is one rectangle, on M4 on the west and east edges and on M5 on the
north and south edges, at the position given by the LEF. The pins are listed
below by interface with their budgets (Section 2.2). ``N`` is 0 to 3.

=============  ===  =======  ==============  =====  ============  ===============================================
Interface      Dir  Pins     Edge            Layer  Budget        Ports
=============  ===  =======  ==============  =====  ============  ===============================================
Core clock     in   1        north           M5     clock         ``clk``
Core reset     in   1        north           M5     asynchronous  ``rst_n``
Event          in   4 x 129  south, slice N  M5     clk, 380 ps   ``evN_valid``, ``evN_data[127:0]``
Event ready    out  4        south, slice N  M5     clk, 380 ps   ``evN_ready``
Stream ready   in   1        east            M4     clk, 420 ps   ``m_axis_tready``
Stream         out  578      east            M4     clk, 420 ps   ``m_axis_tvalid``, ``m_axis_tdata[511:0]``,
                                                                  ``m_axis_tkeep[63:0]``, ``m_axis_tlast``
AHB clock      in   1        west            M4     clock         ``hclk``
AHB reset      in   1        west            M4     asynchronous  ``hresetn``
AHB request    in   79       west            M4     hclk, 530 ps  ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``,
                                                                  ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
                                                                  ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
AHB response   out  34       west            M4     hclk, 530 ps  ``hreadyout``, ``hrdata[31:0]``, ``hresp``
Power control  in   2        west            M4     asynchronous  ``pmc_p23_off_req``, ``pmc_p23_pwr_ok``
Power ack      out  1        west            M4     asynchronous  ``pmc_p23_off_ack``
Scan enable    in   1        west            M4     static        ``scan_en``
Scan in        in   21       west            M4     scan          ``scan_in[20:0]``
Scan out       out  21       west            M4     scan          ``scan_out[20:0]``
=============  ===  =======  ==============  =====  ============  ===============================================

There are 1,262 signal pins: 520 on the south edge, 2 on the north, 579 on
the east and 161 on the west. The event pins of slice N stand within that
slice's width, slices 0 to 3 from west to east. The notification pins stand
above the keep-out, the west pins above the slice row, and ``clk`` and
``rst_n`` within 10 um of the middle of the north edge. No pin stands within
31 um of the south-east corner on either edge. The inputs ``haddr[31:17]``,
``htrans[0]``, ``hburst`` and ``hprot`` reach no cell inside the block.

2.2 Budgets
------------------------------------------------------------------------------

The budget is the chip's share of each path, the external delay of the
block's constraints. For an input it runs from the launching clock edge to
the pin, and for an output from the pin to the capturing edge, setup
included. It is a maximum, and the minimum is 0 ps in both directions.

Both count from the mean arrival of the clock at the top's own registers on
that clock, with the slices, the SRAMs and the clock gates left out, and not
from the clock port. The block's clock insertion delay is therefore outside
the budget, and the chip's register at the other end of each path is taken
to be clocked at that mean arrival. The block's constraints pick the
register whose clock pin is nearest the mean at every corner, and the
standalone hand-off SDC names that pin as the ``-reference_pin`` of every
port budget. Flat timing (``make top-flat-timing``) and the flat side of
the level correlation hold the slices' flops as well, and count the
budgets from the same named pin, taken from the top's sign-off run of the
mode and corner. The Liberty models count their arcs from the clock pin,
so they include the insertion delay.

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and
5 fF on every output. The event inputs run through the top's buffers and
event hold straight to the slices' registers, and ``evN_ready`` leaves a
slice register through the top's ready gate.

The resets and ``pmc_p23_*`` inputs enter synchronizers and
``pmc_p23_off_ack`` leaves a register, so they have no budget. Inside the
block each of their paths, and in the functional modes each scan port's, is
bounded to 840 ps (one ``clk`` period, clock latency ignored) without a hold
check. In shift the tester changes inputs and strobes outputs half a period
from the active edge, so every port path is bounded to 2,000 ps inside the
block without a hold check. ``scan_en`` is a constant in each mode (0 in
``func`` and ``func_p23off``, 1 in ``shift``) and is not timed.

2.3 Unconstrained endpoints
------------------------------------------------------------------------------

The hand-off's SDC check of the top in ``func`` at SS reports 22
unconstrained endpoints for the layout of run V2-SO (Noatak-CFE Releases,
Section 3.4), and the same 22 for that of V3-SO (Section 4.6 there). They are the pins inside the top that only a scan port or
``rst_n`` drives. Each is bounded by the ``set_max_delay`` of its port
(Section 2.2), which the check does not count, because it is written from
the port and not to the pin. A fresh timing session on the V2-SO hand-off
netlist and Liberty at SS with the standalone ``func`` file, without SPEF,
listed exactly these 22 pins with ``check_setup -unconstrained_endpoints``.

Sign-off's SDC audit of ``func`` at SS in V2-SO was counted by the rows that
begin with ``unconstrained``, by kind. It holds 25 ``input_delay`` rows
(``rst_n``, ``hresetn``, ``pmc_p23_off_req``, ``pmc_p23_pwr_ok`` and
``scan_in[20:0]``), 22 ``output_delay`` rows (``pmc_p23_off_ack`` and
``scan_out[20:0]``) and 44 ``endpoints`` rows, which are those 22 output
ports and the 22 pins of the hand-off check. Sign-off's constraint check of
the same run passed with 0 unconstrained endpoints and 0 outputs without an
output delay in every mode, because a ``set_max_delay`` covers every row.

The 44 endpoints are listed below in groups, with the reason each has no
clocked check and the constraint that bounds it.

==============================  =============  ==========================================  ==========================================
Endpoints                       Kind           Reason                                      Timed or synchronized
==============================  =============  ==========================================  ==========================================
``u_sliceN/scan_in[3:0]`` (16)  endpoints      chains 0 to 15 enter the slices straight    ``cfe_top.sdc`` lines 102 and 103
                                               from ``scan_in[15:0]`` (``cfe_top.sv``      (840 ps), in ``shift``
                                               lines 236, 259, 282 and 305)                ``cfe_top_shift.sdc`` lines 54 and 55
                                                                                           (2,000 ps)
Top chain heads, SI (5)         endpoints      first flop of chains 16 to 20, fed by       as above
                                               ``scan_in[20:16]``
                                               (``flow/top/stitch.tcl`` line 12), its SI
                                               unused while ``scan_en`` is 0
``core_pin_sample`` D (1)       endpoints      ``rst_n`` sampled once on ``hclk`` in the   ``cfe_top.sdc`` lines 89 and 90 (840 ps),
                                               register bridge (``cfe_reg_bridge.sv``      beside the synchronizer
                                               lines 133 to 142), a functional path        ``u_core_pin_sync``
``pmc_p23_off_ack`` (1)         output_delay,  power handshake acknowledge from the        ``cfe_top.sdc`` lines 91 and 92 (840 ps),
                                endpoints      sequencer's register (``cfe_p23_ctrl.sv``   synchronized by the power controller, in
                                               lines 88, 99 and 140)                       ``shift`` as ``scan_out[7:0]``
``scan_out[7:0]`` (8)           output_delay,  chain outputs of slices 0 and 1, defined    ``cfe_top.sdc`` lines 104 and 105
                                endpoints      only in shift (``cfe_top.sv`` line 510)     (840 ps) up to release 1.3, in ``shift``
                                                                                           ``cfe_top_shift.sdc`` lines 56 and 57
                                                                                           (2,000 ps)
``scan_out[15:8]`` (8)          output_delay,  chain outputs of slices 2 and 3 through     as ``scan_out[7:0]``, and held at 0 in
                                endpoints      the clamps (``cfe_top.sv``                  ``func_p23off`` (``cfe_top_p23off.sdc``
                                               lines 315 to 332)                           line 22)
``scan_out[20:16]`` (5)         output_delay,  last flop of chains 16 to 20 through the    as ``scan_out[7:0]``
                                endpoints      inverter or buffer added at stitching
                                               (``flow/scan/stitch.tcl`` line 183)
==============================  =============  ==========================================  ==========================================

Only ``core_pin_sample`` is a functional path in ``func``. It samples
``rst_n`` once on ``hclk``, so that the AHB access taken at the second
``hclk`` edge after the core reset is released waits for the bridge instead
of ending with ERROR (Noatak-CFE Interface Specification, Section 2.7), and
the two-flop synchronizer ``u_core_pin_sync``
(``cfe_reg_bridge.sv`` lines 124 to 131) holds the flag after that. Because
``rst_n`` is asynchronous the path can have no budget, and ``cfe_top.sdc``
line 89 bounds it with +533.8 ps of slack at SS. No constraint is missing, but note that this
flop relies on one ``hclk`` cycle to settle and not on a second stage.
``pmc_p23_off_ack`` is functional too, but the handshake of Section 4.2
orders it and not a clock edge, so the power controller must synchronize
it. The scan ports carry nothing while ``scan_en`` is 0 (``cfe_top.sdc``
line 24).

In ``func`` at SS the worst of these bounded paths keeps +178.3 ps of the
840 ps bound (``scan_out[19]``), and in ``shift`` at SS the scan ports keep
+1,317.6 ps of 2,000 ps (``scan_out[15]``). The audit of ``func_p23off``
lists 14 outputs and 28 endpoints, because its case analysis holds
``scan_out[15:8]`` at 0 and stops the clocks of slices 2 and 3, and that of
``shift``, which gives no port a budget, lists 519 outputs and 995 endpoints
(the hand-off check counts 22 and 476). The audit is written at SS only.

Release 1.4 gates every ``scan_out`` bit with ``scan_en`` (Section 7). Its
``func`` and ``func_p23off`` files are the released ones without the two
lines that bounded the paths to ``scan_out`` (``cfe_top.sdc`` lines 104 and
105), since each port is now driven by a gate whose ``scan_en`` input the
mode's case analysis holds at 0. The timer takes the 21 ports as constant 0,
so sign-off's audit of ``func`` at SS in run V6-SO lists 1 ``output_delay``
row (``pmc_p23_off_ack``) and 23 ``endpoints`` rows instead of 22 and 44,
with the 25 ``input_delay`` rows unchanged; the exceptions fall from 24 to
22 and the excepted endpoints from 3,830 to 3,762. No bound was loosened:
the outputs no longer switch in these modes. The ``shift`` file is
unchanged and keeps its 2,000 ps bound on ``scan_out``. In release 1.5 the
gates stand in the RTL (``scan_out[15:0]``, ``cfe_top.sv`` line 514) and in
scan stitching (``scan_out[20:16]``, ``flow/top/stitch.tcl``), and the two
lines are gone from ``cfe_top.sdc`` itself, whose scan input bound is now
lines 101 to 103. The table above names the lines of release 1.3.

3 Clocks and resets
==============================================================================

The clocks are listed below with the setup and hold uncertainty that the
block was closed with. Both enter at ports of the same name, and the block
builds its own trees.

========  ====================  ===============  ===========  ========================
Port      Functional modes      Shift            Uncertainty  Relation
========  ====================  ===============  ===========  ========================
``clk``   1,190 MHz (840 ps)    100 MHz (10 ns)  25 ps, 8 ps  core clock
``hclk``  750 MHz (1,333 ps)    100 MHz (10 ns)  40 ps, 8 ps  asynchronous to ``clk``
========  ====================  ===============  ===========  ========================

``rst_n`` is asynchronous, active low and synchronized inside the block, so
it may be asserted and released at any time. ``hresetn`` may be asserted at
any time, and must be released as AHB-Lite requires, after a rising edge of
``hclk`` with no transfer on the bus. The AHB slave takes it directly as the
synchronous reset of its own state, so that it can serve a transfer in the
first cycle after reset. The two resets are independent of each other, and
the effect of each alone is given in the Noatak-CFE Interface Specification,
Section 2.7. After ``rst_n`` rises, ``ev0_ready`` and ``ev1_ready`` first
rise on the 260th rising edge of ``clk``, counting the first edge at which
``rst_n`` is high, and a release close to a clock edge can add one cycle.
Slices 2 and 3 follow the power sequence (Section 4.3). ``hclk`` may stop,
or stay idle from power-up, while no AHB transfer is in progress, and the
core runs on.

4 Power
==============================================================================

4.1 Power states
------------------------------------------------------------------------------

The UPF defines two domains. ``PD_TOP`` holds all of the block but slices 2
and 3 and is supplied by VDD and VSS. ``PD_P23`` holds ``u_slice2`` and
``u_slice3`` and is supplied by VDD_P23 and VSS. The power states are listed
below with the constraint mode that times each.

=========  ======  =======  ======  =========================
State      VDD     VDD_P23  VSS     Modes
=========  ======  =======  ======  =========================
ALL_ON     0.70 V  0.70 V   0 V     ``func``, ``shift``
P23_OFF    0.70 V  off      0 V     ``func_p23off``
=========  ======  =======  ======  =========================

Every output of slices 2 and 3 passes one clamp in ``PD_TOP``, an AND gate
that forces it to 0, which makes 340 clamps for the two slices. The UPF's
isolation strategy maps onto these cells, so no cell is inserted.
Their enable is the sequencer's isolation register gated off while
``scan_en`` is high. Every port is driven or received by cells of
``PD_TOP``, the event ports of slices 2 and 3 included, so every port is on
VDD and VSS, and the chip's logic at the ports is taken to run on them.

4.2 Power controller handshake
------------------------------------------------------------------------------

The chip's power controller and the block follow a four-phase handshake on
``pmc_p23_off_req``, ``pmc_p23_pwr_ok`` and ``pmc_p23_off_ack``. The block
synchronizes both inputs, so the controller may drive them from any clock.
The controller may cut VDD_P23 only while ``pmc_p23_off_req`` and
``pmc_p23_off_ack`` are both high, may raise the request only while the
acknowledge is low, and may lower it only while the acknowledge is high. It raises ``pmc_p23_pwr_ok`` once VDD_P23 is
within its range, and the block starts slices 2 and 3 only after the request
is low and power is good. After a chip reset the acknowledge is high until
then, whatever the supply. While slices 2 and 3 are off or in a sequence,
``ev2_ready`` and ``ev3_ready`` are low and register accesses to the two
slices end with ERROR. Slices 0 and 1, the packet builder and the top
registers run on through every sequence. The rules are given in the
Noatak-CFE Interface Specification, Section 2.6.

``scan_en`` must stay low whenever VDD_P23 is off. The clamps pass while it
is high, so that a pattern shifted through the isolation register cannot
hide the chains of slices 2 and 3, and with VDD_P23 off they would pass the
unpowered slices' outputs into the top.

4.3 Sequence timing
------------------------------------------------------------------------------

The sequencer runs on ``clk`` through the states OFF, WAKE, RUN and DRAIN
of the Noatak-CFE Interface Specification, Section 2.6, which gives the
order of every step and the counts of WAKE. The counts that close DRAIN are
those of the sequencer as built. All are listed below in ``clk`` cycles.

=================================================  ============
Step                                               Cycles
=================================================  ============
Synchronizer on the request and on power good      2
Slice reset held from the start of WAKE            8
Slice reset release to isolation release           4
Slice initialization after its reset               256
Chip reset to slices 2 and 3 usable, VDD_P23 on    about 280
DRAIN, register accesses end with ERROR from       first cycle
DRAIN, drain condition checked from                fourth cycle
Isolation to slice reset                           1
Isolation to clocks stopped                        6
Isolation to acknowledge high                      8
=================================================  ============

The acknowledge falls as WAKE begins, and RUN is entered when both slices
show ``init_done``. DRAIN holds the events of slices 2 and 3 and waits until
both slices are idle, their record queues in the top are empty and no
register access to them is outstanding. Queued records must leave as
packets, so a stalled ``m_axis_tready`` delays the acknowledge. A request
that rises during WAKE enters DRAIN after one cycle of RUN, and
``pmc_p23_pwr_ok`` is sampled only in OFF.

5 Bumps and power grid
==============================================================================

VDD, VDD_P23 and VSS reach the block from the chip's bumps, which land on
the block's M9 straps. The bumps form one array at a 50 um pitch with 16 um
pads. The nets alternate along both rows and columns, so every rail has a
bump near any point of the die. A power bump over the switched region
carries VDD_P23 and any other power bump VDD, so VDD_P23 bumps stand only
over slices 2 and 3. The region covers slices 2 and 3, the channel between
them and half a channel (0.351 um) beyond each, at exactly the slices'
height.
The array is shifted from the west and south edges in 0.5 um steps until no
pad straddles an edge of the region, taking the shift with the most bumps
and then the one nearest the middle. The rule is derived in the Noatak-CFE
Top Floorplan, Section 2.1.

The top flow writes the net, centre and pad of each bump to
``build/top/bumps.csv``, and the hand-off fails unless every pad lands on M9
straps of its own net. The figures of the current layout are listed below.

=======================  ============================
Figure                   Value
=======================  ============================
Run                      R2 (release 1.2)
Die (um)                 341.28 x 170.64
Keep-out (um)            311.28, 0 to 341.28, 30
Bump array               7 x 4
First bump centre (um)   20.5, 10.5
VDD bumps                10
VDD_P23 bumps            4
VSS bumps                14
=======================  ============================

M8 and M9 are meshes of power and ground straps in turn over the whole die,
with VDD_P23 in place of VDD over the switched region, and they form the
supply pins of the LEF. Their pitches are fitted to the region, so that no
strap is cut at its edges. The supplies' stubs below M8 at the block's
edges are left out of the pins, so the supplies are reached on M8 and M9
only. The block's static IR budget is 3% of each rail at 1.25
times peak load, counted from the bumps down, so drop in the package and
the board is outside it.

6 Process monitor keep-out
==============================================================================

A 30 x 30 um area at the block's south-east corner is kept free for the
chip's process monitor. The block has no instance and no wire of any net
inside it on M1 to M7, and the hand-off fails if the layout holds one. The
LEF blocks M1 to M7 and the threshold-voltage implant layers over all of
the block but the keep-out, which has no blockage on any layer. The M8 and
M9 supply straps run over the keep-out as over the rest of the die, so the
monitor and its wires must stay on M7 and below. The chip can route to the
monitor across the south or the east edge within the keep-out's 30 um,
where the block has no pin. Elsewhere the chip routes nothing over the
block, since M8 and M9 carry the block's supply meshes.

7 Scan
==============================================================================

Scan uses mux-D flops, the kit's SDFH cells, which have a QN output only,
with ``scan_en`` as the shift enable. There are 21 chains, chain N from
``scan_in[N]`` to ``scan_out[N]``, and no chain crosses a clock or power
domain. The chains are listed below.

==========  ============  ======  =======  =============
Chains      Holder        Clock   Supply   Flops each
==========  ============  ======  =======  =============
0 to 3      ``u_slice0``  clk     VDD      1,074
4 to 7      ``u_slice1``  clk     VDD      1,074
8 to 11     ``u_slice2``  clk     VDD_P23  1,074
12 to 15    ``u_slice3``  clk     VDD_P23  1,074
16 to 18    top           clk     VDD      1,470
19          top           clk     VDD      1,471
20          top           hclk    VDD      113
==========  ============  ======  =======  =============

The chains hold 23,178 flops, and chains 8 to 15 leave through the
clamps of slices 2 and 3. Every flop of both levels is on a
chain except the eight with an asynchronous clear in the top, which are the
two stages of each reset synchronizer and the four slice reset registers.
Each flop passes its bit on from QN, so the flops along a chain hold their
bits in alternate polarity. A chain with an odd number of flops ends in an
inverter, so no chain inverts from ``scan_in`` to ``scan_out``. The exact
list, traced in the final top netlist from each port to its slice pins or
top flops, is written to ``reports/scan_chains.rpt`` with the length,
clock, supply, clamp and clock gate of every chain. The lengths above are
those of run V1-SO.

Shift runs at 100 MHz on both clocks with VDD_P23 on and ``scan_en`` high.
It needs no reset and no power sequence, because ``scan_en`` holds the clock
gates of slices 2 and 3 open and lets their clamps pass. In a capture
cycle the clamps follow the sequencer's isolation register, which is on
chain 18, so a pattern that loads it with 1 reads 0 from every output
of slices 2 and 3. ``scan_en`` is low in functional operation and whenever
VDD_P23 is off (Section 4.2).

Each ``scan_out`` bit is its chain's output ANDed with ``scan_en`` after the
clamps, and the rules that follow from it, the strobe included, are given in
the Noatak-CFE Interface Specification, Section 2.8. Bits 15 to 0 are gated in
the RTL (``cfe_top.sv``) and bits 20 to 16 by the gates that scan stitching
adds behind the top's chains, and the RTL drives bits 20 to 16 at 0. An RTL
simulation of the chip therefore sees 0 at ``scan_out`` while ``scan_en`` is
low, as the netlist does. The worst delay from ``scan_en`` to ``scan_out`` at
SS is 1,701 ps at 1,190 MHz and 2,410 ps at 1,300 MHz (run V11-SO, Noatak-CFE
Releases, Section 8.1), within the 5 ns before the strobe.

8 Spare cells and metal-only fixes
==============================================================================

Both levels carry spare cells for a functional fix that changes metal and
vias only: 228 in each slice and 570 in the top's always-on rows, placed in
clusters of 19 on a 28 um (slice) or 32 um (top) grid over the logic. Each
cluster holds two DFFHQNx1, one DFFASRHQNx1, two INVx1, INVx2, BUFx2,
BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2, AO22x1 (the 2:1 mux with an
inverter), AO21x1, AOI22x1 and OAI22x1, with one TIELOx1 and one TIEHIx1
that tie every input. Every cell of the logic has a spare of each type
within 32.4 um in x plus y. The clusters and their distances are given in
the Noatak-CFE Top Floorplan, Section 4, and every spare is listed by name,
cell, place, orientation and supply in ``reports/spares.rpt`` and the
``spares_LEVEL.csv`` files of the hand-off. A slice's spares are on the
slice's own supply, so those of slices 2 and 3 are on VDD_P23 and are
isolated with the slice's outputs.

A fix takes the spares nearest the logic that it changes. Each spare input
used is cut from its tie cell's net and joined to the new driver, and the
spare's output is joined to its loads, on M2 and above. The cells stay where
they are, so the base layers, the fill and the taps are unchanged. A spare
flop's clock pin is tied low like its other inputs, so a flop that a fix
uses needs its clock from the nearest leaf of the tree (the ``clknet_leaf``
nets) and a hold check after the change. A spare used at a slice changes
that slice's views, so the top takes the slice's new LEF, Liberty and GDS
and is timed again. The floorplan check requires every spare to be unused,
so a release that uses spares also changes that rule.

Release 1.4 uses 42 of the top's spares for the scan output gates, all in
the clusters near the west edge (Noatak-CFE Scan Output ECO, Release 1.4),
and 509 stay free. The spare list of the hand-off marks each spare as
free, used or tie. The check of the ECO's top reads the stage's record:
every used spare is wired as recorded and every other one is still tied.

9 Changes in release 1.1
==============================================================================

Release 1.1 adds the spare cells, an ECO stage that repairs timing on the
routed database, a corrected top GDS and corrected standalone SDC files.
The RTL and the pins are unchanged, so the chip takes the views below
again and keeps the rest.

=====================  ========================================================
View                   Change
=====================  ========================================================
GDS, both levels       spares placed, cells moved and resized by the ECO
                       stage, and each cell of the top's stream defined once
Netlists, SPEF         spares and ECO changes
Liberty, both levels   new timing, since both layouts changed
SDC, every mode        port budgets counted from the register that sign-off
                       takes as the mean arrival, at every corner
LEF                    unchanged pins and outline, the same obstructions
=====================  ========================================================

10 Changes in release 1.2
==============================================================================

Release 1.2 gives the top the outline that the 54% starting utilization
gives, and narrows the slice by one site. The RTL, the pins' order and
edges, the modes and the SDC files' contents are unchanged. The chip takes
the views below again.

=====================  ========================================================
View                   Change
=====================  ========================================================
Top LEF and GDS        outline 341.28 x 170.64 um (was 345.60 x 172.80), new
                       pin positions along every edge, the keep-out at
                       x = 311.28 um, a new layout inside
Bump map               7 x 4 bumps from (20.5, 10.5) um (was (23.0, 11.5)),
                       the same nets in the same order, 10 VDD, 4 VDD_P23 and
                       14 VSS
Slice LEF, Liberty     70.092 x 146.07 um (was 70.146), pins on the same
and GDS                edges, new timing from its new layout
Netlists, SPEF,        new layouts at both levels
Liberty of the top
SDC, every mode        the same constraints, with the clock points and the
                       reference pin of the new layout (Section 1.1)
GDS, both levels       merged in KLayout with zero dates, so two builds of
                       one commit give the same bytes
=====================  ========================================================

11 Changes in release 1.3
==============================================================================

Release 1.3 rebuilds the layouts of both levels to recover setup margin:
the top's clock tree hangs the slices on its root and its SRAM clock
buffers beside their leaves, and the ECO stage swaps threshold voltage on
the paths under its margin and takes unneeded hold buffers out
(Noatak-CFE Margin and Clock Tree, Release 1.3). The RTL, the pins, both
outlines, the bump map, the modes and the SDC files' constraints are
unchanged. The chip takes the views below again.

=====================  ========================================================
View                   Change
=====================  ========================================================
Netlists, SPEF         new layouts at both levels: threshold-voltage swaps,
                       hold buffers, the top's clock tree
Slice Liberty          new timing from the slice's new layout
Top Liberty            new timing from the top's new layout
SDC, every mode        the same constraints, with the clock points and the
                       reference pin of the new layout (Section 1.1)
GDS, both levels       new layouts inside the same outlines
LEF, both levels       the same outline, pins and obstructions, written again
                       from the new layouts
=====================  ========================================================

The hand-off's static drop is given at 1.25 times peak load, which is how
the block's IR budget is set (Section 5), and sign-off's ``ir`` check gives
the drop of its own run. Both add each SRAM's specified load to its Liberty
power (3.3 mW for a 256x128). Release 1.2's report gave 1.75% on VDD at
1.25 times peak against sign-off's 1.43%, and the difference is the factor
of 1.25: at peak the hand-off read 1.40%. In release 1.3 the hand-off reads
1.40% on VDD at peak against sign-off's 1.42%, and 1.16% and 1.04% on
VDD_P23 and VSS against 1.44% and 1.27%, lower because its solver matches
fewer of the top's cell pins, as ``ir.rpt`` states. ``ir.rpt`` now gives
both its figures beside sign-off's, and sign-off's are the signed-off ones.

12 Changes in release 1.4
==============================================================================

Release 1.4 is a metal-only ECO on release 1.3's top: the scan outputs are
gated with ``scan_en`` by spare cells, with no cell added, removed, moved
or resized. The slice, the RTL, the pins, the outline, the bump map and
the ``shift`` constraints are unchanged. The chip takes the top's views
below again and keeps the rest, the slice's among them.

=====================  ========================================================
View                   Change
=====================  ========================================================
Top GDS                42 spares wired, 104 nets rerouted on M2 and above
Top netlist            the gates between the chains and ``scan_out``
Top SPEF               the changed and the moved nets
Top Liberty            new timing from the changed top; ``scan_out`` is
                       constant 0 in ``func`` and ``func_p23off``
Top SDC, func and      without the two bounds on ``scan_out`` (Section 2.3)
func_p23off
Spare list             used spares marked
Top LEF                unchanged; the hand-off checks that
                       it equals the released top's byte for byte
=====================  ========================================================

The hand-off's IR solver now takes the loads that sign-off counts, and in
run V6-SO's hand-off it reads VDD_P23 at 1.43% and VSS at 1.28% at peak,
against sign-off's 1.44% and 1.27%, and matches every cell's supply pins
(74,941 instances on VDD, 2 on VDD_P23 and 74,943 on VSS). On VDD it read
1.89% at peak against sign-off's 1.42%, at the same SRAM, because each SRAM
drew its Liberty power twice. With that corrected it reads 1.40% (Section
1.2). Sign-off's figures are the signed-off ones (Noatak-CFE Releases,
Section 6.4).

13 Changes in release 1.5
==============================================================================

Release 1.5 is a full build of both levels from changed RTL and a changed
flow, signed off as ``cfe_top``; the scan ECO stage of release 1.4 is
retired. Outlines, pins, pin order and the bump map are those of release
1.4, and ``make handoff`` holds each level's LEF against release 1.4's
(``tests/fixtures/release_1_4``). The chip takes every view of both levels
again. The changes that it sees are listed below.

=====================  ========================================================
Change                 Effect at the chip
=====================  ========================================================
SRAM clock gates       each SRAM is clocked only in cycles that access it, or
                       while ``scan_en`` is high; no port changes. The power
                       gain is counted in the SRAM view, whose clock pin draws
                       1.345 pJ an edge whatever the chip enable. With a
                       memory that gates its own clock while disabled, about
                       0.15 mW a slice and 1.0 mW of the block's 21.0 mW gain
                       remain (Noatak-CFE Power and Area, Release 1.5,
                       Section 3.1)
Scan output gate in    ``scan_out`` is 0 while ``scan_en`` is low in the RTL as
the RTL                in the netlist (Section 2.8 of the interface
                       specification); the ``func`` SDC has no bound on
                       ``scan_out`` (Section 2.3)
Power                  workload power of the block and of a slice as given in
                       the README, both under release 1.4's
Hold and leakage       fewer hold buffers and fewer SLVT cells at both levels
Spare cells            all of them free again: the ECO's 42 are back in place
Pins                   every signal pin of both levels fixed at its place in
                       release 1.4's LEF; both hand-off LEFs equal 1.4's byte
                       for byte
=====================  ========================================================

14 Speed grades
==============================================================================

Release 1.6 adds a 1,300 MHz grade beside the standard 1,190 MHz grade.
Both are built from one commit and one RTL, with the same outlines, pins,
pin order and bump map, so either drops into the same place on the chip.
The differences that the chip sees are listed below.

=====================  =============================  =============================
Item                   1,190 MHz (standard)           1,300 MHz
=====================  =============================  =============================
Core clock ``clk``     840 ps                         769 ps
``hclk``, scan shift   1,333 ps, 10 ns                1,333 ps, 10 ns
Port budgets at the    events 380 ps, notifications   the same, in absolute terms
top's pins             420 ps, AHB 530 ps
Slice record link and  420 ps each side               384.5 ps each side
register bus
Setup margin at SS     42 ps                          38.5 ps
Synthesis, layout      ``build/``                     ``build/grade_1300/``
Hand-off folder        ``build/handoff/``             ``build/grade_1300/handoff/``
Sign-off               ``cfe_slice``, ``cfe_top``     ``cfe_slice_1300``,
                                                      ``cfe_top_1300``
=====================  =============================  =============================

The chip takes from each grade's hand-off folder the GDS, the netlists,
the SPEF, the SDC of every mode and corner (written at that grade's
clock), the slice's Liberty views, the static drop of both top rails at
that grade's peak, and the power-off simulation. A grade's netlists,
parasitics and timing views belong to its own GDS and must not be mixed
with the other grade's. The LEF of each level is the same in both grades,
byte for byte, and ``make handoff`` holds both grades' LEFs against release
1.4's. The UPF, the power states and the power controller's handshake are
the same.

The peak of the faster grade is one event every two 1,300 MHz cycles in
every slice, each writing state, with the SRAMs at the specification's
powers. The hand-off's activity run takes the workload at the grade's
period, so its power and drop scale with the clock. In V11-SO's hand-off
the top's drop at 1.25 times that peak reads VDD 1.32%, VDD_P23 1.69% and
VSS 1.48% (1.30%, 1.61% and 1.42% in the standard grade), under the top's
share of 2.5%.

15 Open items
==============================================================================

In the clean sign-off run V11-SO of release 1.6 ``cfe_slice``,
``cfe_top``, ``cfe_slice_1300`` and ``cfe_top_1300`` gave SIGNOFF PASS,
with no setup endpoint of any level under its grade's margin at SS and no
hold endpoint under 5 ps. The pending list holds one row of the project's
own, which no sign-off check judges. It is listed below.

===========================  ===============================================  ==========================
Item                         Figure                                           Reason
===========================  ===============================================  ==========================
Port reference of the        the slice's tree stage picks the register of     the change moved the top
slice's layout stages        its port budgets before any wire                 (run A3)
===========================  ===============================================  ==========================

V9-SO also failed ``make clamp-force-rtl`` with 32 port faults and 0 of 340
clamps wrong, because the clamp force bench then wanted ``scan_out[15:8]``
to show the slice scan outputs while ``scan_en`` was low. For release 1.6 the
bench expects 0 there and the forced chain value while ``scan_en`` is high
(Section 2.8 of the interface specification). Run CF1, ``make
clamp-force-rtl`` on release 1.5's RTL, passes with 340 clamps checked at 31
instants, and the row is closed. The sign-off faults
``top_scan_clamp_select`` and ``top_scan_gate_missing`` hold the whole bench
against a clamp with its select inverted and against a top without the scan
gate.

Flat timing lists one group under the setup margin, the standard grade's
scan input bound, with its cause in the README's known weaknesses. Known
weaknesses that no check fails are listed in the README.

16 What is not provided
==============================================================================

The following are not part of the block, and the reasons are given with
each:

* Level shifters. VDD and VDD_P23 have the same voltage, so none is needed.
* A power switch. The board regulator cuts VDD_P23, and the block only
  isolates, resets and stops slices 2 and 3 before the cut.
* Retention. The flow state of slices 2 and 3 is lost while they are off,
  and the block reinitializes it on wake.
* The process monitor, which the chip places in the keep-out.
