==============================================================================
Noatak-CFE Power and Area, Release 1.5
==============================================================================

Release 1.5 recovers power and cells at both levels, each group of cells at
its cause, without giving away timing margin. This record starts with the
breakdown of release 1.4, against which every change of the release is
measured.

1 Baseline: release 1.4 as built
==============================================================================

1.1 Run
------------------------------------------------------------------------------

Run PR0 is ``make signoff`` in a fresh checkout of commit dec5acc (release
1.4) with an empty build folder. Its top's base layout has the final DEF of
run V6-SO byte for byte (sha256 3320046f91890e59), and both levels gave
SIGNOFF PASS, ``cfe_slice`` and ``cfe_top_eco``. The tables below were
written by ``make breakdown`` from PR0's stage databases and sign-off runs.
Power is sign-off's, on its workload at TT: the instance table of its power
check, summed by the role of each cell and by the unit that holds it. Its
totals agree with sign-off's to 0.000% at both levels. Leakage at SS comes
from ``make leakage``.

The figures that the release is judged by are listed below.

===================================  ============  ============
Figure (run PR0)                     Slice         Top
===================================  ============  ============
Workload power                       36.006 mW     188.546 mW
Power of the level's own cells       11.127 mW     14.180 mW
Cells synthesized, final, spares     14,712,       20,767,
                                     18,266, 228   34,038, 551
Leakage at SS                        51.2 uW       282.0 uW
SLVT cells, leakage at SS            257, 12.5 uW  2,865, 196.5 uW
===================================  ============  ============

The block's power is the top's own cells, its three SRAMs and each slice at
the power of the slice's own sign-off run. An SRAM counts with the power
that the specification gives it (9, 6 and 5 mW, 9 mW each in the slice) on
top of its Liberty power, which is mostly its clock pin: 1.345 pJ on each
edge, so 3.2 mW whether it is accessed or not.

1.2 Slice
------------------------------------------------------------------------------

Power by cell role is listed below.

=================  =====  ===========  ============  ==========  =========  ========  =======
role               cells  internal mW  switching mW  leakage mW  stated mW  total mW  share
=================  =====  ===========  ============  ==========  =========  ========  =======
clock tree           225       0.9332        1.7344     0.00006      0.000    2.6676    7.41%
registers           4296       6.3098        0.2454     0.00159      0.000    6.5568   18.21%
SRAMs                  2       6.4367        0.1848     0.25780     18.000   24.8793   69.10%
data logic         10227       0.3335        0.4607     0.00256      0.000    0.7967    2.21%
repair buffers      2179       0.1671        0.6403     0.00109      0.000    0.8085    2.25%
repair logic         122       0.0090        0.0130     0.00016      0.000    0.0222    0.06%
hold buffers         922       0.0770        0.0706     0.00010      0.000    0.1477    0.41%
port buffers         278       0.0504        0.0762     0.00007      0.000    0.1266    0.35%
scan port buffers      8       0.0000        0.0001     0.00000      0.000    0.0002    0.00%
tie cells              9       0.0000        0.0000     0.00000      0.000    0.0000    0.00%
spares               228       0.0000        0.0000     0.00003      0.000    0.0000    0.00%
total              18496      14.3167        3.4255     0.26346     18.000   36.0057  100.00%
=================  =====  ===========  ============  ==========  =========  ========  =======

Power by unit is listed below. The clock tree and the port buffers are
rows of their own.

===================  =====  ===========  ============  ==========  =========  ========  =======
unit                 cells  internal mW  switching mW  leakage mW  stated mW  total mW  share
===================  =====  ===========  ============  ==========  =========  ========  =======
u_state_ram           1658       7.0099        0.4948     0.25814     18.000   25.7628   71.55%
(clock tree)           225       0.9332        1.7344     0.00006      0.000    2.6676    7.41%
u_tracker             5895       2.1032        0.2953     0.00091      0.000    2.3994    6.66%
u_accum               4448       1.8674        0.3176     0.00242      0.000    2.1875    6.08%
u_notify              3675       1.6065        0.3551     0.00095      0.000    1.9625    5.45%
u_ingress              926       0.4189        0.1257     0.00026      0.000    0.5449    1.51%
u_regs                1113       0.3244        0.0172     0.00058      0.000    0.3421    0.95%
(port buffers)         278       0.0504        0.0762     0.00007      0.000    0.1266    0.35%
(unassigned)            42       0.0029        0.0091     0.00004      0.000    0.0120    0.03%
(scan port buffers)      8       0.0000        0.0001     0.00000      0.000    0.0002    0.00%
(spares)               228       0.0000        0.0000     0.00003      0.000    0.0000    0.00%
total                18496      14.3167        3.4255     0.26346     18.000   36.0057  100.00%
===================  =====  ===========  ============  ==========  =========  ========  =======

The cells that each stage adds and removes after synthesis are listed
below, by role.

=================  =============  ========  =========  ==========  ==========  =========  ==========  =======  =======  =========  =======  =======
role               2_1_floorplan  2_2_scan  2_3_power  3_1_gplace  3_2_stitch  3_3_place  3_4_spares  4_cts    5_1_grt  5_2_route  5_3_eco  6_final
=================  =============  ========  =========  ==========  ==========  =========  ==========  =======  =======  =========  =======  =======
clock tree                     .         .          .           .           .          .           .  +225/-0        .          .        .        .
data logic                     .         .          .  +0/-83               .  +0/-89              .  +0/-16         .          .        .        .
repair buffers                 .         .          .  +2185/-0             .  +22/-27             .  +7/-8          .          .        .        .
repair logic                   .         .          .           .           .  +108/-0             .  +51/-37        .          .        .        .
hold buffers                   .         .          .           .           .  +1/-0               .  +536/-0  +387/-0          .  +0/-2          .
port buffers                   .         .          .  +278/-0              .          .           .        .        .          .        .        .
scan port buffers              .         .          .           .  +8/-0               .           .        .        .          .        .        .
tie cells                      .         .          .           .           .  +8/-0               .        .        .          .        .        .
spares                         .         .          .           .           .          .  +228/-0           .        .          .        .        .
=================  =============  ========  =========  ==========  ==========  =========  ==========  =======  =======  =========  =======  =======

The large groups have these causes.

- The 2,185 repair buffers of global placement sit on nets of high fan-out
  and long span: 413 on the scan enable tree (4,296 SE pins over 196 um),
  1,112 on logic nets of median fan-out 8, 447 behind registers.
- The 536 hold buffers of the tree stage sit mostly on the SRAMs' write
  data and address (258), which need 50 ps of hold. The SRAMs were clocked
  with the leaf registers, and the write record register beside them.
- The 387 hold buffers of the global-route stage repair no miss. The stage
  found no endpoint under its 3 ps margin, and the router padded 554
  endpoints that met hold narrowly, for coupling it expects (126 on scan
  chains, 147 on SRAM inputs).

Registers behind a clock gate and without one, with the registers that
toggle in under 5% of the workload's cycles (idle), are listed below by
unit. The slice has no clock gate.

===========  =========  =============  =============  ================  ====  =============  ===========  ================
unit         registers  behind a gate  from the root  clock not traced  idle  idle, ungated  register mW  idle register mW
===========  =========  =============  =============  ================  ====  =============  ===========  ================
u_tracker         1451              0           1451                 0  1334           1334       2.0280            1.8180
u_accum           1132              0           1132                 0   372            372       1.8400            0.5332
u_notify           991              0            991                 0   701            701       1.5483            0.9901
u_state_ram        276              0            276                 0    86             86       0.4467            0.1226
u_ingress          228              0            228                 0    36             36       0.3783            0.0490
u_regs             218              0            218                 0   212            212       0.3156            0.3046
total             4296              0           4296                 0  2741           2741       6.5568            3.8176
===========  =========  =============  =============  ================  ====  =============  ===========  ================

The ten registers with the most idle power are listed below. Each of the
flow tracker's twelve entries and the record queue's four is written in a
few cycles of every hundred and clocked in all of them.

============================  ====  =====  =========  ==============  ===========  ======  =======
register                      bits  gated  idle bits  median toggles  max toggles  mW      idle mW
============================  ====  =====  =========  ==============  ===========  ======  =======
u_tracker.entry_owd            384      0        384           1.45%        2.36%  0.5215   0.5215
u_tracker.entry_arrival        384      0        384           1.00%        2.27%  0.5172   0.5172
u_tracker.entry_marked_avg     192      0        192           0.36%        1.09%  0.2730   0.2730
u_tracker.entry_gradient_avg   192      0        192           1.36%        2.09%  0.2599   0.2599
u_tracker.entry_notify_time    180      0        180           1.00%        1.91%  0.2433   0.2433
u_notify.entry_gradient        128      0        127           4.09%        5.00%  0.1814   0.1799
u_notify.entry_arrival         128      0        125           2.36%        5.36%  0.1765   0.1722
u_notify.entry_owd             128      0        118           3.73%        5.45%  0.1812   0.1667
u_notify.entry_psn              96      0         93           3.64%        5.82%  0.1354   0.1310
============================  ====  =====  =========  ==============  ===========  ======  =======

1.3 Top
------------------------------------------------------------------------------

Power by cell role is listed below.

=================  =====  ===========  ============  ==========  =========  ========  =======
role               cells  internal mW  switching mW  leakage mW  stated mW  total mW  share
=================  =====  ===========  ============  ==========  =========  ========  =======
clock tree           378       1.6213        2.7814     0.00010      0.000    4.4028    2.34%
clock gates            2       0.0023        0.0029     0.00000      0.000    0.0053    0.00%
registers           6002       8.4071        0.0324     0.00196      0.000    8.4414    4.48%
SRAMs                  3       9.6431        0.3133     0.38670     20.000   30.3431   16.09%
hardened slices        4       0.0000        0.0000     0.00000    144.023  144.0230   76.39%
data logic         14116       0.0853        0.1221     0.00814      0.000    0.2155    0.11%
isolation clamps     340       0.0023        0.0027     0.00004      0.000    0.0050    0.00%
repair buffers      8537       0.1646        0.4573     0.03859      0.000    0.6605    0.35%
repair logic         273       0.0041        0.0051     0.00139      0.000    0.0106    0.01%
hold buffers        3269       0.1339        0.0866     0.00047      0.000    0.2210    0.12%
port buffers        1082       0.1517        0.0658     0.00050      0.000    0.2180    0.12%
scan port buffers     10       0.0000        0.0000     0.00000      0.000    0.0000    0.00%
tie cells             29       0.0000        0.0000     0.00000      0.000    0.0000    0.00%
spares               551       0.0000        0.0000     0.00007      0.000    0.0001    0.00%
total              34596      20.2156        3.8696     0.43797    164.023  188.5462  100.00%
=================  =====  ===========  ============  ==========  =========  ========  =======

Power by unit is listed below.

===================  =====  ===========  ============  ==========  =========  ========  =======
unit                 cells  internal mW  switching mW  leakage mW  stated mW  total mW  share
===================  =====  ===========  ============  ==========  =========  ========  =======
u_slice0                 1       0.0000        0.0000     0.00000     36.006   36.0057   19.10%
u_slice1                 1       0.0000        0.0000     0.00000     36.006   36.0057   19.10%
u_slice2                 1       0.0000        0.0000     0.00000     36.006   36.0057   19.10%
u_slice3                 1       0.0000        0.0000     0.00000     36.006   36.0057   19.10%
u_lookup              4638      10.3663        0.6088     0.39542     20.000   31.3706   16.64%
u_fb_ingress         13139       4.7584        0.0789     0.01750      0.000    4.8548    2.57%
(clock tree)           378       1.6213        2.7814     0.00010      0.000    4.4028    2.34%
u_pkt_build           6514       2.2807        0.1449     0.00641      0.000    2.4321    1.29%
u_reg_fabric          4474       0.7323        0.0598     0.00939      0.000    0.8015    0.43%
(port buffers)        1082       0.1517        0.0658     0.00050      0.000    0.2180    0.12%
(unassigned)          1090       0.1195        0.0804     0.00112      0.000    0.2010    0.11%
u_ahb_slave            917       0.1015        0.0304     0.00383      0.000    0.1357    0.07%
u_reg_bridge            82       0.0289        0.0046     0.00005      0.000    0.0335    0.02%
u_p23_ctrl             152       0.0301        0.0002     0.00065      0.000    0.0310    0.02%
gen_isolation[3]       782       0.0067        0.0066     0.00162      0.000    0.0148    0.01%
gen_isolation[2]       731       0.0049        0.0048     0.00109      0.000    0.0108    0.01%
(top level)             10       0.0059        0.0000     0.00000      0.000    0.0059    0.00%
u_core_reset_sync       33       0.0032        0.0000     0.00025      0.000    0.0035    0.00%
u_clock_gate2            1       0.0012        0.0015     0.00000      0.000    0.0026    0.00%
u_clock_gate3            1       0.0012        0.0015     0.00000      0.000    0.0026    0.00%
u_ahb_reset_sync         7       0.0019        0.0000     0.00000      0.000    0.0019    0.00%
(spares)               551       0.0000        0.0000     0.00007      0.000    0.0001    0.00%
(scan port buffers)     10       0.0000        0.0000     0.00000      0.000    0.0000    0.00%
total                34596      20.2156        3.8696     0.43797    164.023  188.5462  100.00%
===================  =====  ===========  ============  ==========  =========  ========  =======

The cells that each stage adds and removes after synthesis are listed
below, by role. The two ECO stages of release 1.4 add no cell.

=================  =============  ========  ========  ========  ==========  ==========  =========  ==========  =======  =========  =========  =======  =======  ============  =========
role               2_1_floorplan  2_2_scan  2_3_grid  2_4_pins  3_1_gplace  3_2_stitch  3_3_place  3_4_spares  4_cts    5_1_grt    5_2_route  5_3_eco  6_final  7_1_scan_eco  7_2_final
=================  =============  ========  ========  ========  ==========  ==========  =========  ==========  =======  =========  =========  =======  =======  ============  =========
clock tree                     .         .         .         .           .           .          .           .  +378/-0          .          .        .        .             .          .
data logic                     .         .         .         .  +0/-17               .  +0/-169             .        .  +0/-119            .        .        .             .          .
repair buffers                 .         .         .         .  +2786/-0             .  +1189/-73           .  +113/-0  +4552/-37          .  +7/-0          .             .          .
repair logic                   .         .         .         .           .           .  +157/-0             .        .  +144/-28           .        .        .             .          .
hold buffers                   .         .         .         .           .           .  +4/-0               .  +609/-0  +2223/-0           .  +436/-3        .             .          .
port buffers                   .         .         .         .  +1082/-0             .          .           .        .          .          .        .        .             .          .
scan port buffers              .         .         .         .           .  +10/-0              .           .        .          .          .        .        .             .          .
tie cells                      .         .         .         .           .           .  +29/-0              .  +0/-2            .          .        .        .             .          .
spares                         .         .         .         .           .           .          .  +551/-0           .          .          .        .        .             .          .
=================  =============  ========  ========  ========  ==========  ==========  =========  ==========  =======  =========  =========  =======  =======  ============  =========

The large groups have these causes.

- The 4,552 repair buffers of the global-route stage are 4,423 load_slew
  buffers. The router found 9 slew misses and 307 long wires, and 4,006
  nets into or over the slices whose edges it sharpens against coupling
  from their neighbours (RSZ-9972). 2,114 sit on logic nets, 1,380 behind
  registers, 273 on the scan enable tree, 388 on nets from slice pins and
  clamps to top registers.
- The 2,223 hold buffers of the global-route stage sit on 185 endpoints
  that the router's timer put under the 5 ps margin (worst -29.3 ps) and
  on many that met it narrowly: 655 from slice pins and 551 from clamps to
  top registers (the record queues' link registers), 337 before output
  ports, 293 on SRAM inputs, 190 on scan chains.
- The ECO stage's 436 hold buffers were added where the sign-off timer
  read 10 endpoints under 5 ps, all of them slice 0's ev_data and ev_valid
  pins (2.7 to 4.9 ps). The repair, in the router's timer with both
  corners loaded, found 14 and padded others: 424 of the buffers sit on
  nets from input port buffers to slice pins.
- The 609 hold buffers of the tree stage sit mostly behind the lookup's
  stage registers (388) and on scan chains (74).

Registers behind a clock gate and without one, with the idle registers,
are listed below by unit. The two clock gates of the top are those of
slices 2 and 3, enabled 99.9% of the workload.

=================  =========  =============  =============  ================  ====  =============  ===========  ================
unit               registers  behind a gate  from the root  clock not traced  idle  idle, ungated  register mW  idle register mW
=================  =========  =============  =============  ================  ====  =============  ===========  ================
u_fb_ingress            3377              0           3377                 0  3377           3377       4.7329            4.7329
u_pkt_build             1559              0           1559                 0  1342           1342       2.2503            1.9236
u_reg_fabric             498              0            498                 0   493            493       0.7081            0.7000
u_lookup                 416              0            416                 0   412            412       0.5925            0.5818
u_ahb_slave               99              0             99                 0    94             94       0.0889            0.0837
u_reg_bridge              24              0             24                 0    17             17       0.0277            0.0197
u_p23_ctrl                21              0             21                 0    21             21       0.0301            0.0301
(top level)                4              0              4                 0     4              4       0.0059            0.0059
u_ahb_reset_sync           2              0              2                 0     2              2       0.0019            0.0019
u_core_reset_sync          2              0              2                 0     2              2       0.0032            0.0032
total                   6002              0           6002                 0  5764           5764       8.4414            8.0828
=================  =========  =============  =============  ================  ====  =============  ===========  ================

The ten registers with the most idle power are listed below. Every record
queue register is idle: each half of an entry is written once a record.

=============================================  ====  =====  =========  ==============  ===========  ======  =======
register                                       bits  gated  idle bits  median toggles  max toggles  mW      idle mW
=============================================  ====  =====  =========  ==============  ===========  ======  =======
u_fb_ingress.gen_queue[0].u_queue.first_half    388      0        388           0.00%        0.22%  0.5480   0.5480
u_fb_ingress.gen_queue[1].u_queue.first_half    388      0        388           0.01%        0.22%  0.5477   0.5477
u_fb_ingress.gen_queue[3].u_queue.first_half    388      0        388           0.00%        0.22%  0.5477   0.5477
u_fb_ingress.gen_queue[2].u_queue.first_half    388      0        388           0.01%        0.22%  0.5472   0.5472
u_fb_ingress.gen_queue[3].u_queue.second_half   320      0        320           0.08%        0.14%  0.4428   0.4428
u_fb_ingress.gen_queue[1].u_queue.second_half   320      0        320           0.08%        0.15%  0.4426   0.4426
u_fb_ingress.gen_queue[2].u_queue.second_half   320      0        320           0.08%        0.15%  0.4420   0.4420
u_fb_ingress.gen_queue[0].u_queue.second_half   320      0        320           0.08%        0.13%  0.4416   0.4416
u_lookup.peer_record                            179      0        179           1.18%        3.87%  0.2546   0.2546
=============================================  ====  =====  =========  ==============  ===========  ======  =======

1.4 Leakage by threshold voltage
------------------------------------------------------------------------------

Leakage at SS by threshold voltage (``make leakage``) is listed below.
Of the top's 2,865 SLVT cells, 2,072 are repair buffers (1,252 rebuffer
and 820 load_slew cells), and they leak 70% of its total.

=====  ===========================  ===========================
Vt     Slice cells, uW              Top cells, uW
=====  ===========================  ===========================
RVT    17,442 (94.31%), 30.4        28,029 (81.03%), 50.8
LVT    795 (4.30%), 8.3             3,695 (10.68%), 34.8
SLVT   257 (1.39%), 12.5            2,865 (8.28%), 196.5
All    18,494, 51.2                 34,589, 282.0
=====  ===========================  ===========================

1.5 What the breakdown leaves out
------------------------------------------------------------------------------

Roles are assigned by cell name and master first (hold*, rebuffer*,
load_slew*, input*, output*, spare_*) and then by the nets, so a router
cell of another name would land in another role. Cells that a later stage
removed are counted but not traced to their nets. Units of unnamed cells
follow the majority of their neighbours. Activity comes from sign-off's
zero-delay workload, so glitches are not counted, and bits that toggle
near 5% of cycles can fall on either side of the idle line. The top counts
each slice with the slice's own power, whatever the top's traffic.

2 Attempts
==============================================================================

Each attempt was judged at global route where it could be, and on a full
sign-off run where that stage could not show its effect. The attempts are
listed below in the order they were made.

2.1 PR1: SRAM clock gates and hold repair of misses alone
------------------------------------------------------------------------------

Each SRAM wrapper gates its macro's clock with its chip enable (design
review row P2). The gates are hung beside a leaf of the register tree
(Noatak-CFE Top Floorplan, Section 5). Hold repair in the tree and
global-route stages takes only the endpoints that miss the margin, and the
ECO stage's hold repair only those that the sign-off timer reads under it,
with every other endpoint set aside for that session alone.

Fed beside the leaf, the slice's gates left the SRAMs clocked about with
the write record register, and the tree stage put 598 hold buffers in,
192 chains of them on write data. Fed two tree buffers ahead, the stage put
in 224, 7 on the SRAMs. The global-route stage then added 5 buffers, not
387. The slice's sign-off run gave 33.32 mW (36.01 in PR0), setup +43.4
ps, hold +6.2 ps, and 17,840 final cells with spares (18,494).

The top with the same two-buffer lead missed setup at global route by 23.2
ps (PR0 14.2). The register fabric's writes reach the lookup SRAMs over
about 400 um, and the lead took 36 ps from them (``wd_in`` at -14.0 ps).
The top's SRAMs are therefore fed one buffer ahead, as their clock buffers
were in release 1.4. Its tree and global-route stages put in 631 hold
buffers (PR0 2,832).

2.2 PR2: clock gates on the idle register arrays
------------------------------------------------------------------------------

The flow tracker's entries, the record queue's entries in the slice and
the top's record queue halves were clocked through per-entry clock gates
in the RTL, each written only in the cycle of its enable. The slice fell
to 29.60 mW and 10,843 synthesized cells (14,712). The gates take the
enable multiplexers away, so the synthesized area fell 13% and the slice
sized at 54% came out at 9,618.7 um2 (10,238.3), a new outline. The top,
sized the same way, failed its floorplan rule for the channel west of the
2048x39 SRAM. Sign-off's RTL check also read the gated arrays as a
memory it has no cell for (``$mem_v2``). The change was taken back: it
needs a new outline for the chip and a register form that the RTL check
reads, which this release does not give.

2.3 PR3: first full build (run V7-A)
------------------------------------------------------------------------------

Run V7-A built both levels from the PR1 flow, the top's SRAMs one buffer
ahead. The slice passed every sign-off check but the record, which moves
with any change of power. The top reached +59.5 ps of setup at SS before
its ECO stage (PR0 35.1). The sign-off timer put 186 endpoints under the 5
ps hold margin, all but five of them the slices' ``ev_data`` pins behind
the input port buffers (worst -1.0 ps). The ECO's hold repair lifted every
one to +5.4 ps with 175 buffers and 36 resized cells, but its sizing took
``u_reg_fabric.u_notify_count.bytes[25]`` from above 59 ps to 14.2 ps of
setup, so the whole pass was taken back and the top failed hold by 1.0 ps
at FF. Ten address inputs met logic beside a buffer of synthesis, and
failed sign-off's port buffer rule. Leakage at SS rose to 68.2 uW in the
slice and 307.5 uW in the top (SLVT 528 and 3,466 cells).

2.4 PR4: no SLVT cell in slew and load repair (top, at global route)
------------------------------------------------------------------------------

The top's repair of slew and load ran with every SLVT cell barred, which
setup repair could still use. At global route the top held 2,546 SLVT
cells instead of 3,466, but 33,792 cells instead of 32,633: the LVT
buffers are weaker, and 1,159 more of them were needed. That is over the
cell target, so the change was dropped.

2.5 PR5: hold repair within the setup margin, and leakage recovery
------------------------------------------------------------------------------

The ECO stage's hold repair keeps the setup margin of 42 ps, so its sizing
can no longer take a path under it. After the repair passes a recovery
pass moves each LVT and SLVT logic cell off the clock network to the
highest threshold voltage, of the same footprint, that keeps the worst
setup slack through it 10 ps above the margin. The pass needs no routing,
since the cells keep their pins, and is taken back like any other if the
sign-off timer then reads a slack under a margin. The top's floorplan
buffers every input that meets more than one buffer.

In run V7-B the slice's recovery pass moved 1,109 of 1,583 cells with room,
and the slice ended at 50.9 uW of leakage at SS (PR0 51.2) with 282 SLVT
cells, setup +42.9 ps and hold +6.2 ps in the stage's reading. The top's
moved 3,801 of 5,809 and its leakage fell from 307.5 to 193.0 uW, with
1,743 SLVT cells. Its routed top needed far less repair than V7-A's: one
setup endpoint under 42 ps (``u_reg_fabric.bus_rdata[28]``, 32.0 ps) and
three hold endpoints under 5 ps (``u_ahb_slave`` address and write phase
registers, 3.6 to 4.8 ps). The repair pass mended the hold endpoints, but
the read path fell to 30.0 ps, so the pass was taken back, and the
recovery was made on the unrepaired top.

2.6 PR6: setup repair to the margin as sign-off reads it
------------------------------------------------------------------------------

The ECO stage's setup repair takes its margin from the sign-off timer's
list of endpoints under 42 ps, raised by the most that the repair's own
timer reads one of them better (at most 30 ps), and runs only where that
list has an endpoint. In run V7-C the raise was 0: the repair's timer read
the read path as late as sign-off, but it sized six cells of the event
ready outputs, stopped with the message that further steps gained less
than they cost at its default price of area, and left the read path at
30.2 ps. The pass was taken back again.

2.7 PR7: setup repair at a higher price of period
------------------------------------------------------------------------------

The ECO stage sets the price of 1% of period to 20% of area for its setup
repair, which mends a few late paths and has no bearing on the earlier
stages.

2.8 The top's placement and the slice's views
------------------------------------------------------------------------------

The first clean run of the PR7 flow (commit 3b645b9, with the port buffers
put back by the ECO stage) built the slice repaired to the sign-off
reading, byte for byte V7-C's slice, and placed the top on its views. That
top routed with setup at -97.2 ps at SS and 648 endpoints under the
margin: the core reset synchronizer's paths to ``ev0_ready`` and
``ev1_ready`` (27 buffers over 335 um, -156.9 ps at global route) and
``m_axis_tready`` to the stream output registers' enables (-80.0 ps).
V7-C's top, placed on the views of V7-B's slice, had routed at +32.0 ps.
Run PR7 on another copy gave -159.0 ps at global route on the
``m_axis_tready`` paths. The top's timed placement therefore follows small
changes of the slice's timing views by up to 190 ps on these paths, and
neither PR6 nor PR7 is at fault. The release keeps the slice repaired on
its stage's own reading, as in V7-B, so that the top is placed on the
views it was closed on, and the top's ECO alone aims at the sign-off
reading. The cause of the sensitivity is not mended (Section 4).

2.9 PR8: the event ready gates on a reset branch of their own (run V8-A)
------------------------------------------------------------------------------

In V7-SO the gate behind each ``ev*_ready`` output took the core reset
from a deep branch of the reset net's buffer tree: 20 buffers and
inverters over about 280 um from the synchronizer in the north of the die
to the ports on its south edge, 337 ps at SS, and ``ev0_ready`` and
``ev1_ready`` ended at 40.2 and 41.3 ps. This was also the path that swung
by up to 190 ps with the slice's views (Section 2.8). Before global
placement the top's flow now moves the gate inputs that reach the
synchronizer's last stage through inverters and buffers alone onto one new
driver fed by the synchronizer (an inverter, by the path's parity), so
that repair buffers a single wire from the synchronizer to the four ready
gates. The logic is unchanged.

Run V8-A built the top on V7-SO's slice with this change. Before its ECO
stage the sign-off timer read the four ready outputs at 115 to 120 ps and
the worst setup endpoint at 45.0 ps (``u_pkt_build.u_icrc.second_sums[33]``),
with no endpoint under 42 ps; 22 hold endpoints at FF were under 5 ps
(worst 1.6 ps, the AHB slave's address and write data registers and stream
output registers), and the ECO's hold repair lifted them to +5.05 ps with
14 changes. The leakage recovery pass then moved 4,091 cells and was taken
back, because it took the scan input of ``u_reg_fabric.src_ip[85]`` from
5.05 to 4.85 ps of hold at FF: a cell's threshold voltage changes its input
capacitance, and so the delay of the net that drives it.

2.10 PR9: recovery kept off hold paths near the margin (run V8-B)
------------------------------------------------------------------------------

At the top the recovery pass now leaves alone every cell with a pin on a
net of a hold path at FF within 5 ps of the hold margin, as the repair
session times it. In run V8-B, the V8-A flow with this change, 228 nets
were held and 62 cells kept their threshold voltage; 4,057 of 5,895 cells
with room moved, and the pass was kept with setup at +45.1 ps and hold at
+5.05 ps at FF in the sign-off timer. The top's leakage at SS fell to 175.5
uW (target 255.4 uW, V7-SO 316.3 uW) with 1,486 SLVT cells (4.60%), and
its wire length to 404,420 um (V7-SO 409,076). The slice's flow is
unchanged: its settings do not set the guard, and the clean run V8-SO
rebuilt its final DEF as V7-SO's, byte for byte.

2.11 PR10: release 1.4's pins, and the ECO's passes (runs V9-A to V9-C)
------------------------------------------------------------------------------

``make handoff`` on the clean run V7-SO3 (commit 319d371) failed its LEF
comparison: placed again on release 1.5's netlist, 1,460 pins of the slice
and the top stood elsewhere than in release 1.4's hand-off LEF. The slice's
floorplan and the top's pin stage now fix every signal pin at its place in
that LEF (``make pins-release`` writes the pin files from it). On these pins
the slice's routed database read +16.0 ps of setup and +3.3 ps of hold at
FF (30 and 54 endpoints under the margins); its ECO stage met both margins
in one pass (+42.2 and +6.0 ps, 110 changes). The slice's leakage at SS is
48.5 uW, its cells 17,508 spares apart, its wire length 106,090 um (-2.2%),
and its workload power 33.23 mW.

Run V9-A built the top on that slice. Its routed database read +42.1 ps of
setup and two SRAM inputs under the hold margin at FF
(``u_lookup.u_path_table.u_macro/addr_in[3]`` at 2.9 ps and
``u_lookup.u_mac_table.u_macro/wd_in[30]`` at 3.1 ps). The ECO's first pass
mended both, but its electrical repair, which works on the router's own
sharper limits for nets into and over the slices, resized and buffered 13
such nets; ``func_p23off``'s session sized again what ``func``'s had
sized, and a stream output register ended at -20.7 ps, so the pass was
taken back with its hold repair. In V9-B a mode whose endpoints under the
margins were all repaired by an earlier mode of the pass gets no session;
``func``'s electrical repair alone still left a stream output register at
6.7 ps. In V9-C a pass taken back with slew or load changes runs once more
without them: the second pass kept two changes, and the top ended at +42.4
ps of setup and +5.0 ps of hold at FF, with no endpoint under a margin,
181.6 uW of leakage at SS, 31,636 cells spares apart and 407,340 um of
wire. Every signal pin of both final DEFs stands where release 1.4's LEF
has it.

3 Release against baseline
==============================================================================

Run V9-SO is ``make signoff`` in a fresh clone of commit bea3d02, the
release. Its breakdown (``make breakdown`` on V9-SO's build) is set beside
PR0's below, with V7-SO, the first clean run of the release's flow before
PR8 to PR10, for the top. Both levels' outlines, pins and utilization at
floorplan are those of release 1.4, and both hand-off LEFs equal release
1.4's byte for byte.

==================================  ============  ============  ============  ============  ============
Figure                              Slice PR0     Slice V9-SO   Top PR0       Top V7-SO     Top V9-SO
==================================  ============  ============  ============  ============  ============
Workload power (block for the top)  36.006 mW     33.229 mW     188.546 mW    167.850 mW    167.559 mW
SRAM Liberty power                  6.879 mW      4.256 mW      10.343 mW     0.871 mW      0.870 mW
Clock tree                          2.668 mW      2.670 mW      4.403 mW      4.212 mW      4.226 mW
Registers                           6.557 mW      6.532 mW      8.441 mW      8.444 mW      8.445 mW
Final cells, spares apart           18,266        17,508        34,045        31,760        31,636
Hold buffers                        922           184           3,269         1,501         1,297
Repair buffers                      2,179         2,227         8,537         7,859         7,951
Leakage at SS                       51.2 uW       48.5 uW       282.0 uW      316.3 uW      181.6 uW
SLVT cells                          257           240           2,865         3,398         1,653
Setup at SS                         +42.8 ps      +42.2 ps      +44.2 ps      +40.2 ps      +42.4 ps
Endpoints under 42 ps at SS         0             0             0             2             0
Hold at FF                          +6.6 ps       +6.0 ps       +8.4 ps       +5.1 ps       +5.0 ps
Hold at SS                          --            +26.7 ps      --            +20.4 ps      +16.6 ps
Static IR at peak, worst rail       0.31%         0.27%         1.44%         1.33%         1.33%
Top clock skew at SS                --            --            44.5 ps       22.6 ps       16.3 ps
Utilization at floorplan            54.02%        54.03%        54.15%        54.14%        54.14%
Spares                              228           228           551, 42 used  532           532
==================================  ============  ============  ============  ============  ============

The SRAM clock gates give nearly all of the power gain. The state RAM's
banks are enabled in 72% and 49% of the workload's cycles, the lookup's
tables in 4% to 6%. The top's leakage fell by the recovery pass that PR9
let stand (3,660 cells to a higher threshold voltage in V9-SO), and the
slice's by its own recovery. The IR drop at the top is VDD 1.17%, VDD_P23
1.33% and VSS 1.16% (release 1.4: 1.42%, 1.44% and 1.27%), and in the
slice 0.24% on VDD and 0.27% on VSS (0.31%). The top's hold buffers come
from the tree and global-route stages, whose causes were not traced in
this run; its ECO stage added one (V9-SO) where release 1.4's added 436.

3.1 The SRAM view's clock power
------------------------------------------------------------------------------

The SRAM view charges its ``clk`` pin 1.345 pJ on every edge, whatever the
chip enable, because the pin's internal power has no ``when`` condition.
The clock gates of PR1 stop that clock in the cycles that do not access
the SRAM, so nearly all of the release's gain is that pin's power as the
view counts it. A compiled memory that gates its own clock while disabled
would draw little of it in the first place, and the external gate would
then save only the clock net's switching. The gain without the view's
share is listed below, from the table above (V9-SO against PR0).

==================================  ============  ============
Figure                              Slice         Block
==================================  ============  ============
Workload power gain                 2.777 mW      20.987 mW
SRAM Liberty power gain             2.623 mW      19.965 mW
Gain without the SRAM clock share   0.154 mW      1.022 mW
==================================  ============  ============

The block's SRAM gain is the top's three SRAMs (9.473 mW) and four slices
at 2.623 mW. The release's power goals (34.2 and 179.0 mW) are met against
the view as it is; with such a memory the release would stand at about
35.85 and 187.5 mW against release 1.4's figures in the same view. The
1,300 MHz grade's power goals are derived from V9-SO's figures and rest on
the same view.

4 Left open
==============================================================================

The items below were not reached or not mended in this release.

- The top's timed placement follows small changes of the slice's views
  (Section 2.8). PR8 took the core reset's paths to the ready outputs out
  of it; the stream enables from ``m_axis_tready`` were not traced again.
- The ECO stage's slew and load repair works on the router's own sharper
  limits for nets into and over the slices; a pass that it spoils is run
  again without it (PR10), but it is not judged against sign-off's limits.
- The flat timing in ``func`` at SS reads 9.3 ps on ``scan_in[14]`` to a
  scan input of slice 3, under the ``func`` constraints' bound of the scan
  inputs (a path that ``scan_en`` low keeps from capture), through the
  slice's own hold buffers on that input. The top's sign-off, which times
  the slice from its Liberty view, reads +42.4 ps; the flat timing read
  +42.9 ps in V7-SO and +20.0 ps in V8-SO.
- Clock gating of the idle register arrays (PR2) waits for a release that
  may change the outline.
