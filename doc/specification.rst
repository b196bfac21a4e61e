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
``cfe_ev_ingress``    valid/ready input on the even phase, decode, one-way delay
``cfe_flow_tracker``  in-flight record store, older-event match, select
``cfe_state_ram``     two bank wrappers (``cfe_sram_256x128``), walker
``cfe_accum``         gradient, gap, rate sample, dithered averages, LFSR
``cfe_notify``        minimum-interval test, four-record queue, two-beat link
``cfe_slice_regs``    register slave, counters and status
====================  =========================================================

2.2 Pipeline
------------------------------------------------------------------------------

The state RAM is two single-port banks, selected by ``flow[0]`` and
addressed by ``flow[8:1]``. A free-running phase bit toggles every cycle
after reset. ``ev_ready`` is a register that is high only on alternate
cycles, so an accepted event never waits at the input and enters S1 on the
even phase. Banks are read only on the even phase and written only on the
odd phase, and SRAM read data is captured only in the cycle after the read.
The stages are listed below, counted from the cycle in which the event is
registered at the slice input (S0).

=====  =====  =============================================================
Stage  Phase  Work
=====  =====  =============================================================
S0     odd    port registers, one-way delay
S1     even   SRAM read, match against the events in S3, S5, S7 and S9,
              select registered, tracker slot taken
S2     odd    SRAM data or forwarded record registered
S3     even   gap and gradient, gradient saturation, leading-one search
              begun, dither words masked, LFSR step
S4     odd    gradient and marked averages step one, leading one, mantissa
              and table value
S5     even   gradient and marked averages step two, rate product in
              carry-save form, minimum-interval test
S6     odd    rate sample, queue room, send, drop or suppress, new
              notification time, tracker fill
S7     even   rate average step one, beat 0 loaded into the link register
S8     odd    rate average step two, beat 0 on the link, write record
S9     even   beat 1 on the link
S10    odd    SRAM write from the registered write record
=====  =====  =============================================================

Step one of an average forms the sample minus the average plus the dither
and shifts it, and step two adds the result to the average. The rate sample
needs the gap, its leading one, the table and a 14 by 9 bit product, which
take S3 to S6 at the slow corner, so the rate average follows in S7 and S8
and reaches beat 1 directly. The write must fall an odd number of cycles
after the S1 read, because later events read the banks on the even phase.
It is made in S10 from a registered write record, so every input of both
macros comes straight from a flop.

2.3 Forwarding
------------------------------------------------------------------------------

An older event of the same flow that has not yet written the SRAM is two,
four, six or eight cycles ahead (in S3, S5, S7 or S9). In S1 the newest such
event is found and registered as the select. Each field group is taken from
that event at the stage listed below, by which time the older event has
produced it.

============  ==================================  ===============================
Older event   In S2                               Later
============  ==================================  ===============================
2 ahead       arrival and delay (its S4)          averages from its S5 adders at
                                                  S4, notification time from its
                                                  S7 register at S5, rate from
                                                  its S8 adder at S7
4 ahead       arrival and delay (its S6)          averages and notification time
                                                  from its tracker entry at S3,
                                                  rate from its S8 adder at S4
6 ahead       whole record (entry and S8 rate)    none
8 ahead       whole record (write record)         none
============  ==================================  ===============================

Every older event writes ``valid`` as 1, so a forwarded valid flag is
always 1. The model check of this pipeline is described in the Noatak-CFE
Slice Pipeline Model Check.

2.4 Tracker depth
------------------------------------------------------------------------------

``TRACKER_DEPTH`` is a parameter, accepted from 6 to 12. Slots are taken in
turn, and an entry is read for the last time in its own event's S8, eight
cycles after its slot was taken. Events take slots at most every two
cycles, so four slots are in use at most and any depth from 6 to 12 keeps
every entry long enough. The event rate stays one per two cycles and the
latency ten cycles, and depth changes only area. The depth is set to 12,
which gives 14,714 cells, the nearest of the range to the 26,000-cell
estimate (13,267 at 8 and 12,634 at 6).

2.5 Latency and output queue
------------------------------------------------------------------------------

Latency is counted from the event's transfer at the slice port to the
transfer of its record's second beat, with ``fb_ready`` high. An event is
transferred only in a cycle in which ``ev_ready`` is high, is in S0 in the
next cycle and leaves its second beat in S9, so the latency is ten cycles
for every event. The limit is 12, which leaves two cycles of margin.
Queueing behind earlier records is measured apart.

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

Each slice's record FIFO holds four records (eight beats). ``fb_ready`` is
raised only with room for four beats after the cycle in which it is decided.
Three beats can still arrive under the values already on the link, and one
more because the landing register counts as held. A record stays in the FIFO
from its first beat until its return path has been read, so one slice that
sends a record every two cycles holds up to five beats, and never more than
four once the pop of that cycle is counted. Eight beats therefore keep
``fb_ready`` high for one slice alone at the builder's full rate. A FIFO
without a whole record holds at most two beats, so it always has room for
four and ``fb_ready`` rises in the next cycle. A slice that stopped after a
first beat can then always send the second.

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
synchronizer. Every other reset is synchronous, because the kit's scan
flops have no reset pin, and each slice takes a synchronous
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
clamped to 0. The clamp enable is the isolation output gated by ``scan_en``
low, so that shift, which runs with VDD_P23 on, passes their scan outputs
whatever the isolation register holds. ``scan_en`` must therefore stay low
while VDD_P23 is off. Every clamp is kept as synthesized, and the layout
places none in the switched region. Both supplies have the same voltage, so no level shifter is needed.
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
to the north into a band that holds the record queues, the clamps and the
register fabric.
The builder column runs up the east edge above the 30 x 30 um keep-out at the
south-east corner. Sizes, track counts and utilization arithmetic are given in
the Noatak-CFE Top Floorplan document.

The slice's die is 70.092 x 146.07 um: 2,227.8 um2 of cells and 2,809.0 um2
of SRAMs at 54% need a core of 9,327 um2, drawn 2.15 times as tall as wide
and rounded down to whole sites (65.772 x 141.750 um, 54.02%) with a margin
of 2.16 um. The top's die is 341.28 x 170.64 um (58,236.0 um2). It holds the
four slice footprints, the keep-out, and the top's synthesized cells and
SRAMs at 54.1%. The 22.68 um band above a 7-row strip carries the 792 wires
measured along its middle, the channels between slices are 0.756 um, a
3.456 um channel west of the 2048x39 SRAM takes band wires down to M6 over
it, and the builder column is 55.19 um wide against its least 51.41 um.
The peer SRAMs stand on the keep-out, so that the band's wires spread into
the free rows at the column's north end.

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
slice  ``phase``         lone events, same-flow pairs at every gap, model cases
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

``make model`` checks the read-modify-write pipeline as built, cycle by
cycle, with the alternating ``ev_ready``, phase slots, the S1 select over
events 2 to 8 cycles ahead, a tracker of depth 6 and the S10 write, for two
flows in one bank. It checks that every field group reads its flow's newest
version at the stage where the RTL takes it, that SRAM data is taken only in
the cycle after its read, that no bank is read and written in one cycle,
that no live tracker entry is overwritten, and that the notification time is
that of the last record sent. Data values are reduced to versions.
Registers, reset, the power sequences and the link are left out, and a full
queue at S6 is a free input. An earlier model of the planned schedule lost
the entry of an older event six stages ahead before the younger event's S6,
which led to the S2 capture of Section 2.3. The slice ``phase`` run repeats
that case.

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
