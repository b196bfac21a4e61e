==============================================================================
Noatak-CFE Design Review Record
==============================================================================

The plan of Noatak-CFE was checked before design work by working concrete
cases through it: area and pins against the floorplan, timing budgets across
the boundary and the corners, the clock and power plans, and the slice's
own hazards. Every fault that could be shown with a failing case is listed
below with its severity, the fix as built, and the test or run that covers
it. Sections named in the fix column are those of the Noatak-CFE Interface
Specification. Runs are named by testbench and run, as listed in the
Noatak-CFE Block Specification (Section 8.2), and a cover marked planned
does not exist yet.

1 Findings on the plan
==============================================================================

The findings on the plan are listed below. Every one was fixed.

===  ==========================  ========  ======================  =============
No.  Failing case                Severity  Fix as built            Covered by
===  ==========================  ========  ======================  =============
R1   On wake the clamp holds     serious   Isolation is released   top power,
     slice 2's init_done at 0              4 cycles after the      power-off
     while isolation waits for             slice reset is          simulation
     it, so isolation never                released, and the hold  (power-off-sim)
     falls and the acknowledge             and ERROR answer stay
     stays high. Every chip                until both slices show
     reset ends the same way.              init_done (Section
                                           2.6).

R2   With ev2_valid held high    serious   The hold gates both     top power
     and only ev2_ready forced             evN_valid into the
     low, slice 2 keeps taking             slice and the slice's
     the same event, never goes            ready out to evN_ready
     idle and sends duplicate              (Section 2.6).
     records.

R3   A counter read forwarded    serious   From the first cycle    top power
     to slice 3 as the                     of DRAIN new accesses
     sequencer sees idle loses             to slices 2 and 3 end
     its acknowledge behind the            with ERROR, and
     clamp, and hreadyout stays            isolation waits until
     low for ever.                         none is outstanding
                                           (Section 2.6).

R4   A core reset alone clears   serious   Each reset also resets  top
     the acknowledge toggle and            the other half of the   core_reset,
     replays the last write. An            bridge through a        top ahb_reset
     AHB reset alone during an             synchronized copy, and
     access leaves every later             the slave ends an
     access one behind.                    access that meets a
                                           core reset as Section
                                           2.7 gives.

R5   Shifting ones sets the      serious   The clamps pass while   scan shift
     isolation register, so the            scan_en is high (clamp  simulation
     clamps force the scan                 enable = isolation and  (scan-shift-top,
     outputs of slices 2 and 3             not scan_en), clock     no chain held)
     to 0, and a 0 in a                    gates take scan_en on
     clock-gate enable stops               their test pin, and
     their clocks.                         shift runs with
                                           VDD_P23 on. scan_en
                                           must stay low while
                                           VDD_P23 is off.

R6   The kit's SRAM models OR    serious   The testbenches use     every
     each write into the old               the project's own       testbench
     word, so the walker's                 models, in which a      run, sign-off
     zeros leave unknowns and              write replaces the      gate-level
     0x0070 written over 0x0080            word and read data is   runs
     reads 0x00F0.                         defined only in the
                                           cycle after a read.

R7   With fb_ready registered,   serious   Replaced by the rule    slice
     the slice drives beat 1               of S3 below (Section    link_blip
     after the top's FIFO has              1.5).
     filled on beat 0, so one
     beat is lost and the
     records run together.

R8   The S6 write stored the     serious   Room is decided in S6   slice
     new notification time, and            from the count less     link_stall,
     the record was then                   any pop in that cycle,  model check
     dropped on a full queue,              and the same decision   (make model)
     so the flow's next event              gates the notification
     was suppressed with                   time (Section 1.3.2).
     nothing sent.

R9   Counted from the port, an   serious   Latency is defined      slice
     event on the odd phase                with fb_ready high and  workload,
     takes 11 cycles and one               queueing is measured    slice phase
     behind another 12, so a               apart. S7 loads the
     queue stage or                        link register directly
     backpressure broke the                when the queue is
     12-cycle limit.                       empty (Section 1.5).

R10  A 370 x 185 um die leaves   serious   Utilization is each     floorplan
     the top 22,750 um2 for                level's own cells and   check in CI,
     7,490 um2 of cells and                SRAMs over its own      top runs T1
     SRAMs (33%), and no                   area. The die is sized  and T2 (46.1%
     single-row 2:1 die reaches            as tight as routing     routed, still
     more than about 48%.                  allows and the figure   open)
                                           is reported with its
                                           arithmetic. The target
                                           stands.

R11  The plan gave the top       serious   The split is 0.4% in    sign-off IR
     1.6%, but a top grid reads            the slice and 2.0% in   at both
     1.3 to 2.7% with each                 the top at peak. The    levels, early
     rail's bumps 50 um apart,             bump map comes with     static IR of
     and about twice that with             the first floorplan,    the top
     one array shared by the               with straps as wide as
     rails.                                the pads and feed
                                           points spread across
                                           each pad.

R12  Routed up to clamps north   serious   Event buffers, holds    flat timing
     of the slices and back,               and ready clamps sit    script
     ev2_ready and ev3_ready               in top rows south of    (top runs)
     cross about 330 um of M7,             the slices, and the
     about 405 ps of 435 ps,               slices' clock pins are
     and fail by about 55 ps               balanced against the
     with the slices' later                top's registers.
     clock.

R13  Four identical partitions   minor     The slice sends 0 and   top vectors
     cannot fill the record's              the top inserts the
     slice field.                          arbiter's grant, which
                                           also indexes the
                                           return path (Sections
                                           1.4 and 2.2).

R14  Register writes of 32 bits  minor     A staging register per  top tables
     cannot update SRAM rows               table, with the row
     that have no write mask.              written on its last
                                           word (Section 2.4).

R15  The 15-bit last             minor     Units of 1,024 ns       slice
     notification time wraps,              (33.5 ms range), and    idle_wrap
     so a flow idle past its               an event also passes
     range can be suppressed.              when its gap reaches
                                           the interval (Section
                                           1.3.2).

R16  The slice had two modes     minor     Both levels are signed  sign-off of
     where the block                       off in func,            the slice in
     specification names three.            func_p23off and shift,  all three
                                           and the slice's         modes
                                           functional modes share
                                           constraints.

R17  The band north of the       minor     Band height from a      global route
     slices was too thin for               track count on M4 and   of the top
     its 615 to 800 wires.                 M6 at 75% use, about    without
                                           24 to 31 um.            overflow
                                                                   (run T2)
===  ==========================  ========  ======================  =============

2 Findings on a second reading
==============================================================================

A second reading of the plan, against the interface specification, found
the six further cases listed below.

===  ==========================  ========  ======================  =============
No.  Failing case                Severity  Fix as built            Covered by
===  ==========================  ========  ======================  =============
S1   A core reset while VDD_P23  serious   Core reset puts the     top power
     is off put the sequencer              sequencer in OFF,       (chip reset
     in its on state, which                which it leaves for     with the
     released isolation over               WAKE only when the      request high
     unpowered slices and                  request is low and      and power not
     waited for their unknown              power is good (Section  good)
     idle.                                 2.6).

S2   During wake the             serious   The acknowledge falls   top
     acknowledge stayed high               first in WAKE, before   power_reset
     until init_done, so a new             isolation is released,  (request
     off request saw request               and the request may     raised again
     and acknowledge both high             rise only while the     as the wake
     and power was cut from                acknowledge is low      begins)
     running slices.                       (Section 2.6).

S3   With a register on each     serious   A beat may be sent      link checker
     side of the link, a third             only if fb_ready was    of every
     beat can arrive after                 high two cycles         slice run,
     fb_ready falls, where the             earlier, and the top    slice
     plan left room for two.               raises fb_ready only    link_blip,
                                           with room for three     slice
                                           beats plus one per      link_stall
                                           further register
                                           (Section 1.5).

S4   No stage computed the       serious   The rate sample is the  unit test of
     arrival rate, and its unit            length times a          the reference
     was open.                             reciprocal table        model on the
                                           entry, shifted by the   worked
                                           gap's leading one and   example,
                                           saturated, in 1/256     slice
                                           byte per ns. It is      workload, top
                                           converted in S4 and     vectors,
                                           averaged in S5 and S6.  model check
                                           As built the sample
                                           takes S3 to S6, the
                                           average S7 and S8 and
                                           the SRAM write S10,
                                           with latency unchanged
                                           (Section 1.3.1).

S5   A 16-bit average stops      serious   A dither word from a    unit tests of
     short or settles with a               specified 16-bit LFSR   the reference
     bias. At shift 15 it stops            is added before the     model, slice
     at 50%, and a gradient of             shift, so the update    workload,
     +10 ns at shift 4 reads 0.            is unbiased and         slice config,
                                           reaches the sample      top vectors
                                           (Section 1.3.1).

S6   The off sequence could act  serious   DRAIN waits at least    top power
     on a stale idle and lose              four cycles before it   (event
     an event accepted just                trusts idle and the     accepted in
     before the hold.                      queues (Section 2.6).   the last
                                                                   cycle before
                                                                   the hold)
===  ==========================  ========  ======================  =============

3 Findings after release
==============================================================================

A reading of release 1.3 against the interface specification found case
P1. Its fix went into the released top as a metal-only ECO on its spare
cells (Noatak-CFE Scan Output ECO, Release 1.4), and into the RTL and scan
stitching of release 1.5. The power breakdown of release 1.4 found case P2,
which release 1.5 fixes in the RTL after freeze, with the power report as
the reason (Noatak-CFE Power and Area, Release 1.5).

===  ==========================  ========  ======================  =============
No.  Failing case                Severity  Fix as built            Covered by
===  ==========================  ========  ======================  =============
P1   Some of the slices'         moderate  Each scan_out bit is    scan output
     chains end on flops                   its chain's output      simulation
     without reset, so their               ANDed with scan_en, so  (scan-out-sim,
     scan_out bits are unknown             it is 0 while scan_en   fails on
     from reset until loaded               is low (Section 2.8).   release 1.3's
     (bits 1 to 3 at the first             Release 1.4 wired       netlist), scan
     failing instant on release            spare cells by ECO;     shift
     1.3), and those of slices             release 1.5 has the     simulation
     2 and 3 again after each              gate in the RTL (bits   (scan-shift-top),
     wake. In func and                     15 to 0) and at         strobe check
     func_p23off every bit that            stitching (20 to 16).   (scan-strobe)
     no clamp holds follows its
     chain's last flop: bits 20
     to 16 always and bits 15
     to 8 while VDD_P23 is on.
     A chip that simulates from
     reset sees unknown
     outputs, and its test-out
     wiring switches in mission
     mode.

P2   Every SRAM is clocked in    minor     Each SRAM wrapper       slice and top
     every cycle and draws                 gates the macro's       bench, scan
     1.345 pJ on each clock                clock with its chip     shift
     edge whether it is                    enable through a clock  simulation,
     accessed or not: 3.2 mW               gate, which scan_en     sign-off
     each at TT, 16.1 mW of the            opens. The gate stands  power and
     block's 188.5 mW in                   beside a leaf of the    equivalence
     release 1.4. The state                register tree
     RAM's banks are accessed              (Noatak-CFE Top
     in 72% and 49% of the                 Floorplan, Section 5).
     workload's cycles, the
     lookup's tables in far
     fewer.
===  ==========================  ========  ======================  =============

Row P1 was read by a reviewer with no part in the change, from the sources
and without a build. The review accepted the fix as built in every power
state, since each gate lies after the clamp in the always-on rows. Its
findings and what became of each are listed below.

==========================================  ===================================
Finding                                     Outcome
==========================================  ===================================
The row named all of scan_out[7:0] as       row reworded
unknown from reset
The RTL still passes the slices' chains     closed in release 1.5: the gate
to scan_out ungated, so RTL and the 1.4     is in the RTL
netlist differ at the scan ports
The patch would fail the project's own      closed in release 1.5: bits 15 to
equivalence of the top, which compares      0 are gated in the RTL, 20 to 16
scan_out[15:0] with scan_en at 0            at stitching
The patch's gates took the scan_en port     patch changed: after the port
net ahead of its port buffer, and its       buffer, procedures in the top's
procedures sat in the scan script that      own stitch script
the slice shares
The ECO stage accepts a tie-high net on     closed with the ECO stage, which
an unused input without checking its        release 1.5 retires
polarity
The delay from scan_en to scan_out (1.80    closed in release 1.5 for the
ns at SS) is reported but not held to a     delay (scan-strobe, at SS with
limit, and the bench runs without delays    sign-off's parasitics); the bench
                                            still runs without delays
The bench sets no least sample count per    open
phase and lets an unknown pass where the
last flop captured one
==========================================  ===================================

4 Mutants that no test can catch
==============================================================================

Run M2 applied sign-off's coverage and mutant checks to both levels of
release 1.5's RTL with the extra slice testbench of release 1.6. The slice
caught 29 of 30 mutants and 18 of 20 control mutants, and the top 28 of 30
and 20 of 20. These are the counts of run M1, made without the extra
testbench, and of all mutants also those of run V9-SO. Run M1 is
``make mutants-slice`` and ``make mutants-top`` on commit 1214b18, and run
M2 the same on the commit that adds the extra testbench, each on four
cores. Each of the five
survivors changes no output
of its level under any input that the interface specification allows, so
no test can catch it. The proofs of the mutant check ended undecided,
because each argument needs a bound that holds only over the reachable
states, and the proofs start from zeros with instances cut out. The
survivors are listed below with their arguments. The premise of each
argument is checked over the whole workload by the testbench named in the
last column.

===  ==========================  ==============================  ========================
No.  Mutant                      Why no output changes           Checked by
===  ==========================  ==============================  ========================
U1   Slice 23: the tracker slot  Slots 1 to 11 are taken in      bounds bench: at most
     wraps to 1 instead of 0     turn instead of 0 to 11. An     4 events accepted in
     (cfe_flow_tracker.sv line   entry is written in its         any 8 cycles, none in
     162).                       event's S1 and read for the     two consecutive cycles
                                 last time in its S8, and at
                                 most four events are in that
                                 span, so the events in flight
                                 always hold different slots.

U2   Slice 107: the slot moves   S1 takes an event at most       bounds bench, as U1
     in cycles without an S1     every other cycle, so between
     event and holds in cycles   two events less than eight
     with one (line 161).        cycles apart the slot moves
                                 one to six times, and no slot
                                 repeats among the events in
                                 flight.

U3   Slice 108: the S3 history   The bit of an empty stage       bounds bench: fb_data
     bit is also loaded in       moves only with that stage. A   changes only with
     cycles without an S2 event  forwarding hit needs the older  fb_valid
     (cfe_state_ram.sv line      event's valid bit, the tracker
     154).                       entry, the state RAM and the
                                 record queue are written only
                                 for valid events, and the link
                                 registers load only with a
                                 beat.

U4   Top 3: the empty flag of    The drain reads the flags only  slice testbench (fault
     slice 3's record queue      while both slices showed idle   slice_idle_last_record),
     ignores a beat on its       one cycle earlier. A slice      bounds bench: never
     landing register            never shows idle in a cycle     idle with fb_valid
     (cfe_record_queue.sv line   with fb_valid, and the landing
     147).                       register holds the beat of the
                                 previous cycle, so it is empty
                                 whenever the drain reads the
                                 flag.

U5   Top 6: the clamp of slice   The slice RTL ties scan_out to  clamp force bench
     2's scan_out[2] blocks      0, so the clamp gives 0 either  (fault
     while the slice runs and    way. Forcing the slice outputs  top_scan_clamp_select)
     passes while it is          in the clamp force bench shows
     isolated (cfe_iso_clamp.sv  the inverted select.
     line 15).
===  ==========================  ==============================  ========================

The bounds bench (``cfe_slice_bounds_tb``) is an extra sign-off testbench
of the slice. Sign-off runs it under the coverage and mutant checks with
seeds 1 and 2, and ``make slice-bounds-rtl`` runs it alone in the
simulator. It drives bursts of events with the link stalled at times, and
fails a run that never has four events within eight cycles, never shows
idle or sends no record. The sign-off fault ``slice_link_data_unheld``
shows it failing. Extra benches do not count at a release, so the release
figures are those of the locked testbenches, which are the same.
