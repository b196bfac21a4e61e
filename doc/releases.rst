==============================================================================
Noatak-CFE Release Changes
==============================================================================

Noatak-CFE is released as commits of this repository, each signed off by a
clean run of ``make signoff`` in a fresh clone. This document gives the
changes of each release against the one before, with the reason and gain
of each. The sign-off runs, verdicts, figures, hand-off and CI of every
release are recorded in Noatak-CFE Releases, and the views that the chip
takes again in the Noatak-CFE Integration Notes. In the change tables the
last column names the runs that measured the row's figures, in the order
the figures are given.

1 Release 1.0
==============================================================================

Release 1.0 is commit b954675, signed off by run V1-SO (made at commit
7396cf7). Its record is Noatak-CFE Releases, Section 2.

The RTL was frozen at commit 23799b5, ahead of the release. From then on an
RTL change needs a reason from a report, a review or a failing test, and CI
runs coverage with the mutants at both levels. Two changes followed before
the release. The top's slice reset registers are cleared by the core reset
at once, after the top's gate-level simulation failed in run T3-SO (commit
5f949fc). The isolation clamps pass while ``scan_en`` is high, because the
isolation register on top chain 18 hid the chains of slices 2 and 3
(commit 537e3d0).

2 Release 1.1
==============================================================================

Release 1.1 is commit 952e525, signed off by run V2-SO. Its changes,
figures and checks are recorded in Noatak-CFE Releases, Section 3, and the
views that changed for the chip in the Noatak-CFE Integration Notes,
Section 9.

3 Release 1.2
==============================================================================

Release 1.2 is commit 2ec8954, signed off by run V3-SO. It gave the top the
outline of the 54% starting utilization and narrowed the slice by one site
(Top Outline at 54% Starting Utilization). Its record is Noatak-CFE
Releases, Section 4, and the views that changed for the chip are listed in
the Noatak-CFE Integration Notes, Section 10.

4 Release 1.3
==============================================================================

Release 1.3 is commit ce35479, signed off by run V5-SO. It recovers the
setup margin that release 1.2 gave away, with the RTL, the testbenches,
both outlines and all pins unchanged. Its record is Noatak-CFE Releases,
Section 5, and the causes and attempts are in Noatak-CFE Margin and Clock
Tree, Release 1.3. The changes against release 1.2 are listed below.

======================================  ============================================  ==============
Change                                  Reason and gain                               Runs
======================================  ============================================  ==============
The top's slices, or the clock gates    behind a slice pin the tree builder balanced  R2, V3-SO,
of slices 2 and 3, come off the tree    the registers against the slice's 250 ps of   V5-SO
builder and hang on the clock root      insertion, wherever it put the gates. The
through tap buffers, with trunk delay   top's skew fell from 72.8 to 44.5 ps
if a slice comes late
Each SRAM's clock buffer beside the     at the SRAM its wire loaded a shared net and  R2
leaf buffer that it mirrors             clocked 380 registers up to 60 ps late
Constraints read again on the top's     port budgets count from the register that
final tree and on global-route wires    stands for the mean on that tree, as at
                                        sign-off
ECO stage extracts and reads in the     the stage's own timer read the top 26 ps      R2, V4-SO
sign-off timer                          optimistic and output ports 27 ps
                                        pessimistic. Its slack now equals sign-off's
                                        (0.0 ps)
ECO stage swaps threshold voltage       a swap keeps footprint and wires. 36 swaps    S1
first, on the paths under the margin    lifted the slice from +24.7 to +42.8 ps
ECO stage takes hold buffers off setup  the earlier stages padded hold by up to       A1
paths where hold has room               150 ps on paths with 200 ps of hold to spare
Flat timing in the sign-off timer,      the layout tool's timer read an output port   not recorded
side by side, with the clock skew       59 ps lower on the same SPEF
``make correlation``, ``make leakage``  the stage against sign-off, and leakage and
and a clock-skew report                 SLVT share by threshold voltage
======================================  ============================================  ==============

5 Release 1.4
==============================================================================

Release 1.4 is commit dec5acc, signed off by run V6-SO. It is release 1.3's
routed top with its scan outputs gated, as a metal-only ECO on the spare
cells placed for such fixes. The slice, the RTL of both levels and every
layer below the wiring of the changed nets are those of release 1.3. Its
record is Noatak-CFE Releases, Section 6, and the ECO's own record is
Noatak-CFE Scan Output ECO, Release 1.4. The changes are listed below.

======================================  ============================================  ==============
Change                                  Reason and gain                               Runs
======================================  ============================================  ==============
Each ``scan_out`` bit is its chain's    the slices' chains end on flops without       V6-SO
output ANDed with ``scan_en``, by 42    reset, so ``scan_out[7:0]`` was unknown from
spare cells of the released top         reset, and every bit that no clamp held
(interface specification, Section 2.8)  switched with functional data in ``func``
                                        and ``func_p23off``. The new bench fails on
                                        1.3's top at 8.4 ns
ECO stage ``scan_eco`` on the routed    a late fix keeps the base layers. 77 nets     V6-SO
top, with its own sign-off              changed and 104 were rerouted, and no cell
configuration ``cfe_top_eco`` and a     was added, removed, moved or resized
frozen table
The two output exceptions on            they bounded a path that now ends on a gate
``scan_out`` left out of the ECO's      held at 0 in those modes. The shift mode's
``func`` and ``func_p23off`` SDC        constraints are unchanged
The same change as a patch on scan      the next full build gates at stitching and
stitching (``eco/``)                    keeps a port buffer at each port
Hand-off of the changed top, with a     the chip takes the top's GDS, netlist, SPEF
check that its LEF equals 1.3's         and timing views again, and the LEF as it is
======================================  ============================================  ==============

Commit 263d46b, after the release commit, also changes the patch for the
next full build and its structural check, which ``make signoff`` does not
run.

6 Release 1.5
==============================================================================

Release 1.5 is commit bea3d02, signed off by run V9-SO. It is a full build
of both levels, which recovers power and cells at their causes and carries
release 1.4's scan output gate into the RTL and the stitching. The scan ECO
stage and ``cfe_top_eco`` are retired, because the gate leaves them no
work, and a later metal-only fix would need a patch of its own against
1.5's top. Release 1.4 is still rebuilt from its commit dec5acc by ``make
signoff`` and ``make handoff`` in a fresh clone, which build and sign off
its ECO top as before. The record is Noatak-CFE Releases, Section 7, and
the causes and attempts are in Noatak-CFE Power and Area, Release 1.5. The
changes are listed below.

======================================  ============================================  ==============
Change                                  Reason and gain                               Runs
======================================  ============================================  ==============
Each SRAM clocked through a clock gate  an SRAM drew 3.2 mW of clock power whether    PR0, V6-SO,
on its chip enable, which ``scan_en``   accessed or not. The slice fell from 36.0 to  V9-SO
opens (design review row P2)            33.2 mW and the block from 188.5 to
                                        167.6 mW, counted in the SRAM view, which
                                        charges 1.345 pJ on every clock edge
                                        whatever the chip enable (its ``clk`` power
                                        has no ``when``). A memory that gates its
                                        own clock while disabled would leave 0.15 mW
                                        of the slice's 2.78 mW gain and 1.0 mW of
                                        the block's 21.0 mW
``scan_out[15:0]`` ANDed with           the RTL showed the chains at the pins. The    V9-SO
``scan_en`` in the RTL and              RTL, the netlist and the own equivalence
``scan_out[20:16]`` at stitching, and   agree, and the strobe check holds 5 ns at SS
the ECO stage retired
Hold repair of missing endpoints only   the router padded endpoints that met hold.    PR0, V7-SO
in the tree and global-route stages,    Hold buffers fell from 922 to 237 in the
and ECO hold at the sign-off reading    slice and from 3,269 to 1,501 in the top,
                                        and the top's cells from 34,038 to 31,760
SRAM clock gates fed two tree buffers   the SRAM inputs need 50 ps of hold. The tree  PR0, PR1
ahead in the slice, one in the top      stage's hold buffers on slice SRAM inputs
                                        fell from 258 to 7
The event ready gates take the core     their reset hung deep in the reset net's      V7-SO, V8-A
reset from a driver of their own at     buffer tree, 337 ps to the south edge, and
the synchronizer                        ``ev0_ready`` and ``ev1_ready`` read 40.2
                                        and 41.3 ps. They now read 115 to 120 ps
                                        before the ECO
Leakage recovery keeps cells on hold    the recovery had been taken back for a        V8-A, V7-SO,
paths within 5 ps of the margin         0.2 ps move of one hold endpoint. Top         V9-SO
                                        leakage at SS fell from 316.3 to 181.6 uW
                                        and SLVT cells from 3,398 to 1,653
Both levels keep release 1.4's pins,    placed again on the new netlist, 1,460 pins   V7-SO3, V9-SO
from pin files generated from its LEF   had moved. Both LEFs now equal 1.4's byte
                                        for byte
ECO runs no session for a mode whose    with 1.4's pins the electrical repair, on     V9-A to V9-C
misses an earlier mode repaired, and a  the router's own sharper limits, spoiled a
pass taken back for slew and load       stream output path and took the hold repair
changes runs again without them         back with it
ECO puts port buffers back, repairs     ten address inputs lost their buffer in       V7-A
setup to the sign-off reading and hold  timed placement, the hold repair had taken a
within the setup margin, and ends with  path from 59 to 14 ps, and SLVT cells sat on
a leakage recovery pass                 paths with room
Power goals in each level's sign-off    the release's 5% aims, checked by sign-off
configuration
Hand-off IR solver gives each SRAM its  the solver added the SRAM's Liberty power     V6-SO
specified power alone                   again, and VDD read 1.89% for 1.40%
                                        (sign-off 1.42%)
Hand-off LEF held against release       outlines, pins and pin order are kept
1.4's
======================================  ============================================  ==============

7 Release 1.6
==============================================================================

Release 1.6 is commit bb5d487, signed off by run V11-SO. It adds the
1,300 MHz grade beside the standard grade and closes the items that
release 1.5 left open. The standard grade's layouts are release 1.5's,
rebuilt to the same bytes, and release 1.5 is still rebuilt from its
commit bea3d02 alone. The record is Noatak-CFE Releases, Section 8, and the
causes and attempts are in Noatak-CFE 1,300 MHz Speed Grade, Release 1.6,
and Noatak-CFE Level Correlation, Release 1.6.

7.1 Changes
------------------------------------------------------------------------------

The changes of release 1.6 are listed below.

======================================  ============================================  ==============
Change                                  Reason and gain                               Runs
======================================  ============================================  ==============
Speed grade as a make variable. The     one RTL, outline and pin set serve both
constraints take the core period from   grades. The faster grade builds in its own
the environment, and the slice's        folder and signs off as ``cfe_slice_1300``
record link and register bus half of    and ``cfe_top_1300``
it
Both levels take the released outline   the faster netlist would have made the slice  G1, G2
from the LEF, beside the pins           one site wider
A grade's own layout settings follow    the faster slice's ECO prices setup higher    G3, G4
the standard ones                       and aims 2 ps above the margin. The standard
                                        grade is unchanged
Every top stage's hash holds the slice  new slice timing views had left the top's     G4, G5
views' checksum                         timed placement and repairs as they were
Clamp force bench expects ``scan_out``  the interface specification gates the scan    V9-SO, CF1
at 0 while ``scan_en`` is low           outputs. ``make signoff`` no longer fails on
                                        a listed check, and a fault without the gate
                                        fails the bench
Flat timing keeps coupling              the record link read 15.2 ps better flat      LC1, LC4
capacitance, the shift bound to the     than by the view. Every slice pin group now
outputs counts clock latency, and       agrees within 5 ps or has its cause listed
``make level-correlation`` is added
Hand-off drop takes per-instance loads  each top rail agrees with sign-off within     H1-IR, V11-SO
and is held to sign-off at its loads    0.003 points at the same loads. The check is
                                        seen failing on four bad inputs
Extra slice bench of port bounds        it holds the premises of the arguments for    M2
                                        the mutant survivors, which change no output
======================================  ============================================  ==============

7.2 Open items without a record of their own
------------------------------------------------------------------------------

Two of the known weaknesses of release 1.6 are treated in no other
document, so they are given here.

The ECO stage judges hold at FF only. Sign-off also reads hold at SS,
where the slice had +26.7 ps and the top +16.6 ps in run V9-SO, and +22.2
and +20.4 ps in the 1,300 MHz grade (runs G4 and G5, Noatak-CFE 1,300 MHz
Speed Grade, Release 1.6, Section 3).

Besides the five mutant survivors of the Noatak-CFE Design Review Record,
Section 4, the sign-off command sets two mutants aside under its rules for
RAM and clock gate pins. They are an SRAM bank's clock gate enable held at
1 (``cfe_clock_gate.sv`` line 11) and the state RAM's first-row test
(``cfe_state_ram.sv`` line 70).
