==============================================================================
Noatak-CFE Integration Notes
==============================================================================

Noatak-CFE is delivered to the chip as one hard block, ``cfe_top``, with the
four hardened slices ``u_slice0`` to ``u_slice3`` placed inside it. The block
runs on two supplies of the same voltage, VDD for slices 0 and 1 and the top
logic, and VDD_P23 for slices 2 and 3, which the board regulator cuts when
the NIC runs with two ports. Its ports, registers, packet and power
sequences are given in the Noatak-CFE Interface Specification, and its
design, budgets and targets in the Noatak-CFE Block Specification.

1 Hand-off views
==============================================================================

The project's Makefile builds every view below from a checkout. The corners
are the kit's slow (SS), typical (TT) and fast (FF) corners.

================  =============================================================
View              Contents
================  =============================================================
GDS               ``cfe_top`` with the slices merged in, streamed out at the
                  block's outline
LEF               abstract of ``cfe_top`` with its outline, signal pins,
                  routing blockages and power pins on M8 and M9
Liberty           timing model of ``cfe_top`` at slow, typical and fast, and of
                  ``cfe_slice`` for flat analysis
Netlists          final Verilog netlists of ``cfe_slice`` and ``cfe_top``,
                  with scan inserted
SPEF              parasitics of each level extracted from its final layout,
                  one file per corner
SDC               one file per mode: ``func``, ``func_p23off`` and ``shift``
UPF               the two power domains, their supplies, the power states and
                  the isolation of slices 2 and 3
================  =============================================================

The timing models assume the port conditions of the block's SDC, which are
listed below. Chip paths to and from the ports must fit in the external
delays, which apply in both directions.

=================  ========  ==============  ===================================
Ports              Clock     External delay  Driver and load
=================  ========  ==============  ===================================
``evN_*``          ``clk``   380 ps          ``BUFx2_ASAP7_75t_R``, 5 fF
``m_axis_*``       ``clk``   420 ps          ``BUFx2_ASAP7_75t_R``, 5 fF
AHB-Lite           ``hclk``  530 ps          ``BUFx2_ASAP7_75t_R``, 5 fF
=================  ========  ==============  ===================================

The power controller and reset inputs are asynchronous and are synchronized
inside the block.

2 Power controller handshake
==============================================================================

The chip's power controller and the block follow a four-phase handshake on
``pmc_p23_off_req``, ``pmc_p23_pwr_ok`` and ``pmc_p23_off_ack``. The block
synchronizes both inputs, so the controller may drive them from any clock.
The controller may cut VDD_P23 only while ``pmc_p23_off_ack`` is high, may
raise the request only while the acknowledge is low, and may lower it only
while the acknowledge is high. It raises ``pmc_p23_pwr_ok`` once VDD_P23 is
within its range, and the block starts slices 2 and 3 only after the request
is low and power is good. After a chip reset the acknowledge is high until
then, whatever the supply. While slices 2 and 3 are off or in a sequence,
their event ports hold ``evN_ready`` low and register accesses to them end
with ERROR. The exact rules are given in the Noatak-CFE Interface
Specification, Section 2.6.

3 Clocks, resets and scan
==============================================================================

The clocks are listed below. Both enter at ports of the same name, and the
block builds its own trees.

========  ======================  ===============  ===========================
Port      Functional modes        Shift            Relation
========  ======================  ===============  ===========================
``clk``   1,190 MHz (0.840 ns)    100 MHz (10 ns)  core clock
``hclk``  750 MHz (1.333 ns)      100 MHz (10 ns)  asynchronous to ``clk``
========  ======================  ===============  ===========================

``rst_n`` (core) is asynchronous, active low and synchronized inside the
block, so it may be asserted and released at any time. ``hresetn`` (AHB)
may be asserted at any time, and must be released as AHB-Lite requires,
after a rising edge of ``hclk`` with no transfer on the bus, because the AHB
slave takes it as the synchronous reset of its own state so that it can
serve a transfer in the first cycle after reset. The two resets are
independent of each other. The effect of each reset alone is
given in the Noatak-CFE Interface Specification, Section 2.7. After
``rst_n`` rises, each slice initializes its flow state for 256 cycles with
its ``evN_ready`` low, and slices 2 and 3 become usable about 280 cycles
after reset when VDD_P23 is on.

Scan uses mux-D flops with ``scan_en``, which the chip holds low in
functional modes. There are 21 chains on ``scan_in[20:0]`` and
``scan_out[20:0]``: chains 0 to 15 run through the slices, four in each,
and chains 16 to 20 through the top, four on ``clk`` and one on ``hclk``.
Shift runs at 100 MHz on both clocks with VDD_P23 on. No chain crosses a
clock or power domain. While VDD_P23 is off, the scan outputs of slices 2
and 3 are clamped to 0 like their other outputs.

4 Pins
==============================================================================

The pins are placed on the block's edges as listed below, following the data
flow from the receive parser to the transmit path.

======================  =======================================================
Ports                   Edge
======================  =======================================================
``evN_valid``,          south, under slice N (0 to 3 from west to east)
``evN_ready``,
``evN_data[127:0]``
``m_axis_*``            east, above the process monitor's keep-out
AHB-Lite (``hclk``,     west
``hresetn``, ``hsel``,
``haddr[31:0]``,
``htrans[1:0]``,
``hwrite``,
``hsize[2:0]``,
``hburst[2:0]``,
``hprot[3:0]``,
``hwdata[31:0]``,
``hready``,
``hreadyout``,
``hrdata[31:0]``,
``hresp``)
``pmc_p23_*``           west
``scan_en``,            west
``scan_in[20:0]``,
``scan_out[20:0]``
``clk``, ``rst_n``      north, centre
======================  =======================================================

5 Process monitor keep-out
==============================================================================

A 30 x 30 um area at the block's south-east corner is kept free for the
chip's process monitor. The block places no instance and routes no signal
wire inside it, and its abstract has no signal-layer blockage there, so the
chip can place the monitor and route to it across the block's south or east
edge. The notification pins stand on the east edge above the keep-out.

6 Bumps and power grid
==============================================================================

VDD, VDD_P23 and VSS reach the block from the chip's bumps on a 50 um array,
which land on the block's straps on M8 and M9. VDD_P23 bumps must stand only
over slices 2 and 3, which sit side by side at the east end of the slice
row. VDD and VSS bumps cover the rest of the block, and VSS is common to
both domains. The bump map is drawn with the block's floorplan and is given
in the Noatak-CFE Floorplan document. The block's static IR budget is 3% of
each rail at 1.25 times peak load, counted from the bumps down, so drop in
the package and the board is outside it.

7 What is not provided
==============================================================================

The following are not part of the block, and the reasons are given with
each:

* Level shifters. VDD and VDD_P23 have the same voltage, so none is needed.
* A power switch. The board regulator cuts VDD_P23, and the block only
  isolates, resets and stops slices 2 and 3 before the cut.
* Retention. The flow state of slices 2 and 3 is lost while they are off,
  and the block reinitializes it on wake.
* The process monitor, which the chip places in the keep-out.
