==============================================================================
Noatak-CFE Level Correlation, Release 1.6
==============================================================================

The top's sign-off times each slice by the slice's Liberty view
(``cfe_slice_slow.lib`` and ``cfe_slice_fast.lib``), and the project's
flat timing reads both netlists and their parasitics. This record puts the
two readings side by side for every group of slice pins, gives the cause
of each difference over 5 ps, and lists the changes made. LC1 to LC4 read
the layouts, parasitics and views of run V9-SO (release 1.5, commit
bea3d02), and LC5 those of run V11-SO (release 1.6) in both speed grades.
No layout was rebuilt. Slack is in ps, setup at SS and hold at FF.

1 Method
==============================================================================

``make level-correlation`` (``scripts/level_correlation.tcl``) runs eight
timer sessions, one for each level, mode and corner, and writes one table
for each mode (``build/level_correlation/MODE.tsv`` and ``MODE.txt``).
The view session reads the top's netlist and SPEF from the sign-off run
with the slice's view, as sign-off does. The flat session reads both
netlists, the top's SPEF and the slice's SPEF once for each copy. A
missing input fails the session.

The worst slack of a pin group is the lowest slack of any path through
one of the group's pins on any of the four copies. At the view level that
path ends at the view's check arc of a slice input or starts at its
clock-to-output arc. Flat, the same pins are hierarchical pins, so the
path ends at the flop behind an input or starts at the flop behind an
output. Both count the whole path, so the slacks compare directly.

The groups are listed below, from the ports of ``cfe_slice``. A session
fails if a port other than ``clk`` is in no group or in two.

=============  =============================================================
Group          Ports
=============  =============================================================
events_in      ``ev_valid``, ``ev_data[127:0]``
ready_out      ``ev_ready``
record_link    ``fb_valid``, ``fb_last``, ``fb_data[127:0]``, ``fb_ready``
register_bus   ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
               ``reg_ack``, ``reg_rdata``
power_control  ``idle``, ``init_done`` (to the power sequencer)
clock_gate_en  ``scan_en`` (test enable of every clock gate)
reset          ``rst_n``
scan_in        ``scan_in[3:0]``
scan_out       ``scan_out[3:0]``
=============  =============================================================

The table fails on a group more than 5 ps apart unless the difference is
listed with its cause in ``flow/top/level_differences.tsv``
(``level_differences_1300.tsv`` at 1,300 MHz), and on a listed row that
agrees again. The flat sessions also list every endpoint
under 42 ps of setup at SS (38.5 ps at 1,300 MHz) or 5 ps of hold. ``make
level-correlation-selftest`` shows the table failing on a group 8 ps
apart, on an unparsed reading and on a missing one (``tests/cases``), and
runs in CI in under a second.

2 Runs
==============================================================================

The runs are listed below. LC2 and LC3 were attempts at the scan inputs'
constraint that were dropped (Section 3.2).

=====  =====================================================  =============
Run    Change                                                 Kept
=====  =====================================================  =============
LC1    none, release 1.5 as built                             --
LC2    flat reads coupling capacitance as extracted; func     flat reading
       scan inputs clocked at the mean clock arrival; shift
       port bounds count clock latency
LC3    func scan inputs clocked at the edge of ``clk``;       --
       shift inputs that end in a slice clocked on ``clk``
LC4    LC2's flat reading, and shift outputs counting         yes
       latency
LC5    flat port budgets count from the top sign-off's        yes
       reference pins, both grades (Section 6)
=====  =====================================================  =============

The readings of ``func`` before (LC1) and after (LC4) are listed below.
``none`` means that no path is constrained at that level.

=============  =====  =============  =============  =============
Group          Check  View           Flat LC1       Flat LC4
=============  =====  =============  =============  =============
events_in      setup  135.4          131.7          131.7
events_in      hold   13.9           14.9           14.9
ready_out      setup  107.1          111.6          111.6
ready_out      hold   123.4          121.8          121.8
record_link    setup  89.1           104.3          89.8
record_link    hold   37.6           35.3           37.9
register_bus   setup  46.1           46.8           46.8
register_bus   hold   44.3           44.2           44.2
power_control  setup  432.3          432.7          432.6
power_control  hold   58.7           58.7           58.7
clock_gate_en  both   none           none           none
reset          setup  228.7          228.7          228.7
reset          hold   45.4           45.3           45.3
scan_in        setup  234.8          9.3            9.3
scan_in        hold   none           none           none
scan_out       both   none           none           none
=============  =====  =============  =============  =============

The readings of ``shift`` are listed below, view and flat for each run.
The view's reading of the outputs moves with the constraint of LC4.

=============  =====  ======  ======  ======  ======
Group          Check  View    Flat    View    Flat
                      LC1     LC1     LC4     LC4
=============  =====  ======  ======  ======  ======
events_in      setup  1969.7  1759.3  1969.7  1759.3
ready_out      setup  1413.2  1681.7  1246.4  1246.6
record_link    setup  9387.3  9388.1  9387.3  9387.6
record_link    hold   37.6    35.3    37.6    37.9
register_bus   setup  9206.1  9206.8  9206.1  9206.8
register_bus   hold   44.3    44.2    44.3    44.2
reset          setup  9461.5  9461.5  9461.5  9461.5
reset          hold   45.4    45.3    45.4    45.3
scan_in        setup  1394.8  1169.3  1394.8  1169.3
scan_out       setup  1332.6  1595.6  1149.5  1150.0
=============  =====  ======  ======  ======  ======

In shift, no port has a hold check, and ``power_control`` and
``clock_gate_en`` have no constrained path at either level. LC4 took 5.3
minutes for the eight sessions, one at a time with 4 threads.

3 Causes and changes
==============================================================================

3.1 Record link, flat coupling capacitance
------------------------------------------------------------------------------

The record link read 15.2 ps better flat. The path from slice 3's
``fb_data[102]`` left the slice 10.4 ps earlier flat than by the view,
with a slew of 24.3 ps against 43.9 ps. The net behind that pin holds
5.41 fF in the slice's SPEF, and the view gives the pin 5.41 fF, but the
flat session found 2.49 fF of wire on it. The timer reduces coupling
capacitance to ground as it reads, and under ``read_spef -path`` it
dropped every coupling entry whose first node is the block's port (3.06
fF on this net, 2.40 fF of it to one neighbour). Read with
``-keep_capacitive_coupling`` the net holds 5.56 fF, the slice's 5.41 fF
and the top's 0.15 fF. The flat sessions and the project's flat timing
(``make top-flat-timing``) now keep the coupling, and the record link
agrees within 0.6 ps.

3.2 Port bounds that ignore clock latency
------------------------------------------------------------------------------

A view's setup arc at a slice input holds the slice's own clock insertion
(the internal data delay less the insertion, plus the flop's setup), and
its clock-to-output arc holds the insertion too. A clocked path counts the
top's latency to the slice's clock pin on top of that, as flat timing
counts the whole tree. A bound that ignores clock latency can drop only
the top's share, so at the view level it still counts the slice's. The
scan input path of ``scan_in[14]`` shows the gap: the view's setup arc is
-83.1 ps, and the flat flop's setup 24.4 ps after 118.1 ps inside the
slice, a difference of 225.5 ps, the insertion to that flop.

In ``shift`` every port is bounded by ``set_max_delay -ignore_clock_latency
2000``. The outputs now take the bound without ``-ignore_clock_latency``,
so the launch latency counts at both levels: ``ready_out`` and
``scan_out`` agree within 0.5 ps. The top's sign-off timing
(``signoff run signoff/cfe_top.toml --only timing``) passes all eight
timing checks with this constraint, and shift setup at SS moves from
982.9 to 708.6 ps.

The inputs keep their bounds and their differences, listed as known. The
timer leaves the capture latency out of a bound that starts at an
unclocked port, with or without ``-ignore_clock_latency`` (LC3, and an
input delay on ``clk`` in shift did not change it either), while the view
still counts the slice's insertion. The reading of the view is 225.5 ps
better on ``scan_in`` in both modes and 210.5 ps on ``events_in`` in
shift. A clocked scan input was tried in ``func``. Counted from the mean
clock arrival (LC2) both levels agreed, but at -74.8 and -78.7 ps, which
fails the top. Counted from the edge of ``clk`` (LC3) both read +353 ps,
but sign-off wants a clocked port to keep its hold check and its budget
from the mean arrival, and an unclocked one to keep a bound that ignores
latency. The scan inputs therefore stay unclocked in ``func``. Flat timing
is the check for their bound.

3.3 Port reference register
------------------------------------------------------------------------------

``events_in`` and ``ready_out`` in ``func`` read 3.8 and 4.5 ps apart, within
the tolerance. Their port budgets count from the register nearest the
clock's mean arrival. The flat session takes the slice flops into that
mean and picks ``u_lookup.peer_record[122]``, the view session picks
``u_fb_ingress.gen_queue[0].u_queue.second_half[0][19]``, and sign-off
itself picks ``u_fb_ingress.gen_queue[2].u_queue.first_half[0][88]``.
From LC5 on, the flat sessions take sign-off's pin (Section 6).

4 Margins
==============================================================================

Flat, in LC4, one endpoint in ``func`` and ``shift`` is under 42 ps of
setup at SS, and none is under 5 ps of hold at SS or FF:

=============================================================  ======  =====
Endpoint                                                        Slack  Check
=============================================================  ======  =====
``u_slice3/u_regs.reg_rdata[0]$_SDFF_PP0_/SI`` from            +9.3    setup
``scan_in[14]``
=============================================================  ======  =====

It is the bound of Section 3.2 on a scan input in ``func``, where
``scan_en`` is low and nothing is captured. The path holds eight buffers of
the top (688 ps to the slice pin) and the slice's port buffer and two hold
buffers (118 ps). The view session reads it at +234.8 ps.

5 Not checked
==============================================================================

The level correlation covers ``func`` and ``shift``, not ``func_p23off``.
It uses the platform's cell libraries at both levels, as the views and the
flat timing do, and not sign-off's copies, which drop the ``when`` of the
clock gates' checks. The slice's views were not rewritten, since no cause
was found in them. The shift constraint enters the top's ECO stage, so
the next full build reruns the top from that stage.

The project's flat timing was rerun with the coupling kept, in ``func``
and ``shift`` at both corners (``make flat-session-MODE_CORNER``), and
passed: ``func`` +9.3 ps setup at SS and +5.0 ps hold at FF, ``shift``
+708.6 ps setup at SS (1,133.2 ps before the shift constraint) and +6.1 ps
hold at FF. The whole ``make top-flat-timing`` and ``func_p23off`` were not
run, because the target would have rebuilt the top's ECO stage from the
changed constraint.

6 Run LC5, reference pins from the top's sign-off
==============================================================================

``cfe_top.sdc`` counts every port budget from ``at_mean_arrival``, the
register clock pin nearest the clock's mean arrival over the registers
that the session sees. The top's sign-off sees its own registers, and the
hand-off SDC names the pin that it picks. A flat session sees the slices'
flops too and picked its own pin, at 1,300 MHz a flop of slice 2, whose
clock arrives about 17 ps after the top's mean at SS. Every input then
arrived about 17 ps later and every output was required about 17 ps
later, so the event inputs and the ready outputs stood 16.6 and 17.4 ps
apart in setup, and flat timing read the stream ready input at +31.5 ps
against sign-off's +48.4 ps.

Flat timing and the flat sessions of the level correlation now take each
clock's pin from the top's sign-off run of the grade, from its constraints
as read at the mode and corner (``timing/MODE/SS`` or ``FF``,
``effective.sdc``), and ``at_mean_arrival`` returns that pin once the
constraints have sourced the sign-off's ``sdc.tcl``
(``scripts/budget_reference.tcl``). A missing file, a clock without a pin
or a pin not in the netlist fails the session. The constraints, the layout
stages and their hashes are unchanged. The stage hashes of both levels
and grades, recomputed before the runs, held V11-SO's content, no file
outside the flat timing and level correlation folders was written, and
the view sessions wrote the same pins and readings as in V11-SO. The
clock pins of ``clk`` are listed below. ``hclk`` kept the same pin flat, and
``shift`` has no reference pin.

=====  ======  ===========================  ==============================================
Grade  Corner  Flat pick, V11-SO            LC5, sign-off and hand-off SDC
=====  ======  ===========================  ==============================================
1,190  SS      ``u_lookup.peer_record``     ``u_fb_ingress.gen_queue[2].u_queue``
               ``[122]``                    ``.first_half[0][88]``
1,190  FF      ``u_slice3/u_notify``        ``u_fb_ingress.gen_queue[2].u_queue``
               ``.s8_entry[0]``             ``.second_half[0][28]``
1,300  SS      ``u_slice2/u_notify``        ``u_fb_ingress.gen_queue[0].u_queue``
               ``.s3_psn[7]``               ``.first_half[2][71]``
1,300  FF      ``u_slice3/u_accum``         ``u_fb_ingress.gen_queue[1].u_queue``
               ``.s2_arrival[31]``          ``.first_half[3][91]``
=====  ======  ===========================  ==============================================

6.1 Level correlation
------------------------------------------------------------------------------

The groups that moved are listed below, all in ``func``, with the flat
reading of V11-SO's own check before LC5. The view readings are those of
V11-SO. Every other group and every ``shift`` reading is unchanged.

=======  =============  =====  ======  ======  ======  ======  ======
Grade    Group          Check  View    Flat    Diff.   Flat    Diff.
                                       V11-SO  V11-SO  LC5     LC5
=======  =============  =====  ======  ======  ======  ======  ======
1,190    events_in      setup  135.4   131.7   -3.8    134.9   -0.5
1,190    events_in      hold   13.9    14.9    +1.0    13.6    -0.3
1,190    ready_out      setup  107.1   111.6   +4.5    108.3   +1.2
1,190    ready_out      hold   123.4   121.8   -1.6    123.1   -0.3
1,300    events_in      setup  66.3    49.8    -16.6   66.6    +0.3
1,300    events_in      hold   8.3     13.6    +5.4    8.5     +0.2
1,300    ready_out      setup  101.4   118.8   +17.4   101.9   +0.5
1,300    ready_out      hold   92.3    87.2    -5.1    92.4    +0.0
=======  =============  =====  ======  ======  ======  ======  ======

Both grades pass. The four rows of the 1,300 MHz grade whose only cause
was the reference are taken out of its known differences, which now hold
the same three rows as the standard grade's, the bounds from unclocked
ports of Section 3.2. Apart from those, the largest difference is 1.2 ps
at 1,190 MHz (``ready_out`` setup) and 0.6 ps at 1,300 MHz
(``power_control`` setup). The table of ``func`` at 1,300 MHz ends as
follows:

.. code-block:: text

   largest difference 226.3 ps, 0 rows over 5.0 ps or constrained at one level only and not known
   flat endpoints under 38.5 ps setup at SS or 5 ps hold: 0

6.2 Flat timing
------------------------------------------------------------------------------

``make top-flat-timing`` gave the worst slacks below in each grade, before
(V11-SO's own check) and in LC5.

=======  ===============  ======  ========  ========  ========  ========
Grade    Mode             Corner  Setup     Setup     Hold      Hold
                                  V11-SO    LC5       V11-SO    LC5
=======  ===============  ======  ========  ========  ========  ========
1,190    ``func``         SS      +9.3      +9.3      +19.6     +16.6
1,190    ``func``         FF      +189.2    +194.5    +5.0      +5.0
1,190    ``func_p23off``  SS      +42.4     +42.4     +18.6     +16.6
1,190    ``func_p23off``  FF      +188.6    +194.5    +5.0      +5.0
1,190    ``shift``        SS      +708.6    +708.6    +22.5     +22.5
1,190    ``shift``        FF      +1,344.7  +1,344.7  +6.1      +6.1
1,300    ``func``         SS      +31.5     +42.0     +20.4     +20.4
1,300    ``func``         FF      +150.0    +150.0    +5.2      +5.2
1,300    ``func_p23off``  SS      +36.9     +42.0     +20.4     +20.4
1,300    ``func_p23off``  FF      +150.0    +150.0    +5.2      +5.2
1,300    ``shift``        SS      +845.2    +845.2    +20.4     +20.4
1,300    ``shift``        FF      +1,404.2  +1,404.2  +5.2      +5.2
=======  ===============  ======  ========  ========  ========  ========

At 1,300 MHz the 194 endpoints from ``m_axis_tready`` under 38.5 ps are
gone. The input reads +48.4 ps flat to
``u_pkt_build.u_axis_out.gen_bit[286].gen_held.output_bit``, as in the top's
sign-off, and +50.7 ps at 1,190 MHz, also as in sign-off. The worst setup
of both functional modes at 1,300 MHz is now +42.0 ps inside the slices
(``u_accum.s5_marked_step[15]`` to ``u_accum.s4_marked_avg[15]``). At
1,190 MHz one flat endpoint is still under the margin, ``scan_in[14]`` at
+9.3 ps, with the cause of Section 4. No flat endpoint is under 5 ps of
hold.

Each grade's flat timing took about 5 minutes with its parasitics
extracted again, one session at a time with 4 threads, and each level
correlation 4.5 minutes. ``make level-correlation-selftest`` still fails
every bad input in both grades.

6.3 Not checked
------------------------------------------------------------------------------

The view sessions keep their own pick, a top register that differs from
sign-off's pin for ``clk`` in both grades. Their readings agree with the
flat ones within the figures above. The flat rows of the hand-off's timing
report (``make handoff``) still pick their own pin, which reads +33.6 ps
of setup in ``func`` at SS at 1,300 MHz, and were not rerun. Flat timing
now needs the grade's sign-off run of the top, which ``make signoff`` makes
before the own checks.
