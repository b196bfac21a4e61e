==============================================================================
Noatak-CFE Scan Output ECO, Release 1.4
==============================================================================

Release 1.4 gates each bit of the top's ``scan_out`` with ``scan_en``, so
the block's test outputs are 0 whenever ``scan_en`` is low (interface
specification, Section 2.8). The change went into release 1.3's routed top
as a metal-only ECO on the spare cells placed for late fixes: no cell was
added, removed, moved or resized, and the slice is unchanged. The figures
below are those of the clean run V6-SO (``make signoff`` in a fresh clone of
commit dec5acc, Noatak-CFE Releases, Section 6) unless a row names another
run.

1 Cause
==============================================================================

The slices' chains end on flops without reset. In release 1.3 the top
passed each chain's last flop straight to its ``scan_out`` pin, so
``scan_out[7:0]`` (slices 0 and 1) was unknown from reset until each chain
was loaded, and in ``func`` and ``func_p23off`` every bit that no clamp held
switched with functional data: ``scan_out[20:16]`` from the top's chains
always, and ``scan_out[15:8]`` while slices 2 and 3 were on. The finding is
row P1 of the design review (Noatak-CFE Design Review, Section 3).

The new gate-level bench (``make scan-out-sim``, ``tb/gate/scan_out_tb.sv``)
was written from Section 2.8 of the interface specification. It samples
every ``scan_out`` bit on each clock edge with ``scan_en`` low from the end
of reset, in four phases: VDD_P23 cut right after reset with no event (the
two-port configuration from boot), VDD_P23 on under traffic, cut and woken
after traffic, and the capture cycle of a scan test. With ``scan_en`` high
it loads all 21 chains, captures once, and unloads, strobing the first
unload bit 5 ns after ``scan_en`` rises and before the first shift edge.
On release 1.3's final top netlist it fails, as ``make
scan-out-sim-base`` requires (run V6-SO):

.. code-block:: text

   scan-out-sim-base: PASS, the bench fails on the released top: first failure:
     scan_out[0] is 1 at 8.400 ns in phase p23_off_from_boot, scan_en low, clk edge

Bits 1 to 3 were unknown at the same instant. That failure is the reason for
a change after RTL freeze.

2 The ECO stage
==============================================================================

The stage ``scan_eco`` (``flow/top/scan_eco.tcl``, database
``7_1_scan_eco``) starts from ``build/top/6_final.odb``, the released top
built by the unchanged flow of the same checkout, and first checks that the
base's final DEF has the SHA-256 of release 1.3's (``eco/``). It finds the
free spares by connectivity, not by name: every input on a tie net of the
spares and the output open. For each of the 21 ports it takes the AND from
one spare cluster as a gate and a port driver, and assigns ports to
clusters by least total distance to the chain's route:

===============================  ==============================================
Gate                             Port driver
===============================  ==============================================
AND2x2                           BUFx4
AO21x1, B on its tie             BUFx2
NAND2x1                          INVx1 or INVx2
AOI22x1, B1 and B2 on their tie  INVx1 or INVx2
OAI22x1, A2 and B2 on their tie  INVx1 or INVx2
===============================  ==============================================

The port keeps its net. The chain's last driver moves to a new net
``scan_out_chain_k``, the middle net is ``scan_out_gate_k``, and ``scan_en``
is taken from the nearest non-inverted net of its existing tree. Only the
changed nets are routed again (incremental global and detailed route),
and ``scan_eco_final`` extracts and writes the views as the flow's final
stage does. The stage took 27 seconds in V6-SO. The first trials wired the
AND straight to the port, which failed the port buffer rule on 11 ports,
and used x1 drivers up to 132 um from the port, which left 366 to 530 ps
slews against the 320 ps limit; the stage now reaches at most 75 um with
an x1 driver, 140 um with an x2 and 250 um with BUFx4.

The stage's record (``build/top_eco/reports/scan_eco_spares.tsv``) lists
42 spares. Distance is the route distance from the spare to the chain net
it serves.

============  =====================  ======================  ========
Port          Gate                   Driver                  Distance
============  =====================  ======================  ========
scan_out[0]   registers_28 AOI22     registers_28 INVx2      1.0 um
scan_out[1]   band_10 AO21           band_10 BUFx2           49.9 um
scan_out[2]   band_9 AOI22           band_9 INVx2            18.5 um
scan_out[3]   band_9 OAI22           band_9 INVx1            22.9 um
scan_out[4]   band_11 NAND2          band_11 INVx2           66.5 um
scan_out[5]   band_9 AND2            band_9 BUFx4            12.6 um
scan_out[6]   band_10 AND2           band_10 BUFx4           33.9 um
scan_out[7]   band_9 AO21            band_9 BUFx2            10.3 um
scan_out[8]   band_11 AND2           band_11 BUFx4           55.5 um
scan_out[9]   band_10 NAND2          band_10 INVx1           30.8 um
scan_out[10]  band_12 AND2           band_12 BUFx4           75.2 um
scan_out[11]  band_12 NAND2          band_12 INVx2           80.5 um
scan_out[12]  band_11 AO21           band_11 BUFx2           82.8 um
scan_out[13]  band_12 AO21           band_12 BUFx2           63.9 um
scan_out[14]  band_10 OAI22          band_10 INVx2           13.4 um
scan_out[15]  band_10 AOI22          band_10 INVx1           8.0 um
scan_out[16]  registers_28 AND2      registers_28 BUFx4      16.5 um
scan_out[17]  registers_28 NAND2     registers_28 INVx1      16.4 um
scan_out[18]  registers_28 AO21      registers_28 BUFx2      17.1 um
scan_out[19]  registers_28 OAI22     registers_28 INVx1      16.1 um
scan_out[20]  band_9 NAND2           band_9 INVx1            35.0 um
============  =====================  ======================  ========

The spares' instance names are ``spare_`` followed by the cluster and the
type (``spare_band_10_and0``). The ports lie on the west edge near
y = 150 to 160 um, so the clusters used are the registers' (x = 14 um) and
the band's at x = 36, 68, 100 and 132 um. The delay from ``scan_en`` to
``scan_out`` is at most 1.80 ns at SS in the layout's timer
(``reports/scan_enable_delay.rpt``), within the 5 ns that Section 2.8 gives
the tester before the first unload strobe.

The own spare checks (``make top-eco-check``) read the record: every used
spare is wired as recorded and every other spare is still tied. On a record
with ``spare_registers_28_aoi0`` left out the check fails, as
``top-eco-check-selftest`` requires (V6-SO):

.. code-block:: text

   PASS  spares used    42 spares of the ECO record wired as recorded, 0 faults
   PASS  spare ties     509 spares: every input on its cluster's tie cell, ...
   FAIL  spare ties     510 spares: ... 3 faults
         spare ties     spare_registers_28_aoi0 A1 is on scan_out_chain_0, not on a
                        TIELOx1_ASAP7_75t_R of the spares
   top-eco-check-selftest: PASS, the record without spare_registers_28_aoi0 fails

The spares left free after the ECO are listed below by type and region, out
of 551 at the top. The strip and the builder keep all of theirs.

=========  =====  ====  =======  =========  =====
Type       Strip  Band  Builder  Registers  Total
=========  =====  ====  =======  =========  =====
and        9      4     11       0          24
ao         9      4     11       0          24
aoi        9      6     11       0          26
buf        9      4     11       0          24
bufx       9      4     11       0          24
inv        18     12    22       0          52
invx       9      4     11       0          24
nand       9      4     11       0          24
oai        9      6     11       0          26
others     81     72    99       9          261
=========  =====  ====  =======  =========  =====

The others are the tie cells, flops, NOR2, OR2, XOR2 and AO22, which the
ECO did not use. With the registers' cluster spent on gates and drivers,
the nearest free AND-type spare of the band and builder lies 143.3 um from
their worst cell, and of the registers 157.3 um (``make top-check-final``,
information only). A second late fix near the west edge would have to
reach further than the 40 um of the floorplan rule.

3 Rerouted nets
==============================================================================

The sign-off command's ``frozen`` check counted 104 rerouted nets, and
``make top-eco-nets`` counts the same 104 from the two final DEFs: the 77
nets that the ECO changed (the 21 port nets, 21 new chain nets, 21 new
gate nets, 9 nets of the ``scan_en`` tree that feed gates, and the tie nets
of the 5 clusters used, which lost the inputs now in use) and 27 that the detailed router moved.
The 27 are neighbours of the new wires in the same routing windows: the
router ripped them up and put them back with shifted jogs and vias to clear
spacing to the new wires. Their lengths changed by at most 0.3 um. Two of
them are clock nets, ``clknet_7_3__f_clk`` (90.3 um) and
``clknet_leaf_71_clk`` (20.6 um), with their lengths unchanged; the skew
is 44.49 ps before and after.

4 The changed top against release 1.3
==============================================================================

``signoff/cfe_top_eco.toml`` is ``cfe_top``'s configuration with its files
pointing at the ECO's build, the locked limits unchanged, the same modes,
macros, crossings, inserted ports and faults, and a ``[frozen]`` table
whose start is the base top of the same run. It gave SIGNOFF PASS in
V6-SO with 32 checks passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 138 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 405 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfe_top_eco: 32 passed; not applicable: antenna, rebuilt

The goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0, and ``nets_rerouted`` is 104.

The ECO's ``func`` and ``func_p23off`` constraints are the released ones
without their two exceptions to ``scan_out``, which bounded the path from
the chains to the pins; that path now ends at a gate whose other input,
``scan_en``, is 0 in those modes. The shift mode's constraints are
unchanged. The exceptions fell from 24 to 22 and the excepted endpoints
from 3,830 to 3,762.

The table below sets the changed top against the base top of V6-SO, which
is byte for byte V5-SO's release 1.3 top; the base column was measured by
``signoff run`` of ``cfe_top`` with the slack, clocks, IR, power and
routing checks in the same clone. Slack is the worst over each mode.

===================================  ===============  ===============
Figure                               Release 1.3      Release 1.4
===================================  ===============  ===============
Setup, func, SS / TT / FF            +44.2 / +147.1   +44.2 / +146.9 /
                                     / +197.8 ps      +197.7 ps
Setup, func_p23off, SS / TT / FF     +44.2 / +147.1   +44.2 / +146.9 /
                                     / +197.8 ps      +197.7 ps
Setup, shift, SS / TT / FF           +1278.9 /        +1068.8 /
                                     +1490.3 /        +1349.6 /
                                     +1610.1 ps       +1500.8 ps
Hold, SS / TT / FF                   +24.4 / +15.6 /  +24.4 / +15.6 /
                                     +8.4 ps          +8.4 ps
Setup endpoints under 42 ps at SS    0                0
Clock skew                           44.48 ps         44.49 ps
Port registers from the mean         16.72 ps         16.67 ps
Static IR at peak, VDD               1.42%            1.42%
Static IR at peak, VDD_P23           1.44%            1.44%
Static IR at peak, VSS               1.27%            1.27%
Workload power                       188.55 mW        188.55 mW
Wire length                          421,332 um       422,976 um
Cells in the final layout            34,038           34,038
Spares free                          551              509
===================================  ===============  ===============

The endpoints under 42 ps were counted by ``scripts/below_margin.tcl`` on
the whole sign-off runs, in ``func`` and ``func_p23off``. Setup in
``shift`` fell by 210 ps at SS, because the worst shift path now ends at a
``scan_out`` port through its gate and driver; it keeps over 1 ns. Setup at
TT and FF moved by 0.1 ps and hold not at all. The wire grew by 1,644 um,
the new nets to the spares.

5 The bench on the changed top
==============================================================================

``make signoff`` runs the new bench on the ECO's final netlist, and the gate
sims, scan shift through all 21 chains among them, on the same netlist
(V6-SO):

.. code-block:: text

   scan-out-sim: PASS, scan_out 0 in 6398 scan_en-low samples from the end of reset in
     phases p23_off_from_boot, pwr_on_traffic, off_and_wake and scan_capture; load,
     capture and unload of 21 chains at 10 ns, 23178 flops loaded, 46377 bits strobed
     as the flops held (0 captured unknown), first unload bit at 5 ns after scan_en rose
   scan-shift-top: PASS, reports and netlists agree on 21 chains; 21 chains, measured
     lengths 1074 (x16)/1470/1470/1470/1471/113 as reported

Equivalence does not compare the scan ports, which are inserted ports, so
the bench is what shows the change.

6 Pictures
==============================================================================

``runs/top_eco_region.png`` shows the west part of the top with the used
spares and the changed nets, and ``runs/top_eco_whole.png`` the whole top
with the region marked (``make top-eco-image``). Both were drawn from a
build of the same ECO stage before V6-SO, whose final DEF V6-SO repeats.

7 Patch for the next full build
==============================================================================

``eco/scan_out_gate.patch`` writes the same change on scan stitching for the
next full build: the stitch stage puts an AND2x2 and a port buffer between
each chain and its port, with the AND's other input on ``scan_en``, and
writes the stitched netlist. ``make eco-patch-check`` applies the patch to a
copy of the checkout, builds the copy through scan stitching, checks the
gates in its netlist (``eco/check_stitch.py``) and runs the new bench on it.
After the reading in the design review (Noatak-CFE Design Review, Section
3) the gates take ``scan_en`` after its port buffer, and the procedures
moved from the scan script that the slice shares into the top's stitch
script. On the working tree after that change (uncommitted run P1-ECO,
build through stitching in 40 s):

.. code-block:: text

   check_stitch: PASS, 21 scan outputs each driven by AND2x2_ASAP7_75t_R of its chain
     and scan_en
   eco-patch-check: PASS, scan_out 0 in 6398 scan_en-low samples from the end of reset
     ... first unload bit at 5 ns after scan_en rose

The structural check fails on release 1.3's final netlist (21 problems,
each port driven by its chain's own driver), as a check must on a bad
input. The first run of the check failed on its own fault, since it took
the port buffer for a second load of the gate; the check was corrected.

8 Not done
==============================================================================

* The patch gates at stitching only. The RTL still passes the chains to
  ``scan_out`` ungated, so the project's own equivalence of the top, which
  compares ``scan_out[15:0]`` with ``scan_en`` at 0, would fail on a full
  build with the patch; the next full build needs the gate in the RTL too.
  No equivalence run compares the 1.4 netlist's scan ports with the RTL;
  sign-off's leaves the inserted scan ports out.
* ``make eco-patch-check`` is not part of ``make signoff``, and ran once, on
  the working tree after the release commit.
* The ECO stage does not check that an unused input sits on the low tie;
  the record check and the bench would see a constant output.
* The delay from ``scan_en`` to ``scan_out`` (1.80 ns at SS) is reported,
  not held to the 5 ns of the interface specification by a check, and the
  bench runs without cell delays.
* The bench sets no least sample count for a phase.
* The nearest free spares to the west edge now lie 143 to 157 um away.
