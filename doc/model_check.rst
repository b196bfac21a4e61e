==============================================================================
Noatak-CFE Slice Pipeline Model Check
==============================================================================

The Murphi model ``model/murphi/cfe_rmw.m`` follows the read-modify-write
pipeline of one slice cycle by cycle, from the ingress skid buffer to the
SRAM write in S8. Rumur explores every reachable state. In each cycle the
port may present an event of either flow or none, and an event in S6 may find
the output queue full. The model starts at ``init_done`` with every row zero,
with the phase bit at either value.

Data values are reduced to versions. Each event reads version v of its
flow's record and writes v + 1, so an event that sees its flow's latest
update reads a version equal to the number of older events of the same flow.
The last notification time is reduced to the version of the event whose
record was last sent, and the valid flag is kept as it is.

1 Model
==============================================================================

1.1 Schedule
------------------------------------------------------------------------------

The model's work in each stage is listed below. Stage numbers are cycles
after the event is registered at the slice input.

=====  =====  ================================================================
Stage  Phase  Model
=====  =====  ================================================================
S0     any    ingress register and two-entry skid buffer, event leaves for S1
              only into an even cycle
S1     even   newest older unwritten event of the flow found in the tracker,
              select registered, entry allocated, SRAM read issued
S2     odd    SRAM data captured, or the record of an event six stages ahead
              taken from its tracker entry
S3     even   last arrival, last delay and valid flag taken
S4     odd    gradient and marked averages taken
S5     even   rate average taken
S6     odd    notification fields taken, queue decision, tracker entry filled
S7     even   no action
S8     odd    SRAM write, tracker entry marked written
=====  =====  ================================================================

``ev_ready`` is a register, set when S0 will be empty after the cycle's
departure to S1. It does not see the transfer of the same cycle, so the
second skid entry holds the one event that lands while ready falls. An entry
is freed at the end of the cycle in which the second later event passes S1
after its write, and it can be allocated from the next S1 on. The tracker
match ignores entries whose write is done, because the SRAM then holds their
record.

1.2 Field sources
------------------------------------------------------------------------------

Each field group is taken in the first stage that needs it, from the source
below, by the distance to the newest older event of the same flow. An entry
is filled at the end of the older event's S6. Distance 8 or more reads the
SRAM, which was written at least one cycle before the read.

================================  =====  ===========  ==========  ==========
Field group                       Stage  Two ahead    Four ahead  Six ahead
================================  =====  ===========  ==========  ==========
last arrival, last delay, valid   S3     S5 register  entry       S2 capture
gradient and marked averages      S4     S5 result    entry       S2 capture
rate average                      S5     S6 result    entry       S2 capture
valid, last notification time     S6     entry        entry       S2 capture
================================  =====  ===========  ==========  ==========

1.3 Sizes
------------------------------------------------------------------------------

The sizes of the model and the reason for each are given below.

=============  =================  ============================================
Item           Value              Reason
=============  =================  ============================================
flows          2 (slice flows 0   both in bank 0, so reads and writes of
               and 2)             different flows meet at one single-port
                                  macro
banks          1 of 2 used        bank 1 is identical and independent
tracker depth  6                  smallest accepted depth, and the smallest
                                  at which an allocation always finds an entry
                                  (depth 5 overflows)
versions       -1 to 7            relative to the SRAM copy, older values
                                  merged into -1
skid buffer    2 entries          as planned
=============  =================  ============================================

Flows and tracker entries are scalarsets, so Rumur merges states that differ
only by a renaming of flows or entries. The reduction is sound here because a
free entry holds no data. An earlier version of the model without it passed
176 million states in 12 minutes of search.

2 Properties
==============================================================================

The properties are listed below. Assertions are checked inside the cycle
in which the access takes place, and invariants in every state.

==============================  ==============================================
Property                        Check
==============================  ==============================================
data, S3 to S6                  every field group reads exactly the version
                                left by the flow's previous event
valid flag, S3 and S6           set exactly when the flow has an older event
notification time, S6           version of the flow's last record sent, or
                                zero when none was sent, so a dropped record
                                never moves it
SRAM capture                    read data taken only in the cycle after its
                                read
bypass timing                   a stage register is read only after the older
                                event has produced the field, and it holds
                                that event
tracker entry                   forwarded only when filled and of the same
                                flow, filled once, written after its fill
write order                     each SRAM write of a flow is exactly one
                                version newer than the stored record
phase slots                     S1 only on the even phase, S8 only on the
                                odd phase, no bank read and written in one
                                cycle
tracker size                    every allocation finds a free entry
tracker ownership               every event past S1 owns its own entry of its
                                flow, and every unwritten entry has its event
ingress                         the skid buffer never overflows, and an event
                                enters S1 within three cycles of S0 (the
                                12-cycle latency case)
drain (liveness)                from every state the pipeline and the skid
                                buffer can empty
deadlock                        Rumur's stuttering check
==============================  ==============================================

3 Results
==============================================================================

The measured run of ``make model`` with Rumur 2025.02.02 is summarized
below. The liveness proof takes most of the time.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
states explored             275,790
rules fired (cycles)        1,004,748
state size                  462 bits
run time, 15 threads        30 s (2 s search, 28 s liveness)
run time, 1 thread          56 s
result                      no error found
==========================  ==================================================

Every scenario cover is reached. The counts are listed below.

=====================================================  ==========
Cover                                                  Hits
=====================================================  ==========
forwarded from two stages ahead                        51,840
forwarded from four stages ahead                       50,864
forwarded from six stages ahead                        76,480
SRAM read in the slot after the same flow's write      68,560
last free tracker entry taken                          140,288
record dropped on a full queue                         182,600
first record of a flow dropped                         56,264
event held in S0 for a second cycle                    415,768
event held in S0 for a third cycle                     79,496
=====================================================  ==========

4 Counterexamples and decisions
==============================================================================

4.1 Entry freed before the S6 of an event six stages ahead
------------------------------------------------------------------------------

With every field taken at its use stage, the model failed in 14 cycles on
``forwarded from a tracker entry that is not filled``. Event A enters S1 in
cycle 2 and writes the SRAM in cycle 9. Event B of the same flow enters S1
in cycle 8, six stages behind, so it reads the stale SRAM row and names A's
entry. Two later events pass S1 in cycles 10 and 12, which frees A's entry
at the end of cycle 12. B reads the notification time from it in its S6, in
cycle 13. The retention rule holds the entry for exactly one cycle less than
B needs it.

The repair adopted in the block specification (Section 2.3) is that B
registers A's whole record from the entry in its S2, as it registers SRAM
data, since A filled the entry one cycle earlier. The model checks this with
``FORWARD_AT_S2`` at 1. Two other repairs were weighed. Holding each entry
for a third pass keeps the late reads, but it overflows at depth 6 and passes
at depth 7, so it would raise the smallest depth. Keeping a freed entry's
record until the entry is allocated again was not modelled. The event
sequence is in ``tests/cases/rmw_counterexample_1.txt``.

4.2 Notification time after a dropped first record
------------------------------------------------------------------------------

The model writes the valid flag as 1 for every event and gates only the
notification time with the queue decision, as the interface specification
does. A flow whose first record was dropped therefore has the valid flag set
and a notification time of zero. The model finds no fault in this, because
the time is still that of the last record sent (none). It is covered by
``first record of a flow dropped``.

4.3 Mutants
------------------------------------------------------------------------------

``make model-mutants`` changes one rule at a time and expects the result
listed below. The state counts are from one measured run.

==================  ============================  ==================  =========
Mutant              Change                        Expected result     States
==================  ============================  ==================  =========
late_capture        six-ahead fields read at      entry not filled    7,469
                    their use stages
notify_on_drop      a dropped record moves the    time not that of    179
                    notification time             the last one sent
depth_5             tracker depth 5               tracker full        5,795
free_after_one      entry freed after one pass    entry not filled    4,915
no_averages_bypass  averages only from the        field taken before  86
                    filled entry                  it is produced
late_depth6         late reads, three passes      tracker full        57,882
late_depth7         late reads, three passes,     no error, liveness  1,575,034
                    depth 7                       left out (30 s)
==================  ============================  ==================  =========

The failing counts vary from run to run, because the threads race to the
first error.

5 Limits
==============================================================================

The model leaves out the following.

* Data values and the arithmetic of delays, gradients, averages, dither and
  the rate sample. The minimum-interval test is not modelled, and a
  suppressed record leaves the notification time as a dropped one does.
* The output queue, the record link, ``fb_ready`` and stages S7 and S9. A
  full queue is a free input at each S6.
* Reset, the initialization walker, the register bus and the counters.
* Flows other than two of bank 0, and row addresses beyond the flow.
* The registers of the top between the parser and the slice port.
* Notification times older than the stored record are merged into one value,
  so a fault that only swaps two such times is not seen.
* Latency after S1, which is fixed by the schedule.

6 Test sequences
==============================================================================

``tests/cases/rmw_collisions.txt`` holds event sequences taken from the
model's scenarios. Each starts with ``sequence`` and its name and ends with
``end``. Each line in between is one port cycle with the cycle, valid and
flow (``-`` when idle). Cycle 0 has phase 0, so an event transferred in an
even cycle enters S1 two cycles later. Flows are slice flows 0 and 2, both in
bank 0. Each sequence was replayed through the model with its inputs fixed,
and it passed every check and reached the scenario below.

====================  ========================================================
Sequence              Scenario
====================  ========================================================
distance_2            forwarded from two stages ahead
distance_2_chain      four events of one flow, each two stages behind the
                      last
distance_4            four stages ahead, with the other flow between
distance_6            six stages ahead, with the other flow between
sram_after_write      SRAM read in the slot after the same flow's write
wrong_phase           first event on the odd phase, held one cycle
wrong_phase_behind    second event held three cycles behind the first
tracker_full          last free entry taken at depth 6
====================  ========================================================

``tests/cases/rmw_counterexample_1.txt`` lists the events of Section 4.1 as
cycle and flow. Its check is that the event of cycle 6, inside the minimum
interval of the event of cycle 0, is suppressed.

7 Running
==============================================================================

``make model`` builds the verifier in ``build/model`` and runs it, and it
fails when an error is found. The full output is in
``build/model/cfe_rmw.log``. The model needs the Debian package ``rumur``.
The verifier is compiled with ``cc -O2 -mcx16``.
