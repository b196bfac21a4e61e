==============================================================================
Noatak-CFE Releases
==============================================================================

Each release is a commit of this repository, signed off by a clean run of
``make signoff`` in a fresh clone with ``build/`` empty and an empty home
folder. The releases are listed below.

=======  =======  ====================  ==========
Release  Commit   Sign-off run          Date
=======  =======  ====================  ==========
1.0      b954675  V1-SO, at 7396cf7     2026-12-21
1.1      952e525  V2-SO, at 952e525     2026-12-21
1.2      2ec8954  V3-SO, at 2ec8954     2026-12-21
1.3      ce35479  V5-SO, at ce35479     2026-12-22
=======  =======  ====================  ==========

1 Rebuilding a release
==============================================================================

A release is rebuilt from its commit, never from a tag, since tags do not
travel with every clone:

.. code-block:: text

   git clone REPOSITORY noatak && cd noatak
   git checkout COMMIT
   mkdir -p build && make signoff && make handoff

The commits between a sign-off run and its release commit change only
documents and run records, so they build the same layouts. The final DEFs
of a clean clone are byte for byte those of the working tree.

2 Release 1.0
==============================================================================

Run V1-SO is ``make signoff`` in a fresh clone of commit 7396cf7, with
``build/`` an empty folder and an empty home folder. It rebuilt both levels
from RTL to GDS, ran the sign-off command on each, and ran every own check.
Both levels gave SIGNOFF PASS and every own check passed. The release runs
of Section 2.3 followed in the same clone.

2.1 Verdicts
------------------------------------------------------------------------------

The verdict lines of V1-SO are listed below. ``make signoff`` took
52 minutes on 15 cores.

.. code-block:: text

   === signoff-slice
   PASS  faults       1 of 1 items passed, 21 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === signoff-slice: pass (7.1 min)
   === signoff-top
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 564 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === signoff-top: pass (34.9 min)
   === own-checks
   PASS  utilization    (4233.0 cells + 5493.7 SRAM) / (59719.7 die - 40984.9 slices
         - 900 keep-out) = 54.5% (at least 54%)
   PASS  clamps         340 clamp instances (340 switched outputs)
   PASS  clamp enable   340 of 340 clamps pass on !u_p23_ctrl.isolate | scan_en through one gate
   scan-shift-slice: PASS, 4 chains, measured lengths 1074/1074/1074/1074 as reported
   reset-sim-slice: PASS, no control output unknown in 307 samples from the first reset edge
   reset-sim-top: PASS, no control output unknown in 308 samples from the first reset edges
   power-off-sim: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles; none of 14596
         always-on bits turned unknown, every clamp 0 on an unknown slice output
   power-off-rtl: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles
   scan-shift-top: PASS, 21 chains, measured lengths as reported
   flat timing: worst setup 18.9 ps (func_p23off, SS), worst hold 7.6 ps (FF)
   === own-checks: pass (9.8 min)
   3 passed, 0 failed

2.2 Figures
------------------------------------------------------------------------------

The main figures are listed below against the last whole runs of each level
before the closure work, S3-SO for the slice and T4-SO for the top. Slack is
the worst over the three modes and the SS, TT and FF corners.

=====================================  ==========  ==========  ==========  ==========
Figure                                 S3-SO       V1-SO       T4-SO       V1-SO
                                       slice       slice       top         top
=====================================  ==========  ==========  ==========  ==========
Setup slack                            +45.1 ps    +45.1 ps    +9.9 ps     +24.4 ps
Hold slack                             +7.3 ps     +7.3 ps     +10.0 ps    +9.1 ps
Flat timing, setup and hold            --          --          +11.7,      +18.9,
                                                               +7.6 ps     +7.6 ps
Die (um2)                              10,246.2    10,246.2    63,896.0    59,719.7
Starting utilization                   54.0%       54.0%       43.8%       54.5%
Synthesized cells                      14,712      14,712      20,443      20,767
Clamps in the final netlist            --          --          300 of 340  340 of 340
Static IR, worst rail                  0.28%       0.28%       1.37%       1.42%
Workload power                         36.0 mW     36.0 mW     188.2 mW    188.3 mW
Clock skew                             --          29.0 ps     16.1 ps     28.5 ps
Line, branch coverage                  100, 100%   100, 100%   98.8,       98.8,
                                                               98.3%       98.3%
Mutants caught, all and control        29, 18      29, 18      28, 20      28, 20
                                       of 30, 20   of 30, 20   of 30, 20   of 30, 20
Faults caught                          --          1 of 1      --          3 of 3
=====================================  ==========  ==========  ==========  ==========

The slice is the layout of S3-SO, rebuilt alike. The top's changes are those
of runs T5 to T7: the clamp enable gated by ``scan_en``, every clamp kept
and held at its slice pin, and the outline at its starting utilization
(Top Outline at the Starting Utilization, Sections 2 to 4). The IR drops of
V1-SO are 1.42% on VDD, 1.29% on VDD_P23 and 1.29% on VSS at 1.25 times
peak, against the top's share of 2.0%. The pictures are
``cfe_top_routed.png`` and ``cfe_slice_routed.png``.

2.3 Release runs
------------------------------------------------------------------------------

``signoff run --release`` of each level then ran in the same clone at
7396cf7, on the layouts of V1-SO. Both gave SIGNOFF PASS with the release
bars, nothing open and no check left out.

.. code-block:: text

   signoff run signoff/cfe_slice.toml --release
   PASS  faults       1 of 1 items passed, 17 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/cfe_top.toml --release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 474 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

The final DEF of each level in the clean clone is byte for byte the one
built in the working tree, so the layouts repeat exactly. Release 1.0 is
commit b954675, which adds this record and the README; the commits
from 7396cf7 to it change only documents, run records, the routed picture
and the budget line of the hand-off's IR report, which had scaled the top's
2.0% share by 1.25.

2.4 Hand-off
------------------------------------------------------------------------------

``make handoff`` ran in a fresh clone of commit b954675
with ``build/`` empty and an empty home folder. It built both levels from
RTL and wrote the views and reports below into ``build/handoff/`` in 7.1
minutes, and exited 0. The top's final DEF is byte for byte that of V1-SO.
The Noatak-CFE Integration Notes, Section 1, give the step that writes each.

=============  ===============================================================
Folder         Files (size)
=============  ===============================================================
cfe_slice/     cfe_slice.gds (25.6 MB), cfe_slice.lef, cfe_slice.spef
               (13.4 MB), cfe_slice.v, cfe_slice_synth.v,
               cfe_slice_{slow,typical,fast}.lib,
               cfe_slice_{func,func_p23off,shift}.sdc
cfe_top/       cfe_top.gds (78.7 MB), cfe_top.lef, cfe_top.spef (29.5 MB),
               cfe_top.v, cfe_top_synth.v, cfe_top_pg.v, cfe_top.upf,
               cfe_top_{slow,typical,fast}.lib,
               cfe_top_{func,func_p23off,shift}.sdc
reports/       timing.rpt with 16 path reports in timing/, ir.rpt with
               ir_VDD.png, ir_VDD_P23.png and ir_VSS.png, power.rpt with 5
               reports in power/, scan_chains.rpt, power_off.rpt and
               power_off.log, and the view checks (read_back.rpt, gds.rpt,
               lef.rpt, upf.rpt, one .lib.rpt and one .sdc.rpt per file)
=============  ===============================================================

Their main figures agree with V1-SO where both measure the same thing:
flat timing +23.3 ps setup in ``func`` at SS and +7.6 ps hold at FF, the
power-off simulation PASS, 21 chains (chain 18 holds the isolation
register), and static drop at 1.25 times peak of 1.41% on VDD, 1.61% on
VDD_P23 and 1.52% on VSS against the top's 2.0% share. The hand-off's drop
analysis is the project's own, with the slices as single loads, so its
figures differ from sign-off's (1.42%, 1.29%, 1.29%). Its own timing
session of the top with the slices' views gives +2.8 ps setup in ``func``
at SS where sign-off gives +24.4 ps. Its worst path, from the isolation
register to ``ev2_ready``, counts the port budget from a register clocked at
419.8 ps, while sign-off takes the mean arrival of 454.5 ps, so the session
is 34.7 ps more pessimistic on every port path. The hand-off report is not
a check, and the choice of that register in the session was not traced
further. The GDS check notes that 205 cells
below ``cfe_slice`` hold each shape twice in the merged stream, with the
same geometry as the slice alone.

2.5 Not run
------------------------------------------------------------------------------

The Murphi model (``make model``) was not rerun, since the slice RTL is
unchanged since its last run. CI (``make ci``) passed in clean clones of
commits 5d39397 (13 minutes) and b954675 (8.7 minutes), 10 steps passed and
none failed.
This is the last run that built release 1.0 from its commit. Its
hand-off SDC and merged GDS were corrected in release 1.1 (Section 3).

3 Release 1.1
==============================================================================

Release 1.1 adds spare cells at both levels, a timing ECO stage on the
routed database, a top GDS with each cell defined once, standalone SDC
files that reproduce sign-off's slack, and an own clamp test. The RTL is
unchanged. Run V2-SO is ``make signoff`` in a fresh clone of commit 952e525,
with ``build/`` an empty folder and an empty home folder. Both levels gave
SIGNOFF PASS and every own check passed. Its final DEFs are byte for byte
those of run R1 in the working tree; the top GDS files have the same size
and differ in 1,578 bytes, which release 1.2 traced to the stream's date
stamps (Section 4.5).

3.1 Verdicts
------------------------------------------------------------------------------

The verdict lines of V2-SO are listed below. ``make signoff`` took
48 minutes on 15 cores, with a CI run beside it for its first 16 minutes.

.. code-block:: text

   === signoff-slice
   PASS  faults       1 of 1 items passed, 20 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === signoff-slice: pass (7.1 min)
   === signoff-top
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 625 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === signoff-top: pass (28.3 min)
   === own-checks
   PASS  utilization    (4887.6 cells + 5493.7 SRAM) / (59719.7 die - 40984.9 slices
         - 900 keep-out) = 58.2% (at least 54%)
   PASS  clamps         340 clamp instances (340 switched outputs)
   PASS  spare ties     570 spares: every input on its cluster's tie cell, clock pins
         low, outputs open, 0 faults
   PASS  spare supply   570 of 570 spares on VDD and VSS outside region P23
   scan-shift-slice: PASS, 4 chains, measured lengths 1074/1074/1074/1074 as reported
   reset-sim-slice: PASS, no control output unknown in 307 samples from the first reset edge
   reset-sim-top: PASS, no control output unknown in 308 samples from the first reset edges
   power-off-sim: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles; none of 14758
         always-on bits turned unknown, every clamp 0 on an unknown slice output
   power-off-rtl: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles
   clamp-force-rtl: PASS, 340 clamps of slices 2 and 3 checked at 31 instants
   scan-shift-top: PASS, 21 chains, measured lengths as reported
   flat timing: worst setup 38.4 ps (func_p23off, SS), worst hold 8.1 ps (FF)
   === own-checks: pass (12.4 min)
   3 passed, 0 failed

3.2 Figures
------------------------------------------------------------------------------

The figures of V2-SO are listed below against those of V1-SO. Slack is the
worst over the three modes and the SS, TT and FF corners. Utilization is
given at floorplan from the synthesized netlist and after placement with
the spares, as ``make utilization`` gives it.

=====================================  ==========  ==========  ==========  ==========
Figure                                 V1-SO       V2-SO       V1-SO       V2-SO
                                       slice       slice       top         top
=====================================  ==========  ==========  ==========  ==========
Setup slack                            +45.1 ps    +44.4 ps    +24.4 ps    +38.0 ps
Hold slack                             +7.3 ps     +7.8 ps     +9.1 ps     +8.0 ps
Flat timing, setup and hold            --          --          +18.9,      +38.4,
                                                               +7.6 ps     +8.1 ps
Utilization at floorplan               54.0%       54.0%       49.7%       49.7%
Utilization after placement            59.5%       59.8%       54.5%       55.0%
Synthesized cells                      14,712      14,712      20,767      20,767
Cells in the final layout              18,296      18,295      31,939      32,726
Spare cells                            --          228         --          570
Static IR, VDD                         0.28%       0.26%       1.42%       1.42%
Static IR, VDD_P23                     --          --          1.29%       1.30%
Static IR, VSS                         --          0.26%       1.29%       1.29%
SLVT share, final layout               2.7%        2.5%        9.1%        9.6%
Clamps in the final netlist            --          --          340 of 340  340 of 340
Workload power                         36.0 mW     36.0 mW     188.3 mW    188.3 mW
Clock skew                             29.0 ps     29.8 ps     28.5 ps     33.9 ps
Line, branch coverage                  100, 100%   100, 100%   98.8,       98.8,
                                                               98.3%       98.3%
Mutants caught, all and control        29, 18      29, 18      28, 20      28, 20
                                       of 30, 20   of 30, 20   of 30, 20   of 30, 20
Faults caught                          1 of 1      1 of 1      3 of 3      4 of 4
=====================================  ==========  ==========  ==========  ==========

The top's setup slack rose by 13.6 ps through the ECO stage (35 changes at
the top, 2 in the slice), whose record is the Noatak-CFE ECO Stage and the
Stream Path. Ten stream output registers stay under its 42 ps margin, at
+38.0 to +41.9 ps, and are on the pending list. The fourth fault is the new
clamp select planted in the top RTL and caught by ``make
clamp-force-rtl``. The pictures ``cfe_top_routed.png`` and
``cfe_slice_routed.png`` are of the V2-SO layouts.

3.3 Release runs
------------------------------------------------------------------------------

``signoff run --release`` of each level then ran in the same clone at
952e525, on the layouts of V2-SO. Both gave SIGNOFF PASS with the release
bars, nothing open and no check left out, and each report says release
true. The two pending rows are the project's own and are not sign-off
items.

.. code-block:: text

   signoff run signoff/cfe_slice.toml --release
   PASS  faults       1 of 1 items passed, 20 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/cfe_top.toml --release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 538 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

3.4 Hand-off
------------------------------------------------------------------------------

``make handoff`` ran in a fresh clone of commit 952e525 with ``build/``
empty and an empty home folder, with the sign-off reports of V2-SO named by
``HANDOFF_SIGNOFF_cfe_slice`` and ``HANDOFF_SIGNOFF_cfe_top``, since a clone
that has not run sign-off has none. It built both levels from RTL and wrote
every view and report in 11.3 minutes, and exited 0. Its final DEFs of both
levels are byte for byte those of V2-SO. The folders hold the views of
Section 2.4, with one SDC file per level, mode and corner (18), and the new
reports ``spares.rpt``, ``spares_cfe_slice.csv``, ``spares_cfe_top.csv`` and
``sdc_clocks.rpt``.

The hand-off's own checks on the corrected views are listed below.

===============================  ==============================================
Check                            Result
===============================  ==============================================
SDC read back against V2-SO      18 of 18 files pass; worst setup and hold per
                                 mode and corner within 0.001 ps, output ports
                                 within 0.05 ps, the same unconstrained
                                 endpoints
SDC of release 1.0, same check   fails by 2.1 ps in ``func`` at SS on these
                                 layouts
GDS, repeated shapes             0 in the top stream; the 1.0 stream fails
                                 with 22,426 repeated shapes in 205 cells
GDS, cells defined twice         0
Spare list                       228 in ``cfe_slice`` and 570 in ``cfe_top``,
                                 all on VDD and VSS of their level
===============================  ==============================================

The top's SDC check of ``func`` at SS, as written:

.. code-block:: text

   item                                   sign-off  standalone  difference
   setup_slack_func_SS_ns                   37.985      37.985      -0.000
   hold_slack_func_SS_ns                    28.574      28.574       0.000
   output_setup/func/SS                    115.540     115.546       0.005
   output_hold/func/SS                     124.970     124.974       0.004
   unconstrained endpoints                      22          22
   sdc_check: PASS

The hand-off's static drop at 1.25 times peak is 1.74% on VDD, 1.31% on
VDD_P23 and 1.42% on VSS, against sign-off's 1.42%, 1.29% and 1.29%, which
the report lists beside it as the signed-off figures. Both load each slice
as one instance; the hand-off's solver matches few inner pins of the dump,
so its own cells' loads differ from sign-off's. The hand-off's timing report
still times in the layout tool, so its top setup in ``func`` at SS reads
+38.9 ps where sign-off gives +38.0 ps; the SDC check above is the one that
holds the views to sign-off.

3.5 CI
------------------------------------------------------------------------------

``.ci/run`` with an empty home folder passed in a clean clone of commit
952e525: 11 steps passed and none failed, in 16 minutes beside the V2-SO
run.

3.6 Not run
------------------------------------------------------------------------------

The Murphi model was not rerun, since the slice RTL is unchanged. Release
1.0 was not rebuilt from its commit in this release; its last build is that
of Section 2.4.

4 Release 1.2
==============================================================================

Release 1.2 gives the top the outline that the 54% starting utilization
gives: 341.28 x 170.64 um (58,236.0 um2) against the goal of at most
58,312 um2, from the synthesized area, with a floorplan designed for it
(Noatak-CFE Top Floorplan, Section 1, and Top Outline at 54% Starting
Utilization). The slice's core is rounded down to whole sites, so that the
slice starts at 54.02%. The RTL and the testbenches are unchanged. Run
V3-SO is ``make signoff`` in a fresh clone of commit 2ec8954, with
``build/`` an empty folder and an empty home folder. Both levels gave
SIGNOFF PASS and every own check passed. Its final DEFs and GDS streams are
byte for byte those of run R2 in the working tree. The commits after
2ec8954 change only documents, run records, the slice's picture and the
make rule that draws it.

4.1 Verdicts
------------------------------------------------------------------------------

The verdict lines of V3-SO are listed below. ``make signoff`` took
34 minutes on 15 cores, with a hand-off build of the working tree beside it
for its first 13 minutes.

.. code-block:: text

   === signoff-slice
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === signoff-slice: pass (5.7 min)
   === signoff-top
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 392 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === signoff-top: pass (18.0 min)
   === own-checks
   PASS  utilization    (2227.8 cells + 2809.0 SRAM) / 9323.2 core = 54.02% at floorplan
         (at least 54%)
   PASS  utilization    (3376.7 cells + 5493.7 SRAM) / (58236.0 die - 40953.4 slices
         - 900 keep-out) = 54.15% at floorplan (at least 54%)
   PASS  clamps         340 clamp instances (340 switched outputs)
   PASS  spare ties     551 spares: every input on its cluster's tie cell, clock pins
         low, outputs open, 0 faults
   PASS  spare supply   551 of 551 spares on VDD and VSS outside region P23
   scan-shift-slice: PASS, 4 chains, measured lengths 1074/1074/1074/1074 as reported
   reset-sim-slice: PASS, no control output unknown in 307 samples from the first reset edge
   reset-sim-top: PASS, no control output unknown in 308 samples from the first reset edges
   power-off-sim: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles; none of 14755
         always-on bits turned unknown, every clamp 0 on an unknown slice output
   power-off-rtl: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles
   clamp-force-rtl: PASS, 340 clamps of slices 2 and 3 checked at 31 instants
   scan-shift-top: PASS, 21 chains, measured lengths as reported
   flat timing: worst setup 13.5 ps (func and func_p23off, SS), worst hold 6.6 ps (FF)
   === own-checks: pass (10.5 min)
   3 passed, 0 failed

4.2 Figures
------------------------------------------------------------------------------

The figures of V3-SO are listed below against those of V2-SO. Slack is the
worst over the three modes and the SS, TT and FF corners. Utilization is
given at floorplan from the synthesized netlist, after placement with the
spares and after routing, as ``make utilization`` gives it.

=====================================  ==========  ==========  ==========  ==========
Figure                                 V2-SO       V3-SO       V2-SO       V3-SO
                                       slice       slice       top         top
=====================================  ==========  ==========  ==========  ==========
Die (um)                               70.146 x    70.092 x    345.60 x    341.28 x
                                       146.07      146.07      172.80      170.64
Die area (um2)                         10,246.2    10,238.3    59,719.7    58,236.0
Strip, band (um)                       --          --          3.24,       1.89,
                                                               23.49       22.68
Builder column (um)                    --          --          56.38       55.19
Channels between slices (um)           --          --          2.00 to     0.756
                                                               2.43
Utilization at floorplan               53.98%      54.02%      49.7%       54.15%
Utilization after placement            59.8%       59.93%      55.0%       59.94%
Utilization after routing              61.0%       61.26%      58.2%       63.64%
Setup slack                            +44.4 ps    +34.5 ps    +38.0 ps    +13.5 ps
Hold slack                             +7.8 ps     +6.6 ps     +8.0 ps     +9.8 ps
Flat timing, setup and hold            --          --          +38.4,      +13.5,
                                                               +8.1 ps     +6.6 ps
Static IR, VDD                         0.26%       0.31%       1.42%       1.43%
Static IR, VDD_P23                     --          --          1.30%       1.44%
Static IR, VSS                         0.26%       0.31%       1.29%       1.27%
SLVT share, final layout               2.5%        1.4%        9.6%        8.1%
Synthesized cells                      14,712      14,712      20,767      20,767
Cells in the final layout              18,295      18,329      32,726      32,982
Spare cells                            228         228         570         551
Clamps in the final netlist            --          --          340 of 340  340 of 340
Global-route gcells over capacity      0           0           317         187
Clock skew                             29.8 ps     27.8 ps     33.9 ps     72.8 ps
Workload power                         36.0 mW     36.0 mW     188.3 mW    188.5 mW
Line, branch coverage                  100, 100%   100, 100%   98.8,       98.8,
                                                               98.3%       98.3%
Mutants caught, all and control        29, 18      29, 18      28, 20      28, 20
                                       of 30, 20   of 30, 20   of 30, 20   of 30, 20
Faults caught                          1 of 1      1 of 1      4 of 4      4 of 4
=====================================  ==========  ==========  ==========  ==========

The slice's global route wrote no congestion report at either release, and
the top's gcells over capacity are over by 1 to 5 tracks, none left as
overflow by the router. The top's setup slack fell by 24.5 ps and its clock
skew rose. The outline B2, on the slice of release 1.1, had met +52.0 ps;
the slice's one-site change moved every placement of the top, and the ECO
stage found nothing that gains (Noatak-CFE ECO Stage and the Stream Path,
Section 7). The 221 top endpoints and four slice endpoints under the ECO
stage's 42 ps margin stay on the pending list. The pictures
``cfe_top_routed.png`` and ``cfe_slice_routed.png`` are of the V3-SO
layouts.

4.3 Outline attempts
------------------------------------------------------------------------------

Two outlines were tried at the new die, each judged at placement and global
route. Their figures are listed below; the record is Top Outline at 54%
Starting Utilization.

=======  ==========================================  ===================  ============
Run      Floorplan                                   Global route         Sign-off
=======  ==========================================  ===================  ============
B1       channels 0.702 um, 12-row strip, 0.702 um   overflow, 1,464      --
         west of the 2048x39 SRAM                    gcells, up to 178%
B2       7-row strip, 3.456 um west of the SRAM      no overflow,         +52.0 ps,
                                                     -16.2 ps (flow)      +6.8 ps
=======  ==========================================  ===================  ============

4.4 Release runs
------------------------------------------------------------------------------

``signoff run --release`` of each level then ran in the same clone at
2ec8954, on the layouts of V3-SO, each with an ``--out`` folder of its own.
Both gave SIGNOFF PASS with the release bars, nothing open and no check
left out, and each report says release true. The two pending rows are the
project's own and are not sign-off items.

.. code-block:: text

   signoff run signoff/cfe_slice.toml --release
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 16 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/cfe_top.toml --release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 431 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

4.5 GDS streams
------------------------------------------------------------------------------

The 1,578 bytes between the top streams of runs R1 and V2-SO were the hour,
minute and second in the library header and the 262 cell headers, 6 bytes
each, which the merge stamped with the time of writing; nothing else
differed, and the slice streams were the same. Both streams are now merged
in KLayout with zero dates, the slice's from its final DEF as the top's is,
and the hand-off's GDS check fails on a header with a date (case
``gds_dated``). The top and slice streams of V3-SO are byte for byte those
of R2, built an hour apart in another folder.

4.6 Hand-off
------------------------------------------------------------------------------

``make handoff`` ran in a fresh clone of commit 2ec8954 with ``build/``
empty and an empty home folder, with the sign-off reports of V3-SO named by
``HANDOFF_SIGNOFF_cfe_slice`` and ``HANDOFF_SIGNOFF_cfe_top``. It built both
levels from RTL and wrote every view and report in 9.5 minutes, and exited
0. Its final DEFs and its top GDS are byte for byte those of V3-SO. The
chip team takes the views again that the Noatak-CFE Integration Notes,
Section 10, list. The hand-off's own checks are listed below.

===============================  ==============================================
Check                            Result
===============================  ==============================================
SDC read back against V3-SO      18 of 18 files pass; worst setup and hold per
                                 mode and corner within 0.001 ps, output ports
                                 within 0.04 ps, the same unconstrained
                                 endpoints (22 in ``func``)
GDS, repeated shapes             0 in the top stream
GDS, cells defined twice         0
GDS, headers with a date         0 of 272 in the top stream, 0 of 206 in the
                                 slice stream
Spare list                       228 in ``cfe_slice`` and 551 in ``cfe_top``
===============================  ==============================================

The top's SDC check of ``func`` at SS, as written:

.. code-block:: text

   item                                   sign-off  standalone  difference
   setup_slack_func_SS_ns                   13.521      13.521       0.000
   hold_slack_func_SS_ns                    29.720      29.720       0.000
   output_setup/func/SS                     93.531      93.531      -0.000
   output_hold/func/SS                     127.950     127.951       0.001
   unconstrained endpoints                      22          22
   sdc_check: PASS

The 22 unconstrained endpoints are named, with the reason for each, in the
Noatak-CFE Integration Notes, Section 2.3. The hand-off's static drop at
1.25 times peak is 1.75% on VDD, 1.45% on VDD_P23 and 1.30% on VSS, against
sign-off's 1.43%, 1.44% and 1.27%, which the report lists beside it as the
signed-off figures. ``make handoff-selftest`` then ran in the same clone,
and every bad input failed its check on the expected message, among them
the new dated stream (``headers carry a date``).

4.7 CI
------------------------------------------------------------------------------

``.ci/run`` with an empty home folder and only ``PATH`` in the environment
passed in a clean clone of commit 2ec8954: 11 steps passed and none failed,
in 10.9 minutes beside the release runs.

4.8 Not run
------------------------------------------------------------------------------

The Murphi model was not rerun, since the slice RTL is unchanged. Release
1.1 was not rebuilt from its commit in this release.

5 Release 1.3
==============================================================================

Release 1.3 recovers the setup margin that release 1.2 gave away, with the
RTL, the testbenches, both outlines and all pins unchanged; the causes,
changes and attempts are in Noatak-CFE Margin and Clock Tree, Release 1.3.
Run V5-SO is ``make signoff`` in a fresh clone of commit ce35479, with
``build/`` an empty folder and an empty home folder. Both levels gave
SIGNOFF PASS and every own check passed. Its final DEFs are byte for byte
those of runs S1 and A2 and of run V4-SO, and its top GDS that of V4-SO.
The commits after ce35479 change documents, run records and the flat
timing's path file (commit 501469d), and build the same layouts.

Run V4-SO, the same in a fresh clone of commit 8c8066b, passed the slice
and every own check, and failed the top only on sign-off's record check:
its setup slack of +44.2 ps lay outside 2% of the period from the +13.5 ps
recorded for release 1.2. The figures were written with the sign-off
command's ``--record`` on V4-SO's layouts (commit ce35479, which changes
nothing else). The figures below are V5-SO's.

5.1 Verdicts
------------------------------------------------------------------------------

The verdict lines of V5-SO are listed below. ``make signoff`` took 107
minutes on 15 cores, with CI beside it for its first 26 minutes and the
hand-off build and the top's release run beside its last 55.

.. code-block:: text

   === signoff-slice
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 31 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   === signoff-slice: pass (18.4 min)
   === signoff-top
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1006 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
   === signoff-top: pass (48.1 min)
   === own-checks
   PASS  utilization    (2227.8 cells + 2809.0 SRAM) / 9323.2 core = 54.02% at floorplan
         (at least 54%)
   PASS  utilization    (3376.7 cells + 5493.7 SRAM) / (58236.0 die - 40953.4 slices
         - 900 keep-out) = 54.15% at floorplan (at least 54%)
   PASS  clamps         340 clamp instances (340 switched outputs)
   PASS  spare ties     551 spares: every input on its cluster's tie cell, clock pins
         low, outputs open, 0 faults
   PASS  spare supply   551 of 551 spares on VDD and VSS outside region P23
   scan-shift-slice: PASS, 4 chains, measured lengths 1074/1074/1074/1074 as reported
   reset-sim-slice: PASS, no control output unknown in 307 samples from the first reset edge
   reset-sim-top: PASS, no control output unknown in 308 samples from the first reset edges
   power-off-sim: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles; none of 14755
         always-on bits turned unknown
   power-off-rtl: PASS, 4201 cycles, VDD_P23 off 2 times for 1483 cycles
   clamp-force-rtl: PASS, 340 clamps of slices 2 and 3 checked at 31 instants
   scan-shift-top: PASS, 21 chains, measured lengths as reported
   flat timing: worst setup 42.8 ps (func and func_p23off, SS), worst hold 6.6 ps (FF),
         clock skew 44.5 ps over the top's registers and over those and the slices' flops
   === own-checks: pass (40.9 min)
   3 passed, 0 failed

The flat timing's path files (``build/top/flat/*.paths.rpt``) came out
empty in V5-SO, since sta's session did not capture the reports; the
verdicts and figures above come from its summary. Commit 501469d, after
the release, writes them by the reports' own redirection and fails on an
empty one.

5.2 Figures
------------------------------------------------------------------------------

The figures of V5-SO are listed below against those of V3-SO. Slack is the
worst over the three modes and the SS, TT and FF corners. Utilization is
given at floorplan from the synthesized netlist, after placement with the
spares and after routing, as ``make utilization`` gives it; SLVT share and
leakage as ``make leakage`` gives them.

=====================================  ==========  ==========  ==========  ==========
Figure                                 V3-SO       V5-SO       V3-SO       V5-SO
                                       slice       slice       top         top
=====================================  ==========  ==========  ==========  ==========
Setup slack, sign-off                  +34.5 ps    +42.8 ps    +13.5 ps    +44.2 ps
Setup endpoints under 42 ps at SS      4           0           221         0
Hold slack, sign-off                   +6.6 ps     +6.6 ps     +9.8 ps     +8.4 ps
Flat timing, setup and hold            --          --          +13.5,      +42.8,
                                                               +6.6 ps     +6.6 ps
Clock skew, sign-off                   27.8 ps     27.8 ps     72.8 ps     44.5 ps
Clock skew, own script (flat timing)   --          --          --          44.5 ps
Port registers from the mean, worst    --          21.8 ps     --          16.7 ps
Utilization at floorplan               54.02%      54.02%      54.15%      54.15%
Utilization after placement            59.93%      59.93%      59.94%      59.93%
Utilization after routing              61.26%      61.21%      63.64%      64.21%
Cells in the final layout              18,329      18,266      32,982      34,038
Spare cells                            228         228         551         551
Synthesized cells                      14,712      14,712      20,767      20,767
SLVT share, final netlist              1.38%       1.39%       8.06%       8.28%
Leakage at SS, standard cells          52.0 uW     51.2 uW     255.4 uW    282.0 uW
Workload power                         36.0 mW     36.0 mW     188.5 mW    188.5 mW
Static IR, VDD                         0.31%       0.31%       1.43%       1.42%
Static IR, VDD_P23                     --          --          1.44%       1.44%
Static IR, VSS                         0.31%       0.31%       1.27%       1.27%
Global-route gcells over capacity      0           0           187         232
Line, branch coverage                  100, 100%   100, 100%   98.8,       98.8,
                                                               98.3%       98.3%
Mutants caught, all and control        29, 18      29, 18      28, 20      27, 20
                                       of 30, 20   of 30, 20   of 30, 20   of 30, 20
Faults caught                          1 of 1      1 of 1      4 of 4      4 of 4
=====================================  ==========  ==========  ==========  ==========

The die, outlines, strip, band, channels and pins are those of release 1.2.
The slice's global route wrote no congestion report, and the top's gcells
over capacity are over by 1 to 5 tracks, none left as overflow by the
router. The pictures ``cfe_top_routed.png`` and ``cfe_slice_routed.png``
are of the V5-SO layouts. The top's ECO stage added 436 hold buffers, 436
of the 1,056 cells that the top's final layout has over release 1.2's.

5.3 The ECO stage against sign-off
------------------------------------------------------------------------------

``make correlation`` on V4-SO's whole sign-off runs, whose layouts V5-SO
repeats, gives a largest difference of 0.0 ps at both levels over each
level's 20 worst setup and 10 worst hold endpoints (Noatak-CFE ECO Stage
against Sign-off, Release 1.3).

5.4 Release runs
------------------------------------------------------------------------------

``signoff run --release`` of each level then ran in the same clone at
ce35479, on the layouts of V5-SO, each with an ``--out`` folder of its own
and one at a time, the top's in 46 minutes beside the hand-off build and
the slice's in 9 minutes after it. Both
gave SIGNOFF PASS with the release bars, nothing open and no check left
out, and each report says release true. The two pending rows are the
project's own and are not sign-off items.

.. code-block:: text

   signoff run signoff/cfe_slice.toml --release
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 35 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/cfe_top.toml --release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1174 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

5.5 Hand-off
------------------------------------------------------------------------------

``make handoff`` ran in a fresh clone of commit ce35479 with ``build/``
empty and an empty home folder, with the sign-off reports of V5-SO named by
``HANDOFF_SIGNOFF_cfe_slice`` and ``HANDOFF_SIGNOFF_cfe_top``. It built both
levels from RTL and wrote every view and report in 46 minutes, beside the
end of V5-SO and the top's release run, and exited 0. Its final DEFs and its
top GDS are byte for byte those of V5-SO. The chip takes the views again
that the Noatak-CFE Integration Notes, Section 11, list. All 18 standalone
SDC files read back against V5-SO and passed; the top's ``func`` at SS, as
written:

.. code-block:: text

   item                                   sign-off  standalone  difference
   setup_slack_func_SS_ns                   44.219      44.219      -0.000
   hold_slack_func_SS_ns                    24.394      24.394      -0.000
   output_setup/func/SS                     95.098      95.098      -0.000
   output_hold/func/SS                     123.660     123.660       0.000
   unconstrained endpoints                      22          22
   sdc_check: PASS

The hand-off's static drop, at peak and at 1.25 times peak, beside
sign-off's at peak:

.. code-block:: text

   rail      sign-off  hand-off, peak  hand-off, 1.25 x peak
   VDD         1.42%        1.40%            1.75%
   VDD_P23     1.44%        1.16%            1.44%
   VSS         1.27%        1.04%            1.29%

The hand-off's GDS check found the four slice copies equal to the slice's
stream and no repeated shape. ``make handoff-selftest`` was not run in this
release; its checks are unchanged since release 1.2.

5.6 CI
------------------------------------------------------------------------------

``.ci/run`` with an empty home folder and only ``PATH`` in the environment
passed in a clean clone of commit ce35479: 11 steps passed and none failed,
and it exited 0, in 25.7 minutes beside the first half of V5-SO. It had
passed in the same way at commit 8c8066b beside V4-SO. In both, the top's
mutation run caught 27 of 30 mutants (20 of 20 control mutants), over its
bar of 85%: the proof of the mutant at ``cfe_p23_ctrl.sv`` line 95 was not
decided within the sign-off command's limit under that load (Noatak-CFE
Margin and Clock Tree, Release 1.3, Section 6).

5.7 Not run
------------------------------------------------------------------------------

The Murphi model was not rerun, since the RTL is unchanged. Release 1.2 was
not rebuilt from its commit in this release.
