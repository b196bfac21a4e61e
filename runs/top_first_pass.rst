==============================================================================
Top First Pass
==============================================================================

The top (``cfe_top``) was taken from RTL to GDS in run T2, around four
copies of the tall slice with the tracker depth of 12 (70.146 x 146.07 um).
The die is 357.48 x 178.74 um, and the top's own cells and SRAMs fill 46.1%
of its own area after routing. The top RTL was still changing during the
run, so the netlist is a snapshot of the working tree, not of a commit.

1 Flow
==============================================================================

The stages are listed below. Each reads the database of the one before and
writes its own, under ``build/top``.

=============  ================================================================
Stage          Work
=============  ================================================================
2_1_floorplan  die from the slice view, slice row, builder column, keep-out
2_2_scan       5,998 flops swapped for scan flops, reset synchronizers left out
2_3_grid       bump map, split grid, region ground moved onto VSS
2_4_pins       pins by interface and edge
3_1_gplace     port buffers on every port but the clocks, first global placement
3_2_stitch     five top chains stitched by location
3_3_place      electrical repair, setup repair on ideal clocks
4_cts          tree, SRAM clock buffers, constraints read again, repair
5_1_grt        global route, repair on routed wires
5_2_route      detailed route
6_final        fill, netlist, extraction; GDS merged with the slices' GDS
=============  ================================================================

The SRAM clock pins are taken off the tree builder and given a buffer each
after the tree, fed from the net that feeds the nearest leaf buffer. Hung on
a leaf itself, the 2048x39 SRAM slowed its leaf's edge to 84 ps at the
typical corner, against the 60 ps limit. The slices stay on the tree, which
balances their clock pins with the insertion delay of their timing views.

2 Results
==============================================================================

The figures of each stage are given below. Slack is in ps, setup at the slow
corner and hold at the fast one, from the flow's own timing (slices by their
Liberty views). Area is the top's standard cells without taps and fill.

=============  =======  ====  =========  ========  ===  =======  ===========
Stage          WNS SS   TNS   Hold (FF)  Overflow  DRC  Area     Utilization
=============  =======  ====  =========  ========  ===  =======  ===========
3_3_place      +51.4    0     -3.3       --        --   4,154    43.8%
4_cts          +10.6    0     +5.3       --        --   --       --
5_1_grt        +5.9     0     +8.6       0         --   --       --
6_final        +18.3    0     +8.0       --        0    4,643    46.1%
Sign-off       +30.1    0     +8.2       --        0    4,643    --
=============  =======  ====  =========  ========  ===  =======  ===========

Placement is timed with ideal clocks. Global routing left 38 gcell edges
over the adjusted capacity by 41 tracks in all, with free tracks on every
one of them, mostly at the stream pins in the north-east corner. Detailed
routing ended with no marker. The scan chains are listed below.

=====  =====  ======  =========================================
Chain  Clock  Flops   Output
=====  =====  ======  =========================================
16     clk    1,471   inverter
17     clk    1,471   inverter
18     clk    1,471   inverter
19     clk    1,472   buffer
20     hclk   113     inverter
=====  =====  ======  =========================================

Chains 0 to 15 are the slices' own and pass through the top.
``scripts/check_floorplan.py`` passes on the placed and the routed top.

3 Flat timing
==============================================================================

``make top-flat-timing`` times the top with each slice copy from the final
netlists and parasitics of both levels. The worst slack of each mode and
corner is given below in ps.

============  =========  ========  =========  ========
Mode          Setup SS   Hold SS   Setup FF   Hold FF
============  =========  ========  =========  ========
func          -13.4      +28.7     +184.9     +7.6
func_p23off   +18.3      +28.7     +175.7     +7.6
shift         +1293.9    +28.7     +1655.8    +7.6
============  =========  ========  =========  ========

The event ports and the links between the slices and the top meet in every
mode. In ``func`` at the slow corner the event inputs have +115.6 ps of setup
and +54.6 ps of hold, the slices' ready through the clamps to ``evN_ready``
+100.8 ps, the record links +172.9 ps and +76.8 ps, and the register bus
+62.9 ps and +121.5 ps. The closest hold is an event input at the fast
corner (+12.3 ps).

The one miss is a stream output in ``func``::

   448.1  448.1   clock network delay (propagated)
   ...
   1.4  798.6 ^ m_axis_tdata[190] (out)
   375.1 1215.1   clock network delay (propagated)
         -13.4   slack (VIOLATED)

Flat, the mean clock arrival that the port budgets count from includes the
slices' own flops, which clock at about 375 to 400 ps, while the builder's
flops clock at up to 458 ps. Timed level by level the path meets. The
slices' flops therefore clock 40 to 80 ps ahead of the top's flops that
talk to them. In ``func_p23off`` the case analysis on slices 2 and 3 now
comes ahead of the port budgets in the constraints: taken after them, the
mean arrival could fall on a register whose clock is held, and flat timing
read -403.6 ps.

4 Sign-off
==============================================================================

``signoff run signoff/cfe_top.toml --only timing,layout`` ended SIGNOFF
PARTIAL with all 14 checks that it ran passed::

   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           3 of 3 items passed
   PASS  clocks       18 of 18 items passed
   SIGNOFF PARTIAL cfe_top (not signed off): 14 passed; not applicable: antenna

Setup slack was +30.1 ps (func, SS) and hold +8.2 ps (FF). The clock's mean
latency was 427 ps (SS), its skew 20 ps and its slew 25.5 ps against the
60 ps limit. Power on the workload was 188.3 mW, and the static drop 1.36%
on VDD, 1.24% on VDD_P23 and 1.22% on VSS against the 2.0% share.

Three earlier runs of the same check failed, and their causes were mended
in the flow. Hung on a leaf itself, the 2048x39 SRAM slowed that leaf's edge
to 84 ps. Setup repair took out 15 port buffers as it takes out its own, so
it now keeps them, and a port that ``buffer_ports`` passes over gets its
buffer by ``insert_buffer``. The feed points in the configuration must
follow the bump map whenever the outline changes; they are copied from
``build/top/sources_*.toml``.

5 Not checked
==============================================================================

DRC, LVS and the whole sign-off were not run on T2, nor was the scan shift
simulated or the scan netlist proved equal to the RTL. The SRAMs have no layout in the kit and stay empty cells in the
GDS. The slices' clock pins were not delayed to bring their flops level
with the top's, which the flat figures above call for.
