==============================================================================
Noatak-CFE Slice Pipeline Model Check
==============================================================================

The Murphi model ``model/murphi/cfe_rmw.m`` follows the read-modify-write
pipeline of one slice cycle by cycle, as built in ``rtl/slice``, from the
port registers in S0 to the SRAM write in S10. Rumur explores every
reachable state. In each cycle with ``ev_ready`` high the port may transfer
an event of either flow or none, and the record of an event in S6 may be
sent or dropped. The model starts in the first cycle with ``init_done``
high, with every row zero.

Data values are reduced to versions, one per field group. Each event reads
version v of its flow's record and writes v + 1 in every group, so an event
that sees its flow's latest update reads a version equal to the number of
older events of the same flow. The last notification time is reduced to the
version of the event whose record was last sent, and the valid flag is kept
as it is.

1 Model
==============================================================================

1.1 Schedule
------------------------------------------------------------------------------

The model's work in each stage is listed below. Stage numbers are cycles
after the event is registered at the slice port. The even phase is made of the
cycles in which ``ev_ready`` is high.

=====  =====  ================================================================
Stage  Phase  Model
=====  =====  ================================================================
S0     odd    port registers, read controls registered
S1     even   flow compared with the events in S3, S5, S7 and S9, newest
              match registered as the select, tracker slot taken with arrival
              and delay, SRAM read
S2     odd    SRAM data or forwarded record registered
S3     even   last arrival, last delay and valid used, averages and
              notification time forwarded
S4     odd    gradient and marked averages used, rate average forwarded
S5     even   notification time forwarded and used by the interval test
S6     odd    rate average forwarded, send or drop sets the new notification
              time, tracker entry filled and named by the store register
S7     even   rate average used, new notification time in the S7 register
S8     odd    write record registered from the store and the new rate average
S9     even   write controls registered
S10    odd    SRAM write from the write record
=====  =====  ================================================================

``ev_ready`` is a register that is high on alternate cycles only, so an
accepted event leaves S0 after one cycle and S1 always falls on the even
phase. There is no skid buffer and no stall, and the latency from the
transfer is fixed. The S1 read and the S10 write fall on opposite phases, so
one address register serves both.

1.2 Select and field sources
------------------------------------------------------------------------------

A record reaches the SRAM at the end of S10, nine cycles after the S1 read.
The read of an event therefore misses the writes of the older events in S3,
S5, S7 and S9, which are two, four, six and eight cycles ahead. The newest of
these with the same flow is selected, and each field group is taken from it
as listed below. A cell gives the older event's stage register or adder, and
after "at" the stage of the younger event that takes the value. The use stage
of each group is given in its heading.

========  ==============  ============  =================  ==============
Ahead     Arrival, delay  Averages      Notification time  Rate average
          (S3)            (S4)          (S5)               (S7)
========  ==============  ============  =================  ==============
2         S4 at S2        S5 at S3      S7 at S5           S8 at S6
4         S6 at S2        store at S3   store at S3        S8 at S4
6         store at S2     store at S2   store at S2        S8 at S2
8         write record    write record  write record       write record
          at S2           at S2         at S2              at S2
none      SRAM at S2      SRAM at S2    SRAM at S2         SRAM at S2
========  ==============  ============  =================  ==============

The store is the tracker entry named by the store register, which holds the
slot of the last event to pass S6. The valid flag is registered in S2 as 1
for any match, or from the SRAM data or write record. The SRAM data is
registered for events two and four ahead too, and its averages, time and rate
are replaced before their use.

1.3 Tracker
------------------------------------------------------------------------------

Slots are taken in turn, one for each event in S1, and are never freed
explicitly. An entry receives arrival and delay in S1 and the averages and
notification time in S6. The rate average is not stored. The entry is read
through the store by the event four behind in its S3, by the event six behind
in its S2 and by its own write record in S8, so it is last read in its
event's S8. The model marks the entry free when its event leaves S8 and
checks that a slot is never taken while its entry is held.

In an allocation cycle the entries of the events in S3, S5 and S7 are held,
so four slots are enough. Depths 4, 6, 8 and 12 all pass with the same state
count, because a free entry holds no data.

The model keeps the slots in allocation order, so slot 0 is always the one
the counter points at. This merges states that differ only in the counter
value. Entries are not a scalarset, because allocation in turn is not
symmetric in the slot numbers. The hold state and flow of each entry are
ghost state.

1.4 Sizes
------------------------------------------------------------------------------

The sizes of the model and the reason for each are given below.

=============  =================  ============================================
Item           Value              Reason
=============  =================  ============================================
flows          2 (slice flows 0   both in bank 0, so reads and writes of
               and 2)             different flows meet at one single-port
                                  macro
banks          1 of 2 used        bank 1 is identical and independent
stages         S0 to S10          one cycle each, no stall
tracker depth  6                  smallest depth the specification accepts,
                                  and 4 or more behaves the same
versions       -1 to 7            relative to the SRAM copy, older values
                                  merged into -1
=============  =================  ============================================

Flows are a scalarset, so Rumur merges states that differ only by a renaming
of the flows. Every stage register is cleared after its last use, so states
do not differ in dead values.

2 Properties
==============================================================================

The properties are listed below. Assertions are checked inside the cycle in
which the access takes place, and invariants in every state.

==============================  ==============================================
Property                        Check
==============================  ==============================================
data                            every field group reads the version
                                left by the flow's previous event, at its use
                                stage (S3, S4, S5 and S7)
valid flag, S3                  set exactly when the flow has an older event
notification time, S5           version of the flow's last record sent, or
                                zero when none was sent, so a dropped record
                                never moves it
forwarding source               a stage register or adder is read only when
                                it holds an event of the flow that has
                                produced the field, the store only when it
                                names a filled entry of the flow, the write
                                record only when it holds the flow
SRAM capture                    read data taken only in the cycle after its
                                read
write order                     each SRAM write of a flow is one version
                                newer than the stored record, and the
                                write record holds the writing event's record
phase slots                     S1 only while ``ev_ready`` is high, the SRAM
                                write only while it is low, no bank read and
                                written in one cycle, read and write controls
                                never registered in one cycle
tracker overwrite               a slot is taken only after its previous event
                                has left S8, an entry is filled only by its
                                own event, every event in S2 to S8 holds an
                                entry of its flow, and no two share one
drain (liveness)                from every state the pipeline can empty
deadlock                        Rumur's stuttering check
==============================  ==============================================

3 Results
==============================================================================

The measured run of ``make model`` with Rumur 2025.02.02 is summarized
below. The liveness proof takes most of the time.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
states explored             45,268
rules fired (cycles)        166,164
state size                  624 bits
run time, 15 threads        3 s (1 s search, 2 s liveness)
run time, 1 thread          7 s
result                      no error found
==========================  ==================================================

Every scenario cover is reached. The counts are listed below.

=====================================================  ==========
Cover                                                  Hits
=====================================================  ==========
forwarded from two cycles ahead                        12,212
forwarded from four cycles ahead                       8,212
forwarded from six cycles ahead                        4,352
forwarded from eight cycles ahead                      3,264
nearest of several older events taken                  15,920
slot taken while three other entries are held          15,936
record dropped                                         51,210
first record of a flow dropped                         13,950
SRAM read in the cycle after the same flow's write     29,904
events transferred on consecutive ready cycles         16,276
=====================================================  ==========

4 Counterexamples and decisions
==============================================================================

4.1 As-built RTL
------------------------------------------------------------------------------

The as-built pipeline passes every property, so no new counterexample was
written. Each field group is taken in or before its use stage from a source
that already holds it. The store register still names the older event's
entry whenever it is read, because S6 is empty in the cycle after the older
event's S6 and a load in the cycle after that takes effect only at its end.

4.2 Whole record at S2 for an event six ahead
------------------------------------------------------------------------------

Counterexample 1 (``tests/cases/rmw_counterexample_1.txt``) was found on an
earlier schedule, with the write in S8 and entries freed after two later
events. There, an event six stages ahead lost its entry before the younger
event's S6. The adopted repair is that the younger event registers the whole
record in its S2, and the RTL does so from the store and the S8 adder. The
``late_capture`` mutant shows that the repair is still needed. Taken at the
use stages instead, the fields would come from the store in S3, when it
names the entry of the event four ahead or a free entry.

4.3 Notification time after a dropped first record
------------------------------------------------------------------------------

The RTL writes the valid flag as 1 for every event and gates only the
notification time with the send decision. A flow whose first record was
dropped therefore has the valid flag set and a notification time of zero.
The model finds no fault in this, because the time is still that of the last
record sent (none). It is covered by ``first record of a flow dropped``.

4.4 Mutants
------------------------------------------------------------------------------

``make model-mutants`` changes one rule at a time and expects the result
listed below. The state counts are from one measured run.

==================  ============================  ==================  =======
Mutant              Change                        Expected result     States
==================  ============================  ==================  =======
late_capture        six-ahead averages, time and  store holds no      161
                    rate taken at the four-ahead  record of the flow
                    stages
notify_on_drop      a dropped record moves the    time not that of    133
                    notification time             the last one sent
depth_3             tracker depth 3               slot taken while    173
                                                  its entry is read
depth_4             tracker depth 4               no error            45,268
store_every_cycle   store register loaded when    store holds no      79
                    S6 is empty                   record of the flow
no_averages_bypass  averages of the event two     field taken before  37
                    ahead from its S6 register,   it is produced
                    without the S5 adder bypass
write_at_s9         SRAM written in S9            written while       112
                                                  ``ev_ready`` high
==================  ============================  ==================  =======

The failing counts vary from run to run, because the threads race to the
first error.

5 Limits
==============================================================================

The model leaves out the following.

* Data values and the arithmetic of delays, gradients, averages, dither and
  the rate sample. The minimum-interval test is not modelled, and a
  suppressed record leaves the notification time as a dropped one does.
* The output queue, the record link and ``fb_ready``. Whether the record of
  the event in S6 is sent is a free input.
* Reset, the initialization walker, the register bus and the counters.
* Flows other than two of bank 0, and row addresses beyond the flow.
* A port valid that is held while ``ev_ready`` is low, which only delays the
  transfer to the next ready cycle.
* The registers of the top between the parser and the slice port.
* Notification times older than the stored record are merged into one value,
  so a fault that only swaps two such times is not seen.

6 Test sequences
==============================================================================

``tests/cases/rmw_collisions.txt`` holds event sequences taken from the
model's scenarios. Each starts with ``sequence`` and its name and ends with
``end``. Each line in between is one port cycle with the cycle, valid and
flow (``-`` when idle). ``ev_ready`` is high in even cycles, so an event
transferred in cycle c enters S1 in cycle c + 2, and an event presented in an
odd cycle is held to the next one. Flows are slice flows 0 and 2, both in
bank 0. Each sequence was replayed once through the model with its inputs fixed
and every record sent, and it passed every check and reached the scenario
below. The replay harness is not kept in the project, so that run cannot be
repeated from the repository.

====================  ========================================================
Sequence              Scenario
====================  ========================================================
distance_2            forwarded from two cycles ahead
distance_2_chain      four events of one flow, each two cycles behind the
                      last
distance_4            four cycles ahead, with the other flow between
distance_6            six cycles ahead, with the other flow between
distance_8            eight cycles ahead, with the write record not yet
                      written
sram_after_write      SRAM read in the cycle after the same flow's write
nearest_wins          matches four and eight cycles ahead, the nearer taken
valid_held            valid high through the cycles with ``ev_ready`` low,
                      one event every two cycles
tracker_reuse         seven events back to back, slot 0 taken again
====================  ========================================================

``tests/cases/rmw_counterexample_1.txt`` lists the events of Section 4.2 as
cycle and flow. Its check is that the event of cycle 6, inside the minimum
interval of the event of cycle 0, is suppressed.

7 Running
==============================================================================

``make model`` builds the verifier in ``build/model`` and runs it, and it
fails when an error is found. The full output is in
``build/model/cfe_rmw.log``. The verifier is compiled with
``cc -O2 -mcx16``.

The model needs the Debian package ``rumur``, which CI does not install, so
``make model`` and ``make model-mutants`` are run outside CI. It is installed
with ``apt-get install -y rumur``.
