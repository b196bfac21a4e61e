==============================================================================
Noatak-CFE Reference Model
==============================================================================

The reference model (``model/cfe_ref.py``) computes, one accepted event at a
time, the flow record, feedback record and counters of a slice, and the
notification packet that the top builds from a record. It is written from the
Noatak-CFE Interface Specification alone and is bit-exact for every field
defined there. The testbenches compare the RTL and the netlists against it
through the vector files in ``tests/cases``.

1 Scope
==============================================================================

A slice starts from the state after initialization: every flow record is
zero, the LFSR holds 0xACE1 and the registers hold their reset values. Events
are processed in acceptance order, so a register write takes effect between
two events. The model has no clock. Latency, handshakes, phase slots, reset
and initialization, the power sequences and the order between slices at the
arbiter are not modelled, and neither is queue occupancy. The caller reports
each eligible record that found the output queue full through a drop hook,
and the model then counts a drop and keeps the flow's last notification time.
STATUS always reads 0x3 and POWER_STATUS is not modelled. The top decodes the
address map with the staging registers and raises ``BusError`` for an
unaligned or unmapped address, with no other ERROR case.

2 Programming interface
==============================================================================

The classes and functions used by the testbenches are listed below.

=================================  ============================================
Name                               Use
=================================  ============================================
``Slice(...)``                     slice, with the keywords ``control``,
                                   ``shifts``, ``min_interval`` and
                                   ``drop_hook``
``drop_hook(index, event)``        caller's function, True when that eligible
                                   event's record found the queue full
``Slice.process(word)``            one event; returns ``record``, ``eligible``,
                                   ``sent``, ``dropped`` and ``feedback``
``Slice.read(index)``, ``write``   register by word index
``Top.notify(slice, feedback)``    110-byte packet, or None without a path
``Top.read(address)``, ``write``   top register or table by byte address
``beats(packet)``                  ``(tdata, tkeep, tlast)`` of each beat
=================================  ============================================

3 Vectors
==============================================================================

``model/gen_cases.py`` writes the vector files from fixed seeds, and its
``--check`` option regenerates them in a temporary folder and fails on the
first differing line of each file. Every file starts with a comment line that
gives its contents and configuration. The vector sets are listed below.

============================  =====  ==========================================
Files                         Lines  Contents
============================  =====  ==========================================
``slice_events``              403    24 flows, clock wrap, gaps 0 to 10 ms
``slice_records``             403    reset configuration
``slice_records_cfg``         293    SHIFTS 0x0F0C02, MIN_INTERVAL 2
``slice_counts_cfg``          3      EVENT, RECORD and SUPPRESS_COUNT
``slice_idle_wrap``, records  8, 5   MIN_INTERVAL 0x3FFF, idle past 2^25 ns
``top_events_0`` to ``_3``    100    one slice each, some flows without path
``top_path``, ``top_peer_*``  2048   102 invalid paths, 256 peers
``top_packets_0`` to ``_3``   2 per  packets of valid paths, beat 0 first
``top_counts``                2      NOTIFY_COUNT 331, NO_PATH_COUNT 69
============================  =====  ==========================================
