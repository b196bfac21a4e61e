# ==============================================================================
# cfe_ref.py : bit-exact reference model of Noatak-CFE
# ==============================================================================

from dataclasses import dataclass

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

FLOWS  = 512
SLICES = 4


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ==============================================================================
# Slice registers
# ==============================================================================

CONTROL        = 0x00
SHIFTS         = 0x01
MIN_INTERVAL   = 0x02
STATUS         = 0x03
EVENT_COUNT    = 0x04
RECORD_COUNT   = 0x05
DROP_COUNT     = 0x06
SUPPRESS_COUNT = 0x07

CONTROL_RESET      = 0x1
SHIFTS_RESET       = 0x040404
MIN_INTERVAL_RESET = 0x0

SLICE_WRITE_MASKS = {
    CONTROL:      0x000001,
    SHIFTS:       0x0F0F0F,
    MIN_INTERVAL: 0x003FFF,
}

# The model has nothing in flight between calls, so STATUS always reads
# INIT_DONE and IDLE.
STATUS_VALUE = 0x3


# ==============================================================================
# Rate approximation, averages and dither
# ==============================================================================

RATE_TABLE = (256, 241, 228, 216, 205, 195, 186, 178,
              171, 164, 158, 152, 146, 141, 137, 132)

LFSR_RESET = 0xACE1
LFSR_TAPS  = 0xB400


def lfsr_next(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def rotate_right16(value, count):
    return ((value >> count) | (value << (16 - count))) & MASK16


def rate_sample(length, gap):
    if gap == 0:
        return MASK16
    exponent = gap.bit_length() - 1
    if exponent >= 4:
        mantissa = (gap >> (exponent - 4)) & 0xF
    else:
        mantissa = (gap << (4 - exponent)) & 0xF
    return min(MASK16, (length * RATE_TABLE[mantissa]) >> exponent)


def average_step(average, sample, shift, dither):
    difference = to_signed(sample - average + (dither & ((1 << shift) - 1)), 18)
    return average + (difference >> shift)


# ==============================================================================
# Event, flow record and feedback record
# ==============================================================================

@dataclass(frozen=True)
class Event:
    flow:          int
    psn:           int
    length:        int
    ecn:           int
    arrival:       int
    sender:        int
    reserved_low:  int = 0
    reserved_high: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(flow=bits(word, 8, 0),
                   psn=bits(word, 39, 16),
                   length=bits(word, 53, 40),
                   ecn=bits(word, 55, 54),
                   arrival=bits(word, 95, 64),
                   sender=bits(word, 127, 96),
                   reserved_low=bits(word, 15, 9),
                   reserved_high=bits(word, 63, 56))

    def pack(self):
        return (self.flow
                | self.reserved_low << 9
                | self.psn << 16
                | self.length << 40
                | self.ecn << 54
                | self.reserved_high << 56
                | self.arrival << 64
                | self.sender << 96)


@dataclass(frozen=True)
class FlowRecord:
    last_arrival:      int = 0
    last_owd:          int = 0
    gradient_average:  int = 0
    marked_average:    int = 0
    rate_average:      int = 0
    valid:             int = 0
    last_notification: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(last_arrival=bits(word, 31, 0),
                   last_owd=bits(word, 63, 32),
                   gradient_average=to_signed(bits(word, 79, 64), 16),
                   marked_average=bits(word, 95, 80),
                   rate_average=bits(word, 111, 96),
                   valid=bits(word, 112, 112),
                   last_notification=bits(word, 127, 113))

    def pack(self):
        return (self.last_arrival
                | self.last_owd << 32
                | (self.gradient_average & MASK16) << 64
                | self.marked_average << 80
                | self.rate_average << 96
                | self.valid << 112
                | self.last_notification << 113)


@dataclass(frozen=True)
class Feedback:
    flow:             int
    psn:              int
    arrival:          int
    owd:              int
    gradient_average: int
    marked_average:   int
    rate_average:     int
    gradient:         int
    slice_number:     int = 0

    @classmethod
    def unpack(cls, word):
        return cls(flow=bits(word, 8, 0),
                   slice_number=bits(word, 15, 14),
                   psn=bits(word, 39, 16),
                   arrival=bits(word, 95, 64),
                   owd=bits(word, 127, 96),
                   gradient_average=to_signed(bits(word, 143, 128), 16),
                   marked_average=bits(word, 159, 144),
                   rate_average=bits(word, 175, 160),
                   gradient=to_signed(bits(word, 223, 192), 32))

    def pack(self):
        return (self.flow
                | self.slice_number << 14
                | self.psn << 16
                | self.arrival << 64
                | self.owd << 96
                | (self.gradient_average & MASK16) << 128
                | self.marked_average << 144
                | self.rate_average << 160
                | (self.gradient & MASK32) << 192)


@dataclass(frozen=True)
class Result:
    index:    int
    event:    Event
    record:   int
    eligible: bool
    sent:     bool
    dropped:  bool
    feedback: int
    owd:      int
    gradient: int
    gap:      int
    samples:  tuple


# ==============================================================================
# Slice
# ==============================================================================

class Slice:
    """One slice after initialization, fed with accepted events in order.

    drop_hook(index, event) is called for every eligible event, with index
    counting accepted events from 0. It returns True when that event's record
    found the output queue full.
    """

    def __init__(self, control=CONTROL_RESET, shifts=SHIFTS_RESET,
                 min_interval=MIN_INTERVAL_RESET, drop_hook=None):
        self.registers = {CONTROL: 0, SHIFTS: 0, MIN_INTERVAL: 0}
        self.write(CONTROL, control)
        self.write(SHIFTS, shifts)
        self.write(MIN_INTERVAL, min_interval)
        self.drop_hook = drop_hook
        self.records = [0] * FLOWS
        self.lfsr = LFSR_RESET
        self.event_count = 0
        self.record_count = 0
        self.drop_count = 0
        self.suppress_count = 0

    # Register access
    def write(self, index, value):
        if index in SLICE_WRITE_MASKS:
            self.registers[index] = value & SLICE_WRITE_MASKS[index]

    def read(self, index):
        if index in self.registers:
            return self.registers[index]
        return {STATUS:         STATUS_VALUE,
                EVENT_COUNT:    self.event_count,
                RECORD_COUNT:   self.record_count,
                DROP_COUNT:     self.drop_count,
                SUPPRESS_COUNT: self.suppress_count}.get(index, 0)

    def counts(self):
        return (self.event_count, self.record_count,
                self.drop_count, self.suppress_count)

    # Event processing
    def process(self, word):
        event = Event.unpack(word)
        old = FlowRecord.unpack(self.records[event.flow])
        index = self.event_count
        shifts = self.registers[SHIFTS]
        interval = self.registers[MIN_INTERVAL]

        # Samples
        owd = (event.arrival - event.sender) & MASK32
        if old.valid:
            gradient = to_signed(owd - old.last_owd, 32)
            gap = (event.arrival - old.last_arrival) & MASK32
        else:
            gradient = 0
            gap = 0
        gradient_sample = max(-0x8000, min(0x7FFF, gradient))
        marked_sample = MASK16 if event.ecn == 3 else 0
        rate = rate_sample(event.length, gap) if old.valid else 0

        # Averages
        dither = self.lfsr
        gradient_average = average_step(old.gradient_average, gradient_sample,
                                        bits(shifts, 3, 0), dither)
        marked_average = average_step(old.marked_average, marked_sample,
                                      bits(shifts, 11, 8),
                                      rotate_right16(dither, 5))
        rate_average = average_step(old.rate_average, rate,
                                    bits(shifts, 19, 16),
                                    rotate_right16(dither, 10))
        self.lfsr = lfsr_next(dither)

        # Minimum interval
        notification = bits(event.arrival, 24, 10)
        passes = (not old.valid
                  or gap >= interval * 1024
                  or ((notification - old.last_notification) & 0x7FFF) >= interval)
        eligible = passes and bool(self.registers[CONTROL] & 1)
        dropped = False
        if eligible and self.drop_hook is not None:
            dropped = bool(self.drop_hook(index, event))
        sent = eligible and not dropped

        # State write
        new = FlowRecord(last_arrival=event.arrival,
                         last_owd=owd,
                         gradient_average=gradient_average,
                         marked_average=marked_average,
                         rate_average=rate_average,
                         valid=1,
                         last_notification=notification if sent
                         else old.last_notification)
        self.records[event.flow] = new.pack()

        # Counters
        self.event_count = (self.event_count + 1) & MASK32
        if sent:
            self.record_count = (self.record_count + 1) & MASK32
        elif dropped:
            self.drop_count = (self.drop_count + 1) & MASK32
        else:
            self.suppress_count = (self.suppress_count + 1) & MASK32

        feedback = Feedback(flow=event.flow, psn=event.psn,
                            arrival=event.arrival, owd=owd,
                            gradient_average=gradient_average,
                            marked_average=marked_average,
                            rate_average=rate_average,
                            gradient=gradient)
        return Result(index=index, event=event, record=new.pack(),
                      eligible=eligible, sent=sent, dropped=dropped,
                      feedback=feedback.pack(), owd=owd, gradient=gradient,
                      gap=gap,
                      samples=(gradient_sample, marked_sample, rate))

    def run(self, words):
        return [self.process(word) for word in words]


# ==============================================================================
# Top registers and tables
# ==============================================================================

ID              = 0x000
SRC_MAC_LOW     = 0x008
SRC_MAC_HIGH    = 0x00C
SRC_IP_0        = 0x010
SRC_IP_1        = 0x014
SRC_IP_2        = 0x018
SRC_IP_3        = 0x01C
UDP_SOURCE_PORT = 0x020
NOTIFY_COUNT    = 0x030
NO_PATH_COUNT   = 0x034
POWER_STATUS    = 0x040

ID_VALUE = 0x43464501

TOP_WRITE_MASKS = {
    SRC_MAC_LOW:     MASK32,
    SRC_MAC_HIGH:    MASK16,
    SRC_IP_0:        MASK32,
    SRC_IP_1:        MASK32,
    SRC_IP_2:        MASK32,
    SRC_IP_3:        MASK32,
    UDP_SOURCE_PORT: MASK16,
}

TOP_RESET = {address: 0 for address in TOP_WRITE_MASKS}
TOP_RESET[UDP_SOURCE_PORT] = 0xC000

SLICE_WINDOW = 0x01000
SLICE_STRIDE = 0x400


@dataclass(frozen=True)
class Table:
    name:  str
    base:  int
    rows:  int
    words: int
    width: int

    def decode(self, address):
        offset = address - self.base
        if not 0 <= offset < self.rows * self.words * 4:
            return None
        return offset // (self.words * 4), (offset >> 2) % self.words


PATH_TABLE = Table("path",     0x10000, 2048, 2, 39)
PEER_IP    = Table("peer_ip",  0x14000, 256,  4, 128)
PEER_MAC   = Table("peer_mac", 0x15000, 256,  2, 64)
TABLES     = (PATH_TABLE, PEER_IP, PEER_MAC)


class BusError(Exception):
    pass


# ==============================================================================
# Notification packet
# ==============================================================================

PACKET_BYTES     = 110
BEAT_BYTES       = 64
ETHERTYPE_IPV6   = 0x86DD
IP_PAYLOAD       = 56
UDP_PROTOCOL     = 17
HOP_LIMIT        = 64
ROCE_PORT        = 4791
BTH_OPCODE       = 0x81
PARTITION_KEY    = 0xFFFF


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc32(data):
    crc = MASK32
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ MASK32


def icrc_input(packet):
    """Invariant CRC input per InfiniBand Architecture Specification,
    Volume 1, Annex A17 (RoCEv2): eight bytes of ones, then the IPv6 header
    to the end of the payload with the variant fields set to ones."""
    masked = bytearray(packet[14:106])
    masked[0] |= 0x0F
    masked[1:4] = b"\xff\xff\xff"
    masked[21 - 14] = 0xFF
    masked[60 - 14:62 - 14] = b"\xff\xff"
    masked[66 - 14] = 0xFF
    return b"\xff" * 8 + bytes(masked)


def icrc(packet):
    return crc32(icrc_input(packet))


def build_packet(record, path, peer_ip, peer_mac, src_mac, src_ip, udp_port):
    dscp = bits(path, 37, 32)
    packet = bytearray()

    # Ethernet
    packet += bits(peer_mac, 47, 0).to_bytes(6, "big")
    packet += src_mac.to_bytes(6, "big")
    packet += ETHERTYPE_IPV6.to_bytes(2, "big")

    # IPv6
    packet += (6 << 28 | dscp << 22).to_bytes(4, "big")
    packet += IP_PAYLOAD.to_bytes(2, "big")
    packet += bytes([UDP_PROTOCOL, HOP_LIMIT])
    packet += src_ip.to_bytes(16, "big")
    packet += peer_ip.to_bytes(16, "big")

    # UDP
    packet += udp_port.to_bytes(2, "big")
    packet += ROCE_PORT.to_bytes(2, "big")
    packet += IP_PAYLOAD.to_bytes(2, "big")
    packet += bytes(2)

    # BTH
    packet += bytes([BTH_OPCODE, 0])
    packet += PARTITION_KEY.to_bytes(2, "big")
    packet += bytes([0])
    packet += bits(path, 23, 0).to_bytes(3, "big")
    packet += bytes([0])
    packet += bits(record, 39, 16).to_bytes(3, "big")

    # Payload and ICRC
    packet += record.to_bytes(32, "little")
    packet += icrc(packet).to_bytes(4, "little")
    return bytes(packet)


def beats(packet):
    """AXI4-Stream beats of a packet as (tdata, tkeep, tlast) tuples."""
    result = []
    for start in range(0, len(packet), BEAT_BYTES):
        chunk = packet[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(packet)
        result.append((int.from_bytes(chunk, "little"),
                       (1 << len(chunk)) - 1, int(last)))
    return result


# ==============================================================================
# Top
# ==============================================================================

class Top:
    """Record arbitration result to packets, with the top registers and the
    three lookup tables. Slices can be attached for their register windows."""

    def __init__(self, slices=None):
        self.registers = dict(TOP_RESET)
        self.tables = {table.name: [0] * table.rows for table in TABLES}
        self.staging = {table.name: [0] * table.words for table in TABLES}
        self.slices = slices
        self.notify_count = 0
        self.no_path_count = 0

    @property
    def path(self):
        return self.tables[PATH_TABLE.name]

    @property
    def peer_ip(self):
        return self.tables[PEER_IP.name]

    @property
    def peer_mac(self):
        return self.tables[PEER_MAC.name]

    @property
    def src_mac(self):
        return self.registers[SRC_MAC_HIGH] << 32 | self.registers[SRC_MAC_LOW]

    @property
    def src_ip(self):
        value = 0
        for address in (SRC_IP_0, SRC_IP_1, SRC_IP_2, SRC_IP_3):
            value = value << 32 | self.registers[address]
        return value

    # Record to packet
    def notify(self, slice_number, feedback):
        """Packet for one slice record, or None when its path is not valid."""
        record = feedback & ~(0x3 << 14) | (slice_number & 0x3) << 14
        path = self.path[(slice_number & 0x3) << 9 | bits(record, 8, 0)]
        if not bits(path, 38, 38):
            self.no_path_count = (self.no_path_count + 1) & MASK32
            return None
        peer = bits(path, 31, 24)
        packet = build_packet(record, path, self.peer_ip[peer],
                              self.peer_mac[peer], self.src_mac, self.src_ip,
                              self.registers[UDP_SOURCE_PORT])
        self.notify_count = (self.notify_count + 1) & MASK32
        return packet

    # Address map
    def _window(self, address):
        address &= 0x1FFFF
        if address & 0x3:
            raise BusError(f"unaligned address 0x{address:05x}")
        for table in TABLES:
            place = table.decode(address)
            if place is not None:
                return table, place
        return None, address

    def _slice(self, address):
        number = (address - SLICE_WINDOW) // SLICE_STRIDE
        if self.slices is None or self.slices[number] is None:
            raise BusError(f"slice {number} not attached")
        return self.slices[number], bits(address, 9, 2)

    def write(self, address, value):
        table, place = self._window(address)
        value &= MASK32
        if table is not None:
            row, word = place
            staging = self.staging[table.name]
            staging[word] = value
            if word == table.words - 1:
                data = 0
                for index in reversed(range(table.words)):
                    data = data << 32 | staging[index]
                self.tables[table.name][row] = data & ((1 << table.width) - 1)
        elif place < 0x100:
            if place in TOP_WRITE_MASKS:
                self.registers[place] = value & TOP_WRITE_MASKS[place]
        elif SLICE_WINDOW <= place < SLICE_WINDOW + SLICES * SLICE_STRIDE:
            target, index = self._slice(place)
            target.write(index, value)
        else:
            raise BusError(f"unmapped address 0x{place:05x}")

    def read(self, address):
        table, place = self._window(address)
        if table is not None:
            row, word = place
            return bits(self.tables[table.name][row], 32 * word + 31, 32 * word)
        if place < 0x100:
            if place == POWER_STATUS:
                raise BusError("POWER_STATUS is not modelled")
            if place in self.registers:
                return self.registers[place]
            return {ID:            ID_VALUE,
                    NOTIFY_COUNT:  self.notify_count,
                    NO_PATH_COUNT: self.no_path_count}.get(place, 0)
        if SLICE_WINDOW <= place < SLICE_WINDOW + SLICES * SLICE_STRIDE:
            target, index = self._slice(place)
            return target.read(index)
        raise BusError(f"unmapped address 0x{place:05x}")
