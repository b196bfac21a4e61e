# ==============================================================================
# test_cfe_ref.py : unit tests of the reference model
# ==============================================================================

import zlib

import pytest

import cfe_ref
import gen_cases
from cfe_ref import Event, Feedback, FlowRecord, Slice, Top


def event(flow, arrival, sender=0, length=1500, ecn=0, psn=0):
    return Event(flow=flow, psn=psn, length=length, ecn=ecn,
                 arrival=arrival & cfe_ref.MASK32,
                 sender=sender & cfe_ref.MASK32).pack()


# ==============================================================================
# Rate approximation
# ==============================================================================

def test_rate_worked_example():
    # The table rule puts 30 ns in mantissa 14 (TABLE 137), and 13,218 is
    # the result at 29 ns (mantissa 13, TABLE 141).
    assert cfe_ref.rate_sample(1500, 30) == 12843
    assert cfe_ref.rate_sample(1500, 29) == 13218

    model = Slice(shifts=0x000404)
    model.process(event(5, 1_000))
    result = model.process(event(5, 1_030))
    assert result.samples[2] == 12843
    assert Feedback.unpack(result.feedback).rate_average == 12843


def test_rate_table():
    for mantissa, value in enumerate(cfe_ref.RATE_TABLE):
        assert value == round(4096 / (16 + mantissa))


@pytest.mark.parametrize("gap", [1, 2, 3, 7, 15, 16, 17, 31, 100, 1_000,
                                 65_537, 10_000_000, 0xFFFFFFFF])
def test_rate_error_bound(gap):
    exact = 64 * 256 / gap
    approximate = cfe_ref.rate_sample(64, gap)
    if exact < cfe_ref.MASK16:
        assert exact * 0.997 - 1 < approximate <= exact * 1.065


def test_rate_special_cases():
    model = Slice(shifts=0)
    first = model.process(event(9, 500, length=9000))
    assert first.samples[2] == 0
    again = model.process(event(9, 500, length=64))
    assert again.gap == 0 and again.samples[2] == 0xFFFF
    short = model.process(event(9, 501, length=9000))
    assert short.samples[2] == 0xFFFF


# ==============================================================================
# Averages and dither
# ==============================================================================

def test_lfsr_first_values():
    values = [cfe_ref.LFSR_RESET]
    for _ in range(7):
        values.append(cfe_ref.lfsr_next(values[-1]))
    assert values == [0xACE1, 0xE270, 0x7138, 0x389C,
                      0x1C4E, 0x0E27, 0xB313, 0xED89]


def test_lfsr_period():
    state, steps = cfe_ref.lfsr_next(cfe_ref.LFSR_RESET), 1
    while state != cfe_ref.LFSR_RESET:
        state, steps = cfe_ref.lfsr_next(state), steps + 1
    assert steps == 65535


def test_lfsr_steps_per_event():
    model = Slice(control=0, min_interval=5)
    for index in range(6):
        model.process(event(index % 3, 10 * index))
    state = cfe_ref.LFSR_RESET
    for _ in range(6):
        state = cfe_ref.lfsr_next(state)
    assert model.lfsr == state


def test_average_converges_under_dither():
    state, average, steps = cfe_ref.LFSR_RESET, 0, 0
    while average != 0xFFFF and steps < 2_000_000:
        dither = cfe_ref.rotate_right16(state, 5)
        following = cfe_ref.average_step(average, 0xFFFF, 15, dither)
        assert average <= following <= 0xFFFF
        average, state, steps = following, cfe_ref.lfsr_next(state), steps + 1
    assert average == 0xFFFF
    for _ in range(70_000):
        average = cfe_ref.average_step(average, 0xFFFF, 15,
                                       cfe_ref.rotate_right16(state, 5))
        state = cfe_ref.lfsr_next(state)
    assert average == 0xFFFF


def test_average_stalls_without_dither():
    average = 0
    for _ in range(100_000):
        average = cfe_ref.average_step(average, 0xFFFF, 15, 0)
    assert average == 0x8000


def test_marked_average_converges_in_slice():
    model = Slice(shifts=0x000F00)
    previous = 0
    for index in range(1_000):
        result = model.process(event(3, index * 100, ecn=3))
        marked = Feedback.unpack(result.feedback).marked_average
        assert previous <= marked <= 0xFFFF
        previous = marked
    assert previous > 0


@pytest.mark.parametrize("step", [10, -10])
def test_gradient_average_follows_steps(step):
    model = Slice()
    averages = []
    for index in range(200):
        result = model.process(event(40, 1_000 * index,
                                     sender=1_000 * index - step * index))
        averages.append(Feedback.unpack(result.feedback).gradient_average)
        assert result.gradient == (step if index else 0)
    assert averages[0] == 0
    moves = [later - earlier for earlier, later in zip(averages, averages[1:])]
    if step > 0:
        assert all(move >= 0 for move in moves)
    else:
        assert all(move <= 0 for move in moves)
    assert averages[-1] == step
    assert all(abs(value) <= abs(step) for value in averages)


def test_shift_zero_gives_sample():
    model = Slice(shifts=0)
    model.process(event(7, 0, sender=-100))
    result = model.process(event(7, 20, sender=-150, ecn=3))
    record = Feedback.unpack(result.feedback)
    assert record.gradient_average == 70
    assert record.marked_average == 0xFFFF
    assert record.rate_average == result.samples[2]


def test_gradient_saturates():
    model = Slice(shifts=0)
    model.process(event(8, 0))
    rising = model.process(event(8, 100, sender=-100_000))
    assert rising.gradient == 100_100 and rising.samples[0] == 0x7FFF
    falling = model.process(event(8, 200, sender=200))
    assert falling.samples[0] == -0x8000
    assert Feedback.unpack(falling.feedback).gradient == falling.gradient


# ==============================================================================
# Minimum interval and drops
# ==============================================================================

def test_minimum_interval():
    model = Slice(min_interval=2)
    outcomes = [model.process(event(11, time)).eligible
                for time in (0, 1_500, 2_047, 2_048, 3_000, 4_100)]
    assert outcomes == [True, False, False, True, False, True]
    assert model.counts() == (6, 3, 0, 3)


def test_idle_flow_passes_after_wrap():
    model = Slice(min_interval=gen_cases.WRAP_INTERVAL)
    results = model.run(gen_cases.idle_wrap_events())
    assert [result.eligible for result in results] == \
        [True, True, False, False, True, True, False, True]


def test_feedback_disabled_counts_suppressed():
    model = Slice(control=0)
    result = model.process(event(1, 0))
    assert not result.eligible
    assert FlowRecord.unpack(result.record).valid == 1
    assert model.counts() == (1, 0, 0, 1)


def test_drop_keeps_notification_time():
    model = Slice(min_interval=4, drop_hook=lambda index, _: index == 1)
    model.process(event(12, 0))
    dropped = model.process(event(12, 8_192))
    assert dropped.eligible and dropped.dropped and not dropped.sent
    assert FlowRecord.unpack(dropped.record).last_notification == 0
    retry = model.process(event(12, 8_500))
    assert retry.sent
    assert FlowRecord.unpack(retry.record).last_notification == 8
    assert model.counts() == (3, 2, 1, 0)
    assert model.read(cfe_ref.DROP_COUNT) == 1


def test_register_masks():
    model = Slice()
    model.write(cfe_ref.SHIFTS, 0xFFFFFFFF)
    model.write(cfe_ref.MIN_INTERVAL, 0xFFFFFFFF)
    model.write(cfe_ref.EVENT_COUNT, 5)
    assert model.read(cfe_ref.SHIFTS) == 0x0F0F0F
    assert model.read(cfe_ref.MIN_INTERVAL) == 0x3FFF
    assert model.read(cfe_ref.EVENT_COUNT) == 0
    assert model.read(0x20) == 0


# ==============================================================================
# Records
# ==============================================================================

def test_feedback_layout():
    model = Slice()
    word = Event(flow=0x1AB, psn=0xABCDEF, length=64, ecn=2,
                 arrival=0x12345678, sender=0x12340000,
                 reserved_low=0x7F, reserved_high=0xFF).pack()
    result = model.process(word)
    feedback = result.feedback
    assert feedback & 0x1FF == 0x1AB
    assert (feedback >> 9) & 0x7F == 0
    assert (feedback >> 16) & 0xFFFFFF == 0xABCDEF
    assert (feedback >> 64) & cfe_ref.MASK32 == 0x12345678
    assert (feedback >> 96) & cfe_ref.MASK32 == 0x5678
    assert feedback >> 192 == 0
    record = FlowRecord.unpack(result.record)
    assert record.last_arrival == 0x12345678 and record.last_owd == 0x5678
    assert record.last_notification == (0x12345678 >> 10) & 0x7FFF


# ==============================================================================
# Notification packet
# ==============================================================================

@pytest.fixture
def top():
    model = Top()
    for address, value in gen_cases.TOP_REGISTERS.items():
        model.write(address, value)
    model.path[2 << 9 | 0x1AB] = 1 << 38 | 46 << 32 | 0x07 << 24 | 0x123456
    model.peer_ip[7] = 0xFD00_0000_0000_0000_0000_0000_0000_0007
    model.peer_mac[7] = 0xBEEF_0200_0000_0007
    return model


def sample_record():
    return Feedback(flow=0x1AB, psn=0x00BEEF, arrival=1, owd=2,
                    gradient_average=-3, marked_average=4, rate_average=5,
                    gradient=-6).pack()


def test_packet_fields(top):
    packet = top.notify(2, sample_record())
    assert len(packet) == 110
    assert packet[0:6] == bytes.fromhex("020000000007")
    assert packet[6:12] == bytes.fromhex("02005e000001")
    assert packet[12:18] == bytes.fromhex("86dd6b800000")
    assert packet[54:62] == bytes.fromhex("c00012b700380000")
    assert packet[62:74] == bytes.fromhex("81 00 ffff 00 123456 00 00beef")
    payload = int.from_bytes(packet[74:106], "little")
    assert payload >> 14 & 0x3 == 2
    assert payload & ~(0x3 << 14) == sample_record()


def test_icrc_matches_zlib(top):
    packet = top.notify(2, sample_record())
    masked = bytearray(packet[14:106])
    for offset in (15, 16, 17, 21, 60, 61, 66):
        masked[offset - 14] = 0xFF
    masked[0] = 0x6F
    expected = zlib.crc32(b"\xff" * 8 + bytes(masked))
    assert int.from_bytes(packet[106:110], "little") == expected


def test_beats(top):
    packet = top.notify(2, sample_record())
    (first, keep0, last0), (second, keep1, last1) = cfe_ref.beats(packet)
    assert (keep0, last0) == ((1 << 64) - 1, 0)
    assert (keep1, last1) == (0x00003FFFFFFFFFFF, 1)
    assert first.to_bytes(64, "little") == packet[:64]
    assert second >> (46 * 8) == 0
    assert second.to_bytes(46, "little") == packet[64:]


def test_no_path(top):
    assert top.notify(1, sample_record()) is None
    assert top.notify(2, sample_record()) is not None
    assert top.read(cfe_ref.NO_PATH_COUNT) == 1
    assert top.read(cfe_ref.NOTIFY_COUNT) == 1


def test_table_staging(top):
    base = cfe_ref.PATH_TABLE.base + 8 * 5
    top.write(base, 0x11223344)
    assert top.read(base) == 0
    top.write(base + 4, 0xFFFFFFFF)
    assert top.path[5] == 0x7F11223344
    assert top.read(base + 4) == 0x7F
    assert top.read(cfe_ref.ID) == 0x43464501
    with pytest.raises(cfe_ref.BusError):
        top.read(0x02000)


# ==============================================================================
# Committed vectors
# ==============================================================================

def test_vectors_match_model():
    assert gen_cases.check(gen_cases.CASES) == []
