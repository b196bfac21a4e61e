==============================================================================
Noatak-CFE Interface Specification
==============================================================================

Noatak-CFE receives one event per packet from the receive parser of each of
the four 400GbE ports, keeps congestion state for 512 flows per port, and
sends a notification packet to the sender of a flow when its state has moved.
This document gives what is seen at the ports and registers of the two
hardened levels, ``cfe_slice`` and ``cfe_top``, fully enough to verify from.
The reference model (``model/cfe_ref.py``) implements exactly these rules.

All times are in cycles of ``clk`` unless a unit is given. Timestamps are
32-bit nanosecond counts that wrap, and arithmetic on them is modulo 2^32.

1 Slice
==============================================================================

1.1 Ports
------------------------------------------------------------------------------

Every port of the slice is registered inside the slice. The top registers the
record link, the register bus, ``idle`` and ``init_done`` again on its own
side, while the event ports run straight between the top's pins and the slice.
The slice ports are listed below.

=================  ====  =====  ================================================
Port               Dir   Width  Function
=================  ====  =====  ================================================
``clk``            in    1      core clock, 1,190 MHz
``rst_n``          in    1      synchronous reset, active low, from the top
``ev_valid``       in    1      event valid
``ev_ready``       out   1      event ready (register output)
``ev_data``        in    128    event (Section 1.2)
``fb_valid``       out   1      feedback beat valid
``fb_last``        out   1      second beat of a record
``fb_data``        out   128    feedback beat (Section 1.4)
``fb_ready``       in    1      the top has room (Section 1.5)
``reg_req``        in    1      register request, one cycle per access
``reg_write``      in    1      request is a write
``reg_addr``       in    8      register word index
``reg_wdata``      in    32     write data
``reg_ack``        out   1      access done, one cycle
``reg_rdata``      out   32     read data, valid with ``reg_ack``
``idle``           out   1      nothing in flight (Section 1.8)
``init_done``      out   1      flow state initialized
``scan_en``        in    1      scan shift enable
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ================================================

1.2 Event
------------------------------------------------------------------------------

An event is transferred in a cycle in which ``ev_valid`` and ``ev_ready`` are
both high. Its fields are listed below.

=========  ================================================
Bits       Field
=========  ================================================
[8:0]      flow (0 to 511)
[15:9]     reserved, ignored
[39:16]    PSN
[53:40]    length in bytes
[55:54]    ECN field (3 is a CE mark)
[63:56]    reserved, ignored
[95:64]    arrival timestamp
[127:96]   sender timestamp
=========  ================================================

``ev_ready`` is low during reset and until ``init_done`` is high. After that
the slice accepts one event every two cycles when the source keeps
``ev_valid`` high. The sustained rate is one event per two cycles whatever the
flows, the backpressure on the record link and the configuration.

1.3 Flow record
------------------------------------------------------------------------------

Each flow has a 128-bit record in the state RAM. A record of zeros means that
the flow has no history. Its fields are listed below.

=========  ===============================================================
Bits       Field
=========  ===============================================================
[31:0]     last arrival timestamp
[63:32]    last one-way delay
[79:64]    average delay gradient (signed, ns)
[95:80]    average marked fraction (unsigned, 65,535 is 1.0)
[111:96]   average arrival rate (unsigned, 1/256 byte per ns)
[112]      valid (the flow has history)
[127:113]  last notification time (arrival bits [24:10], units of 1,024 ns)
=========  ===============================================================

1.3.1 Update of a record
~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted event reads its flow's record ``R`` and writes a new one. The
events of one flow are processed in their arrival order, and each sees the
record written by the flow's previous event, however close together they
arrive. The samples are computed as follows, where ``valid`` is ``R[112]``.

``owd``
   arrival - sender, 32 bits.
``gradient``
   owd - R.last_owd as a signed 32-bit number, or 0 when ``valid`` is 0.
``gap``
   arrival - R.last_arrival, 32 bits unsigned, or 0 when ``valid`` is 0.
gradient sample
   ``gradient`` saturated to the signed 16-bit range.
marked sample
   65,535 when the ECN field is 3, else 0.
rate sample
   0 when ``valid`` is 0, 65,535 when ``gap`` is 0, else as below.

The rate sample approximates ``length * 256 / gap`` without a divider. Let
``e`` be the position of the leading one of ``gap`` (0 to 31), and ``m`` the
four bits below it (bits shifted in from below bit 0 are 0). Then::

   rate sample = min(65535, (length * TABLE[m]) >> e)
   TABLE       = 256 241 228 216 205 195 186 178 171 164 158 152 146 141 137 132

``TABLE[m]`` is ``round(4096 / (16 + m))``, so the error before the final
truncation is below 6.5%. A
1,500-byte packet 30 ns after the previous one gives 12,843 (50.2 byte/ns).

Each average ``A`` with sample ``S``, shift ``k`` (0 to 15, register
``SHIFTS``) and dither ``u`` is updated as::

   A' = A + ((S - A + u) >>> k)

The difference is taken at 18 bits, signed, and ``>>>`` is an arithmetic
shift. ``u`` is the low ``k`` bits of a dither word, so a difference smaller
than ``2^k`` still moves the average, with the right expectation. ``A'`` always
lies between ``A`` and ``S``, so no saturation is needed. With ``k`` = 0 the
average equals the sample.

The dither words come from a 16-bit Galois LFSR in each slice. It holds
0xACE1 after reset and steps once for every accepted event, after that event
has taken its words::

   next = (state >> 1) ^ (state[0] ? 0xB400 : 0)

The gradient average takes ``state``, the marked average ``state`` rotated
right by 5, and the rate average ``state`` rotated right by 10, each masked to
its low ``k`` bits.

The new record holds the event's arrival and owd, the three new averages,
valid = 1, and a last notification time that is the event's arrival bits
[24:10] when the event sends a record (Section 1.3.2), else ``R``'s.

1.3.2 Records sent
~~~~~~~~~~~~~~~~~~

An event passes the minimum-interval test when any of the following holds,
where ``I`` is ``MIN_INTERVAL``:

* ``valid`` is 0;
* ``gap`` >= ``I * 1024``;
* (arrival[24:10] - R.last_notification) modulo 2^15 >= ``I``.

``MIN_INTERVAL`` has 14 bits, so the window in which the 15-bit time
difference passes is never narrower than the interval itself, and a flow whose
events are closer than the interval cannot step over it at every wrap.

An event that passes while ``FEEDBACK_ENABLE`` is 1 is eligible. An eligible
event whose record finds room in the output queue sends a record and counts
in ``RECORD_COUNT``. One that finds the queue full is dropped, counts in
``DROP_COUNT``, and leaves the flow's last notification time as it was. An
event that is not eligible counts in ``SUPPRESS_COUNT``. The queue holds four
records, and a record counts until its second beat has left the slice. Room is
judged inside the pipeline, so which record of a burst finds the queue full is
not visible at the ports. A record is dropped only while four records are
waiting, which needs the link to have been stalled.

A flow whose first record was not sent (dropped, or sent while
``FEEDBACK_ENABLE`` was 0) keeps a last notification time of 0 until it sends
one. Its next events then pass on the time test only when arrival bits
[24:10] are at least ``I``, or on the gap.

1.4 Feedback record
------------------------------------------------------------------------------

A record is 256 bits and leaves as two beats: bits [127:0] first, then bits
[255:128] with ``fb_last`` high. Its fields are listed below.

===========  ==============================================================
Bits         Field
===========  ==============================================================
[8:0]        flow
[13:9]       reserved, 0
[15:14]      slice number: 0 from the slice, set by the top
[39:16]      PSN of the event
[63:40]      reserved, 0
[95:64]      arrival timestamp
[127:96]     one-way delay (owd)
[143:128]    average delay gradient, new value
[159:144]    average marked fraction, new value
[175:160]    average arrival rate, new value
[191:176]    reserved, 0
[223:192]    event gradient (signed 32 bits, 0 for a flow's first event)
[255:224]    reserved, 0
===========  ==============================================================

Records leave in the order of their events.

1.5 Record link
------------------------------------------------------------------------------

A beat is transferred in every cycle in which ``fb_valid`` is high, since the
top has promised room for it. The slice may present a beat in cycle ``c`` only
if ``fb_ready`` was high at its port in cycle ``c - 2``. The top must
therefore drive ``fb_ready`` high only while it has room for every beat that
can still arrive. With the port registered once on each side, a top that
decides ``fb_ready`` from its queue count in cycle ``c - 1`` (the register at
the port shows it in cycle ``c``) must have room for three beats counted in
cycle ``c - 1``, plus one for each further register between the port and the
count. With
``fb_ready`` held high the slice sends a record's two beats in consecutive
cycles.

Latency is counted from the cycle of the event's transfer at ``ev_*`` to the
cycle of its record's second beat at ``fb_*``, with ``fb_ready`` high. The
slice's internal phase bit is not visible at the ports, so a lone event takes
10 or 11 cycles, and an event that waited behind another at most 12. The
limit is 12.

1.6 Registers
------------------------------------------------------------------------------

An access is one cycle of ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``. The slice answers each access with one cycle of ``reg_ack``
exactly two cycles later, with ``reg_rdata`` (0 for a write). The requester
keeps at most one access outstanding. The next request may come in the cycle
of the previous access's ``reg_ack``. Word indices that are not listed read 0
and ignore writes. The registers are listed below.

=====  ===============  ====  =========  =======================================
Index  Name             Type  Reset      Function
=====  ===============  ====  =========  =======================================
0x00   CONTROL          rw    0x1        [0] FEEDBACK_ENABLE
0x01   SHIFTS           rw    0x040404   [3:0] gradient, [11:8] marked,
                                         [19:16] rate shift
0x02   MIN_INTERVAL     rw    0x0        [13:0] in units of 1,024 ns
0x03   STATUS           ro    0x0        [0] INIT_DONE, [1] EMPTY
0x04   EVENT_COUNT      ro    0x0        events accepted
0x05   RECORD_COUNT     ro    0x0        records queued for the link
0x06   DROP_COUNT       ro    0x0        eligible records dropped, queue full
0x07   SUPPRESS_COUNT   ro    0x0        events that were not eligible
=====  ===============  ====  =========  =======================================

``STATUS.EMPTY`` is high when no event is in flight and the output queue and
link are empty; unlike the ``idle`` port it leaves register accesses out.
Unused bits of rw registers read 0. Counters wrap at 2^32 and are cleared only
by reset. A counter read while events are in flight returns its value in some
cycle between the request and the acknowledge. A write to ``CONTROL``,
``SHIFTS`` or ``MIN_INTERVAL`` takes effect for every event accepted from the
cycle of its ``reg_ack`` on, and at the top for every event accepted after
the write's AHB answer; which earlier events see it is free.

1.7 Reset and initialization
------------------------------------------------------------------------------

``rst_n`` is synchronous. While it is low every output of the slice but
``scan_out`` is 0 from the first clock edge on, and requests are ignored.
``scan_out`` shows the last flop of each stitched chain, which need not have
a reset, and is defined only in shift. The outputs stay 0 until
they are driven, so the top can release isolation four cycles after the
slice's reset is released.
After it rises, the slice writes a zero record to every row of both banks in
256 cycles, then raises ``init_done`` and ``ev_ready``. Register accesses are
answered during initialization.

1.8 Idle
------------------------------------------------------------------------------

``idle`` is high when no event is in the ingress buffer or the pipeline, no
record is in the output queue or on the link, and no register access is in
progress. It is registered, so it lags by at most two cycles.

2 Top
==============================================================================

2.1 Ports
------------------------------------------------------------------------------

The top's ports are listed below. ``N`` is 0 to 3.

=========================  ====  =====  ========================================
Port                       Dir   Width  Function
=========================  ====  =====  ========================================
``clk``                    in    1      core clock, 1,190 MHz
``rst_n``                  in    1      core reset, asynchronous, active low
``evN_valid``              in    1      event valid for slice N
``evN_ready``              out   1      event ready of slice N
``evN_data``               in    128    event for slice N (Section 1.2)
``m_axis_tvalid``          out   1      AXI4-Stream notification beat
``m_axis_tready``          in    1
``m_axis_tdata``           out   512
``m_axis_tkeep``           out   64
``m_axis_tlast``           out   1
``hclk``                   in    1      AHB clock, 750 MHz, asynchronous
``hresetn``                in    1      AHB reset, asynchronous, active low
``hsel``                   in    1      AHB-Lite slave select
``haddr``                  in    32     address (bits [16:0] decoded)
``htrans``                 in    2      transfer type
``hwrite``                 in    1      write
``hsize``                  in    3      size (2 only)
``hburst``                 in    3      ignored
``hprot``                  in    4      ignored
``hwdata``                 in    32     write data
``hready``                 in    1      bus ready
``hreadyout``              out   1      slave ready
``hrdata``                 out   32     read data
``hresp``                  out   1      OKAY (0) or ERROR (1)
``pmc_p23_off_req``        in    1      power controller asks to cut VDD_P23
``pmc_p23_pwr_ok``         in    1      VDD_P23 is up
``pmc_p23_off_ack``        out   1      slices 2 and 3 in OFF (Section 2.6)
``scan_en``                in    1      scan shift enable
``scan_in``                in    21     chain 4N+k is slice N's chain k,
                                        16 to 19 top on ``clk``, 20 on ``hclk``
``scan_out``               out   21     chain outputs while ``scan_en`` is
                                        high, 0 while it is low (Section 2.8)
=========================  ====  =====  ========================================

The event ports behave as the slice's (Section 1.2), with the hold of
Section 2.6 for slices 2 and 3.

2.2 Notification packet
------------------------------------------------------------------------------

The top arbitrates the four slices' records round-robin, one record every two
cycles at most. Records of one slice keep their order, and the order between
slices is free. For each record it sets the slice field, reads the return path
at index ``{slice, flow}``, and then the peer's IPv6 address and MAC address
at the return path's peer index. A record whose return path is not valid is
dropped and counted in ``NO_PATH_COUNT``. Otherwise one notification packet
of 110 bytes leaves as two AXI4-Stream beats. Byte ``i`` of a beat is
``tdata[8i+7:8i]``. The first beat carries bytes 0 to 63 with ``tkeep`` all
ones, and the second bytes 64 to 109 with ``tkeep`` = 0x00003FFFFFFFFFFF and
``tlast`` high. The unused bytes of the second beat are 0. Multi-byte fields are sent most significant byte first, except
the payload and the ICRC. The packet is listed below.

========  ==============================  ======================================
Bytes     Field                           Value
========  ==============================  ======================================
0-5       destination MAC                 peer MAC row [47:0]
6-11      source MAC                      ``SRC_MAC``
12-13     EtherType                       0x86DD
14-17     version, traffic class, label   6, {DSCP, 00}, 0
18-19     payload length                  56
20        next header                     17
21        hop limit                       64
22-37     source address                  ``SRC_IP``
38-53     destination address             peer IPv6 row [127:0]
54-55     UDP source port                 ``UDP_SOURCE_PORT``
56-57     UDP destination port            4791
58-59     UDP length                      56
60-61     UDP checksum                    0
62        BTH opcode                      0x81
63        SE, M, pad, version             0
64-65     partition key                   0xFFFF
66        reserved                        0
67-69     destination QP                  return path [23:0]
70        acknowledge request, reserved   0
71-73     PSN                             record PSN
74-105    payload                         byte k is record bits [8k+7:8k]
106-109   ICRC                            least significant byte first
========  ==============================  ======================================

The ICRC is computed as for RoCEv2 in the InfiniBand Architecture
Specification, Volume 1, Annex A17 (RoCEv2), on the invariant CRC. It is the
CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value and final
inversion 0xFFFFFFFF) over eight bytes of 0xFF followed by bytes 14 to 105 of
the packet, in which the traffic class, flow label, hop limit, UDP checksum
and BTH reserved byte 66 are replaced by ones (bytes 14 to 17 read 0x6FFFFFFF,
byte 21 reads 0xFF, bytes 60 and 61 read 0xFFFF, byte 66 reads 0xFF).

Backpressure on ``m_axis_tready`` stalls the builder, then the record queues
at the top, and then the slices, which drop records as in Section 1.3.2. A
packet whose first beat has been offered is always completed.

2.3 AHB-Lite slave
------------------------------------------------------------------------------

The slave decodes ``haddr[16:0]``. It accepts NONSEQ and SEQ transfers of one
aligned 32-bit word (``hsize`` = 2, ``haddr[1:0]`` = 0), each as a single
access. ``hburst`` and ``hprot`` are ignored. Any other size, an unaligned
address, an unmapped address, an access to a slice that is off or in its power
sequence (Section 2.6), and an access during a core reset as Section 2.7 gives
end with the two-cycle ERROR response. Accesses cross to ``clk`` through a
request/acknowledge bridge, so every access has wait states.

2.4 Address map
------------------------------------------------------------------------------

The address map is given below in byte addresses.

===================  =====================================================
Address              Contents
===================  =====================================================
0x00000 - 0x000FF    top registers (Section 2.5)
0x01000 - 0x01FFF    slice N registers at 0x01000 + 0x400 N, word index
                     ``haddr[9:2]`` (Section 1.6)
0x10000 - 0x13FFF    return path table, row ``haddr[13:3]``, word ``haddr[2]``
0x14000 - 0x14FFF    peer IPv6 table, row ``haddr[11:4]``, word ``haddr[3:2]``
0x15000 - 0x157FF    peer MAC table, row ``haddr[10:3]``, word ``haddr[2]``
===================  =====================================================

Word ``w`` of a table row is row bits [32w+31:32w]; bits above the row width
read 0. The return path row holds the destination QP in [23:0], the peer index
in [31:24], the DSCP in [37:32] and valid in [38]. A peer IPv6 row holds the
address with its first byte in [127:120]. A peer MAC row holds the address in
[47:0] with its first byte in [47:40], and [63:48] are stored but unused.

The tables have no write mask, so writes to all but the last word of a row
(the highest word index) go to a staging register of that table, and a write
to the last word writes the row from the staging register and the new word.
A read returns the row from the SRAM, never the staging register. The
tables and their staging registers are not reset. Their contents are
undefined after power-up and kept through either reset, so a flow's return
path row must be written before its events arrive. Table
accesses use the SRAM's odd-phase cycles and the builder its even-phase ones,
so neither waits for the other beyond one cycle. A lookup of a row that is
written at the same time returns the whole old row or the whole new row;
which one is free.

2.5 Top registers
------------------------------------------------------------------------------

The top registers are listed below. Unlisted addresses in the range read 0.

=======  =================  ====  ===========  =================================
Address  Name               Type  Reset        Function
=======  =================  ====  ===========  =================================
0x000    ID                 ro    0x43464501   block identifier
0x008    SRC_MAC_LOW        rw    0x0          MAC bytes 2 to 5, byte 2 in [31:24]
0x00C    SRC_MAC_HIGH       rw    0x0          MAC byte 0 in [15:8], 1 in [7:0]
0x010    SRC_IP_0           rw    0x0          IPv6 bytes 0 to 3, byte 0 in [31:24]
0x014    SRC_IP_1           rw    0x0          bytes 4 to 7
0x018    SRC_IP_2           rw    0x0          bytes 8 to 11
0x01C    SRC_IP_3           rw    0x0          bytes 12 to 15
0x020    UDP_SOURCE_PORT    rw    0xC000       [15:0]
0x030    NOTIFY_COUNT       ro    0x0          packets sent
0x034    NO_PATH_COUNT      ro    0x0          records without a valid path
0x040    POWER_STATUS       ro    0x1E         [0] off request seen, [1] ack,
                                               [2] isolation, [3] event hold,
                                               [4] slice reset, [5] clocks on
=======  =================  ====  ===========  =================================

Unused bits of rw registers read 0. Writes to ro registers and to unlisted
addresses are ignored and end with OKAY. ``POWER_STATUS`` bit 0 is the
synchronized request as it is now, and its reset value is that of OFF with
the request bit added.

2.6 Power sequences of slices 2 and 3
------------------------------------------------------------------------------

The power controller and the top follow a four-phase handshake. Slices 2 and 3
are usable only in state RUN. ``pmc_p23_off_ack`` is high only while both
slices are isolated, held in reset and unclocked. VDD_P23 may be cut only
while ``pmc_p23_off_req`` and ``pmc_p23_off_ack`` are both high. The
controller may raise ``pmc_p23_off_req`` only while the acknowledge is low,
and lower it only while the acknowledge is high. Isolation clamps every output
of slices 2 and 3 to 0, except while ``scan_en`` is high, so ``scan_en`` must
stay low while VDD_P23 is off. The states are listed below.

=========  ===================================================================
State      Outputs
=========  ===================================================================
OFF        isolation, slice reset, clocks stopped, event hold, register ERROR,
           acknowledge high
WAKE       acknowledge low, clocks on, reset held 8 cycles, isolation released
           4 cycles after the reset is released, hold and ERROR kept until
           both slices show ``init_done``
RUN        normal operation
DRAIN      event hold and register ERROR, waiting for the slices to drain
=========  ===================================================================

Reset of the core puts the sequencer in OFF, whatever the supply. It leaves
OFF for WAKE when the synchronized request is low and the synchronized
``pmc_p23_pwr_ok`` is high, so after a chip reset with VDD_P23 on, slices 2
and 3 are usable about 280 cycles later. The acknowledge falls as WAKE begins,
before isolation is released. RUN is entered when both slices show
``init_done``.

In RUN a synchronized request high enters DRAIN. The event hold gates both
``evN_valid`` into the slice and the slice's ready out to ``evN_ready``. From
the first cycle of DRAIN new register accesses to the two slices end with
ERROR. From its fourth cycle on, DRAIN waits until both slices are idle, their
record queues at the top are empty and no register access to them is
outstanding. It then asserts isolation, then the slices' reset, then stops
their clocks, and then raises the acknowledge and enters OFF. A request that
rises during WAKE enters DRAIN after one cycle of RUN. ``pmc_p23_pwr_ok`` is
sampled only in OFF, since the handshake forbids cutting the supply once the
request has fallen. Slices 0 and 1, the builder and the top registers run on
through every sequence.

2.7 Resets of one domain
------------------------------------------------------------------------------

``rst_n`` and ``hresetn`` are asynchronous and each has its own synchronizer.
The AHB slave also takes ``hresetn`` directly as the synchronous reset of its
own state, so ``hresetn`` must be released after a rising edge of ``hclk``
with no transfer on the bus, as AHB-Lite requires.

A core reset alone resets the slices, the builder, the top registers, the core
half of the register bridge and, through a synchronized copy, its AHB half. An
access taken at a rising edge of ``hclk`` ends with ERROR at once if ``rst_n``
was low at each of the two edges before it, unless the edge is one of the
first four after ``rst_n`` falls or ``hresetn`` rises. Any other access that
meets a core reset ends with ERROR, or with the answer that the core gave
before the reset, or is held and served once the core has left reset; which
one is free. Such accesses are one in progress when the reset begins, one
taken at those first four edges, which may wait up to four cycles for an
ERROR, and one that meets a low of ``rst_n`` at fewer than two successive
edges. A write that ends with ERROR at a core reset may have taken effect. Any
access can be repeated without effect.

An AHB reset alone resets the AHB slave and both halves of the bridge, and the
core runs on; a core-side access that was in progress completes there and its
answer is discarded. While ``hresetn`` is asserted ``hreadyout`` is high and
``hresp`` is OKAY.

No ``evN_ready`` is high while the core is in reset. After ``rst_n`` rises,
``ev0_ready`` and ``ev1_ready`` first rise on the 260th rising edge of
``clk``, counting the first edge at which ``rst_n`` is high: two edges of the
reset synchronizer, one for the slice's reset register, 256 for the
initialization walker and one for the ready register. A release close to a
clock edge can add one cycle in silicon. Slices 2 and 3 follow the power
sequencer.

The first access taken at the second or a later rising edge of ``hclk`` after
``rst_n`` rises is served normally, and a release close to an edge can add one
edge. The first transfer after ``hresetn`` rises is served normally.

2.8 Scan outputs
------------------------------------------------------------------------------

Each bit of ``scan_out`` is its chain's output ANDed with ``scan_en``.
Whenever ``scan_en`` is low, every bit of ``scan_out`` is 0. This holds from
the end of reset, when both ``rst_n`` and ``hresetn`` are high, under any
traffic, and in every power state of slices 2 and 3: in RUN, DRAIN, OFF and
WAKE, with VDD_P23 on or cut, and in the two-port configuration that keeps
VDD_P23 off from boot. So the test outputs never switch in mission mode.

While ``scan_en`` is high, ``scan_out[N]`` shows the last flop of chain N
(Section 7 of the Noatak-CFE Integration Notes lists the chains), and no
chain inverts. After as many shift edges of its clock as the chain has
flops, the bits that entered at ``scan_in[N]`` leave at ``scan_out[N]`` in
the same order, the first bit shifted in leaving first. Chains 0 to 19 shift on ``clk`` and chain 20 on
``hclk``. ``scan_en`` may be high only while VDD_P23 is on.

A test pattern is loaded with ``scan_en`` high, captured by one edge of each
clock with ``scan_en`` low, and unloaded with ``scan_en`` high again. During
the capture ``scan_out`` stays 0. The first bit of the unload is the value
that the capture left in the chain's last flop. It appears at ``scan_out``
once ``scan_en`` is high, before the first shift edge, and a tester may
strobe it from 5 ns after ``scan_en`` rises until that edge. ``scan_en``
must therefore rise at least 5 ns before the first shift edge of the unload,
and each further bit may be strobed after each shift edge as in the load.
