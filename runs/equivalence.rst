==============================================================================
Equivalence of the Slice and Top Netlists
==============================================================================

The slice's placed netlist (``placed.v``, with its scan chains stitched)
and its final netlist are proved equal to the slice RTL, and the
top's final netlist is proved equal to the top RTL with the four
``cfe_slice`` instances as boxes compared at their pins. Each proof holds
``scan_en`` low, leaves out the outputs that only the scan chains drive, and
lets registers pair freely from any power-up. The targets are
``slice-equiv``, ``slice-equiv-final`` and ``top-equiv`` (tools/equiv.mk).

1 Cause
==============================================================================

Since TRACKER_DEPTH became 12, the record store in ``cfe_flow_tracker`` has
12 entries behind a 4-bit ``store_slot``, which has no reset. The five reads
at lines 202 to 206 can therefore pass the end of the store, and the RTL
reference gives x there. The job required the netlist to agree with every
value of such an x, so the search had to rule out slots 12 to 15 from any
power-up. It found no relation between the registers and ended with exit 2.
At depth 8 the index fits the store exactly and no x arises.

Register matching was not at fault. The synthesis record shows 4,296
registers kept under their RTL names and one unread bit removed
(``u_accum.s4_gap_reach_partial[0]``), which no port rests on. The hints came
from the same synthesis run as the netlists.

2 Fix
==============================================================================

The slice job now takes an x of the RTL as a don't-care, which is how the
synthesis treats a read past the end. The x places are listed on every run.
The reset is no longer named, because the proof holds from any power-up.
The top job has two clocks, so the guards against glitches and crossings
are off. The RTL ties ``scan_out[20:16]`` low while top chains 16 to 20 end
there, so those bits are removed from both designs and ``scan_out[15:0]``
are compared. The top needs no don't-care.

3 Results
==============================================================================

The runs are listed below, each with 4 threads. The top netlist was rebuilt
by the flow during this work. The earlier top rows take the RTL from before
the clamp enable change, and the last row takes the current RTL.

=====================  ===========================  ====  ======  =========
Level                  Job                          Exit  Wall    Compared
=====================  ===========================  ====  ======  =========
Slice placed, before   x free, 300 s budget         2     262 s   none
Slice placed, after    x don't-care                 0     3 s     166 + 278
Slice final, after     x don't-care                 0     3 s     166 + 278
Top final (earlier)    boxes, x don't-care          0     7 s     633 + 983
Top final (earlier)    boxes, x free                0     5 s     633 + 983
Top final (rebuilt)    ``make top-equiv``           0     5 s     633 + 983
=====================  ===========================  ====  ======  =========

The compared column gives outputs plus box pins. Each level passed at its
first attempt. Before the fix the check ended without an answer, with 3,562
registers of the reference related to none of the netlist. A copy of each
netlist with the inputs of one gate swapped ended not equivalent (exit 1),
at ``reg_rdata[3]`` of the slice and ``m_axis_tdata[302]`` of the top. The
tool's verdict lines are kept in tools/logs/equivalence_cfe_slice.txt and
tools/logs/equivalence_cfe_top.txt.

4 Spare cells and the ECO stage
==============================================================================

Since release 1.1 the placed proofs read ``spares.v``, the netlist of the
spares stage, in place of ``placed.v``. In run R1 all four proofs passed
with the spare cells as logic that reaches no output (228 a slice, 570 at
the top) and with the ECO stage's changes in the final netlists:
``slice-equiv``, ``top-equiv-placed``, ``slice-equiv-final`` and
``top-equiv``, each ending equivalent (exit 0). Sign-off's equiv, rtl and
structure checks passed on both levels with no entry for the spares.

5 Unchecked
==============================================================================

* Scan mode is not covered. Note that the clamp enable change
  (``p23_clamp = p23_isolate & ~scan_en``) is invisible with ``scan_en``
  low: the top netlist, which holds it, also proves against the RTL from
  before it.
* Glitches and crossings between ``clk`` and ``hclk`` are not looked for.
* The slice's five store reads at slots 12 to 15 may take any value. With
  16 entries or a bounded index in the RTL, the don't-care can be dropped.
* The slices inside the top are compared at their pins only. Their inside
  is covered by the slice proofs.
