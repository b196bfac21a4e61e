==============================================================================
Noatak-CFE Block Specification
==============================================================================

Noatak-CFE is the receive-side congestion feedback engine of a 4 x 400GbE
RDMA NIC, built in ASAP7 for 1,190 MHz. Each port has a slice, the hardened
partition ``cfe_slice`` placed as ``u_slice0`` to ``u_slice3``. A slice takes
one 128-bit event per packet, sustains one event every two cycles (595
Mpps), and keeps a 128-bit record for each of its 512 flows. When a flow
passes its minimum interval, the slice sends a 256-bit feedback record to
the top (``cfe_top``), which looks up the flow's return path and peer
addresses and sends a 110-byte notification packet as two 512-bit
AXI4-Stream beats. The top also holds the AHB-Lite configuration path, the
power sequencer of slices 2 and 3 and the clamps on their outputs. Slices 2
and 3 run on VDD_P23, which the board regulator cuts when the NIC runs with
two ports. Ports, formats, registers and power sequences are given in the
Noatak-CFE Interface Specification, and limits are those of the Noatak-CFE
block implementation specification.

1 Design
==============================================================================

The two levels are listed below with the block specification's cell
estimates. The SRAMs are the kit's ``fakeram`` macros of the sizes given.

=============  =========  ===========  ==========================  ========
Level          Instances  Cells        SRAMs                       Layers
=============  =========  ===========  ==========================  ========
``cfe_slice``  4          26,000 each  2 x 256x128                 M1 to M6
``cfe_top``    1          16,000       2048x39, 256x128, 256x64    M1 to M7
=============  =========  ===========  ==========================  ========

2 Slice
==============================================================================

2.1 Units
------------------------------------------------------------------------------

The slice contains the units below, one module per file.

====================  =========================================================
Module                Function
====================  =========================================================
``cfe_ev_ingress``    valid/ready input, skid buffer, phase alignment, decode
``cfe_flow_tracker``  in-flight record store, older-event match, select
``cfe_state_ram``     two bank wrappers (``cfe_sram_256x128``), walker
``cfe_accum``         delay, gradient, gap, rate sample, dithered averages
``cfe_notify``        minimum-interval test, four-record queue, two-beat link
``cfe_slice_regs``    register slave, counters and status
====================  =========================================================

2.2 Pipeline
------------------------------------------------------------------------------

The state RAM is two single-port banks, selected by ``flow[0]`` and
addressed by ``flow[8:1]``. A free-running phase bit toggles every cycle
after reset. Banks are read only on the even phase and written only on the
odd phase, and an event enters S1 only on the even phase. SRAM read data is
captured only in the cycle after the read. The stages are listed below,
counted from the cycle in which the event is registered at the slice input
(S0), with the fields of the previous record that each stage needs first.

=====  =====  ==============================================  =================
Stage  Phase  Work                                            Needs first
=====  =====  ==============================================  =================
S0     any    ingress register and skid buffer
S1     even   older-event match and select, SRAM read,
              tracker entry allocated
S2     odd    SRAM data or forwarded record registered
S3     even   one-way delay, gradient, gap, its leading one   last arrival,
                                                              last delay, valid
S4     odd    gradient and marked averages step one, rate     gradient and
              sample                                          marked averages
S5     even   gradient and marked averages step two, rate     rate average
              average step one
S6     odd    rate average step two, interval test, queue     last notification
              space, new record registered, tracker fill      time
S7     even   feedback record built, link register loaded
              when the queue is empty
S8     odd    SRAM write, beat 0 on the link
S9     even   beat 1 on the link
=====  =====  ==============================================  =================

Step one of an average forms the sample minus the average plus the dither
and shifts it, and step two adds the result to the average. The arrival rate
is converted from the gap and the length in S4, after the leading-one search
of S3, so its average takes S5 and S6 and the new record is complete at the
end of S6. The write must fall an odd number of cycles after the S1 read,
because later events read the banks on the even phase. S7 is even, so the
write takes place in S8, seven cycles after the read, and the second beat
still leaves in S9.

2.3 Forwarding
------------------------------------------------------------------------------

An older event of the same flow that has not yet written the SRAM is two,
four or six stages ahead (in S3, S5 or S7). In S1 the newest such event is
found and registered as the select. Each field group is taken from that
event's stage register or tracker entry, at the latest in the first stage
that needs it, by which time the older event has produced it. For an event
two stages ahead the gradient and marked averages come straight from its S5
result and the rate average from its S6 result.

An event six stages ahead writes the SRAM one cycle after the younger
event's read, and its tracker entry may be released before the younger event
reaches S6. The younger event therefore takes that whole record from the
entry in its S2, as it would take SRAM data. An event eight or more stages
ahead has already written the SRAM. Every older event writes ``valid`` as 1,
so a forwarded valid flag is always 1.

2.4 Tracker depth
------------------------------------------------------------------------------

``TRACKER_DEPTH`` is a parameter, planned as 8 and accepted from 6 to 12.
An entry must keep its record until at least two later events have passed
S1 after its write in S8. The write comes seven cycles after S1, so the
events in S1 at cycles t, t + 2, ..., t + 10 need entries at the same time,
six at most. Entries are allocated in turn, so any depth from 6 to 12 keeps
each entry at least that long and a new event never waits for one. The
event rate stays one per two cycles, and depth changes only area.

2.5 Latency and output queue
------------------------------------------------------------------------------

Latency is counted from the event's transfer at the slice port to the
transfer of its record's second beat, with ``fb_ready`` high. It is derived
below with the transfer in cycle 0.

============================  ==  ==  ==  =======
Case                          S0  S1  S9  Latency
============================  ==  ==  ==  =======
arrives on the even phase     1   2   10  10
arrives on the odd phase      1   3   11  11
waited behind another event   1   4   12  12
============================  ==  ==  ==  =======

In the third case the event was transferred one cycle after an event that
arrived on the odd phase, which takes the S1 slot of cycle 2. The limit is
12, so no stage can be added. Queueing behind earlier records is measured
apart.

The output queue holds four records, the one on the link included. Room is
decided in S6 from the queue's count less any pop in that cycle, and the
same decision gates the update of the flow's last notification time. A
record that will not fit is dropped and counted, so the event rate never
depends on ``fb_ready`` or the builder.

3 Top
==============================================================================

The top contains the units below, one module per file.

=====================  =====  ================================================
Module                 Clock  Function
=====================  =====  ================================================
``cfe_ahb_slave``      hclk   AHB-Lite slave, single 32-bit transfers, ERROR
``cfe_reg_bridge``     both   request/acknowledge bridge, toggle synchronizers
``cfe_reg_fabric``     clk    register bus to top registers, tables, slices
``cfe_p23_ctrl``       clk    power sequencer, clock gates, isolation, holds
``cfe_iso_clamp``      none   one AND-type clamp cell, kept through synthesis
``cfe_fb_ingress``     clk    record FIFO per slice, round-robin arbiter
``cfe_lookup``         clk    return path, then peer IPv6 and MAC
``cfe_pkt_build``      clk    Ethernet, IPv6, UDP and BTH headers
``cfe_icrc``           clk    pipelined invariant CRC
``cfe_axis_out``       clk    two 512-bit beats, skid buffer
=====================  =====  ================================================

The builder takes at most one record every two cycles. It reads the lookup
SRAMs on the even phase and table accesses use the odd phase, so a table
access waits at most one cycle and never stalls the builder. Kit cells are
named only in the wrappers ``cfe_sram_*``, ``cfe_clock_gate``, ``cfe_sync``,
``cfe_reset_sync`` and ``cfe_iso_clamp``.

4 Clocks, modes and resets
==============================================================================

The clocks and modes are listed below. SDC clock names equal the port names,
and ``hclk`` is asynchronous to ``clk``. Both levels are signed off in all
three modes, and the slice's two functional modes share one constraint file.

==============  ==================  ==================  =======
Item            ``func``            ``func_p23off``     ``shift``
==============  ==================  ==================  =======
``clk``         0.840 ns            0.840 ns            10 ns
``hclk``        1.333 ns            1.333 ns            10 ns
VDD_P23         on                  off                 on
Use             all four slices     slices 0 and 1      scan shift
==============  ==================  ==================  =======

``rst_n`` and ``hresetn`` are asynchronous, each with its own reset
synchronizer. Every other register has a synchronous reset, because the
kit's scan flops have no reset pin, and each slice takes a synchronous
``rst_n`` from the top. A reset of one domain alone is given in the
Noatak-CFE Interface Specification, Section 2.7.

Scan uses mux-D flops, and clock gates take ``scan_en`` on their test pin.
Each slice has four chains and the top has four on ``clk`` and one on
``hclk``, 21 in all. No chain crosses a clock or power domain.

5 Power domains
==============================================================================

The UPF defines ``PD_TOP`` on VDD and ``PD_P23`` on VDD_P23 (``u_slice2``
and ``u_slice3``), with the power states ON/ON and ON/OFF. Every output of
slices 2 and 3 passes through a ``cfe_iso_clamp`` in ``PD_TOP`` and is
clamped to 0. The clamp enable is the isolation output alone, not
``scan_en``, so that shift, which runs with VDD_P23 on, passes their scan
outputs. Both supplies have the same voltage, so no level shifter is needed.
The sequencer ``cfe_p23_ctrl`` runs the off and on sequences of the
Noatak-CFE Interface Specification, Section 2.6, and the walker
reinitializes the lost flow state on wake.

6 Budgets
==============================================================================

6.1 Timing
------------------------------------------------------------------------------

The external delays of the block specification apply to both directions of
each interface. What remains for the top's path between a port and its
register is derived below.

=============  =====  ========  ========  ===========  ======
Interface      Clock  Period    External  Uncertainty  Left
=============  =====  ========  ========  ===========  ======
Events         clk    840 ps    380 ps    25 ps        435 ps
Notifications  clk    840 ps    420 ps    25 ps        395 ps
AHB-Lite       hclk   1,333 ps  530 ps    40 ps        763 ps
=============  =====  ========  ========  ===========  ======

The event ports are not registered in the top. Their 435 ps covers the
top's buffer, hold and ready clamp (about 120 ps) and the slice's path to
its register (about 315 ps). A detour through clamps north of the slices
would cost about 190 ps, so these cells are placed in top rows along the
south edge. The record link, register bus and status ports have a register
at each end, and the period is split evenly between the levels.

6.2 Static IR drop
------------------------------------------------------------------------------

The limit is 3% of each rail at 1.25 times peak, which is 2.4% at peak because
drop scales with current. The drops of the slice's grid and of the top's grid
and bumps add, so the limit is split into 0.4% for the slice and 2.0% for the
top at peak (0.5% and 2.5% at 1.25 times peak). Peak load is all four slices
at one event every two cycles, each event writing its record. The SRAM powers
for IR analysis are 9 mW for a 256x128, 6 mW for the 2048x39 and 5 mW for the
256x64.

7 Floorplan
==============================================================================

The die is twice as wide as it is high. The slices stand in a row along the
south edge, 0 to 3 from west to east, 12 um apart at most, so the VDD_P23 bumps
form one block over slices 2 and 3. Links and register buses leave the slices
to the north into a band that holds the clamps, the sequencer and the bridge.
The builder column runs up the east edge above the 30 x 30 um keep-out at the
south-east corner. Sizes, track counts and utilization arithmetic are given in
the Noatak-CFE Floorplan document.

8 Verification
==============================================================================

8.1 Reference model
------------------------------------------------------------------------------

A Python reference model, written from the interface specification alone,
computes a slice's records and counters one event at a time and the packet
built from each record. The testbenches compare the RTL and the netlists
with it through vector files generated from fixed seeds. Its scope and unit
tests are given in the Noatak-CFE Reference Model document.

8.2 Testbenches
------------------------------------------------------------------------------

The slice testbench checks every record against the model, every beat against
the link rule (Interface Specification, Section 1.5) and every register
answer. The top testbench runs all four slices and checks every packet and
register answer. The workload runs print ``event_interval_cycles``, and slice
runs with ``fb_ready`` high print ``record_latency_cycles``. The runs are:

=====  ================  ======================================================
Bench  Run               Checks
=====  ================  ======================================================
slice  ``workload``      sustained vectors, event interval and latency figures
slice  ``phase``         latency on each phase, same-flow pairs at every gap
slice  ``link_blip``     ``fb_ready`` low for one cycle at every beat position
slice  ``link_stall``    drop on a full queue, next event inside the interval
slice  ``config``        weights, interval and enable changed between vectors
slice  ``idle_wrap``     flow idle past the notification time's range
slice  ``reset``         reset in mid-traffic, access in the first cycle after
slice  ``registers``     reset values, masks, counters, answers during the walk
slice  ``random``        random flows, configuration and ``fb_ready``
top    ``workload``      four slices at full rate, event interval, activity
top    ``vectors``       packets of each slice against the model
top    ``tables``        every word of each table, staging order
top    ``ahb_errors``    size, alignment and unmapped address
top    ``power``         off and on sequences in traffic and under polling
top    ``core_reset``    core reset alone in mid-traffic
top    ``ahb_reset``     AHB reset alone in mid-traffic
top    ``backpressure``  ``m_axis_tready`` stalls, drops, packet completion
=====  ================  ======================================================

8.3 Model checking
------------------------------------------------------------------------------

``make model`` checks the read-modify-write pipeline cycle by cycle, with the
skid buffer, phase slots, S1 select, a tracker of depth 6 and the S8 write,
for two flows in one bank. It checks that every field group reads its flow's
newest version, that SRAM data is taken only in the cycle after its read, that
no bank is read and written in one cycle, that the tracker never runs out, and
that the notification time is that of the last record sent. Data values are
reduced to versions. Registers, reset, the power sequences and the
link are left out, and a full queue at S6 is a free input. Taking every field
at its use stage lost the entry of an older event six stages ahead before the
younger event's S6, which led to the S2 capture of Section 2.3. The slice
``phase`` run repeats that case.

8.4 Gate level, power off and sign-off
------------------------------------------------------------------------------

Sign-off checks both levels in every mode: the testbenches on RTL and
netlists, equivalence, crossings, timing at the slow and fast corners with
parasitics and 5% OCV, layout, static IR, DRC and LVS. Short scripts of the
project cover the rest:

* scan shift simulation of the final netlist through all 21 chains
* a four-state simulation in which no control output is unknown after reset
* power-off simulation of the final netlist, in which every register and
  output of ``u_slice2`` and ``u_slice3`` is unknown while VDD_P23 is off
* flat timing of the top with both levels' netlists and parasitics
* a check of the placed design against the floorplan and scan targets

The design is signed off when both levels pass in all modes and these pass.

9 Targets
==============================================================================

The targets of the block specification are listed below with the run that
measures each.

========================  =========================  =========================
Target                    Limit                      Measured by
========================  =========================  =========================
Setup, SS 0.63 V 100 C    no negative slack, OCV     sign-off timing, flat
                                                     timing script
Hold at SS and FF         no negative slack          sign-off timing
Uncertainty               setup 25 ps (clk) and      constraints by mode,
                          40 ps (hclk), hold 8 ps    sign-off constraint check
Port delays               380 ps events, 420 ps      constraints by mode,
                          notifications, 530 ps AHB  sign-off port budgets
SLVT cells                at most 32%                threshold count, netlists
Starting utilization      54% in slice and top       floorplan check in CI
Channels between slices   at most 12 um              floorplan check in CI
Static IR per rail        3% at 1.25 x peak          sign-off IR, both levels
Event to feedback record  at most 12 cycles          ``workload``, ``phase``
Event rate                one per two cycles         both ``workload`` runs
VDD_P23 off, netlist      no unknown always-on       power-off simulation
                          flop or output, model
                          match after wake
========================  =========================  =========================
