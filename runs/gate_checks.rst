==============================================================================
Gate-Level Checks
==============================================================================

Run G1 ran the project's own gate-level checks (``make gate-sims``, 4.6
minutes) on the routed netlists of the slice (S3) and of the top (T2), with
the four-state simulator, zero delay and the kit's cell models. Every check
passed. Each was also seen to fail once on a damaged copy of its netlist.

1 Results
==============================================================================

The results are listed below.

==================  ========================================================  ======
Check               Figures                                                   Result
==================  ========================================================  ======
scan-shift-slice    4 chains of 1,074 flops, none inverted, 4,296 flops read  pass
                    back in report order
scan-shift-top      21 chains: 16 of 1,074, then 1,471, 1,471, 1,471, 1,472   pass
                    and 113, slices 2 and 3 through their clamps
reset-sim-slice     no control output unknown in 307 samples                  pass
reset-sim-top       no control output unknown in 308 samples                  pass
power-off-sim       VDD_P23 off twice (1,483 cycles), 8,592 flops and 4       pass
                    SRAMs of slices 2 and 3 unknown while off; none of
                    14,596 always-on flop bits and no top output unknown;
                    packets 86, 66, 178, 180 equal the model
==================  ========================================================  ======

2 Failures on damaged netlists
==============================================================================

A cut scan input in a slice chain and in top chain 17 failed both scan
checks, and a bypassed flop measured a chain of 1,073. A cut data input of
the ``reg_ack`` flop failed the slice's reset check, and of the
``pmc_off_ack`` flop the top's. Forcing every clamp open failed the
power-off check at 6.7 ns with the supply off.

3 Findings
==============================================================================

The power sequencer's isolation register lies on top chain 18. The scan
check passes because that chain shifts a pattern that keeps isolation low,
and any pattern with a 1 passing that register hides the eight chains of
slices 2 and 3. Layout repair merged 38 of the 340 clamp gates into larger
cells, which still clamp. The slices' ``scan_out[2]`` and ``[3]`` end on
flops without reset and are unknown through reset. The first two stand in
``signoff/pending``, and the interface specification now states that
``scan_out`` is defined only in shift.
