import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import toe_model  # noqa: E402
import toe_trace  # noqa: E402
from test_model import counter_id, pad, payload, place, traffic_messages  # noqa: E402
from toe_model import CANCEL, CTR_READ, CTR_WRITE, INC, POST, READ, Engine  # noqa: E402
from toe_trace import (KIND_APPEND, KIND_CANCEL, KIND_POST, KIND_PROBE, KIND_READ,  # noqa: E402
                       KIND_RECLAIM, KIND_REFILL, KIND_REJECT, KIND_RELEASE, KIND_WALK, KIND_WRITE,
                       TracingEngine)


def lane(events, slice_index, name):
    return [event[2:] for event in events if event[0] == slice_index and event[1] == name]


# REGISTER COUNTER ACCESSES
def test_counter_write_sets_the_value_and_nothing_else():
    engine = Engine()
    counter = counter_id(2, 40)
    engine.post(counter, 1, 3, payload(1))
    engine.post(counter, 2, 12, payload(2))
    assert engine.step((CTR_WRITE, counter, 7)) == [("REG", 2, counter, 7)]
    assert engine.stamp(counter) == 2 and len(engine.pending(counter, 3)) == 1
    assert engine.step((POST, counter, 3, 7, payload(3)))[1] == ("CPL", 3, 3, 1)
    assert not engine.step((INC, counter))
    engine.step((CTR_WRITE, counter, 2))
    assert engine.step((INC, counter)) == [("REL", 6, counter, 0, payload(1))]
    assert engine.step((CTR_READ, counter)) == [("REG", 7, counter, 3)]


def test_counter_write_wraps_to_zero_on_the_next_inc():
    engine = Engine()
    engine.step((CTR_WRITE, 5, (1 << 64) - 1))
    assert engine.post(5, 1, 0, payload(1))[1][3] == toe_model.RELEASED
    assert not engine.step((INC, 5))
    assert engine.step((READ, 5, 9)) == [("CTR", 3, 9, 5, 0)]


def test_counter_read_takes_a_sequence_number():
    engine = Engine(seq_start=10)
    engine.step((INC, 3))
    assert engine.step((CTR_READ, 3)) == [("REG", 11, 3, 1)]
    assert engine.step((READ, 3, 4)) == [("CTR", 12, 4, 3, 1)]


@pytest.mark.parametrize("line", ["CTR_READ", "CTR_READ 8192", "CTR_WRITE 5", "CTR_WRITE 5 1 2",
                                  "CTR_WRITE 5 x", "CTR_WRITE 5 1%016x" % 0])
def test_bad_access_lines_are_rejected(line):
    with pytest.raises(toe_model.FormatError):
        toe_model.parse_traffic_line(line.encode())


def test_access_lines_parse():
    assert toe_model.parse_traffic_line(b"CTR_READ 17") == (CTR_READ, 17)
    assert toe_model.parse_traffic_line(b"CTR_WRITE 17 ff") == (CTR_WRITE, 17, 255)


def test_access_profile_writes_between_incs_of_one_counter():
    settings, messages = traffic_messages("access", 3, 4000)
    kinds = [message[0] for message in messages]
    assert CTR_READ in kinds and CTR_WRITE in kinds
    assert any(messages[index][0] == INC and messages[index + 1][0] == CTR_WRITE
               and messages[index + 2][0] == INC
               and messages[index][1] == messages[index + 1][1] == messages[index + 2][1]
               for index in range(len(messages) - 2))


# CHAIN KEY FILTER
# Each mask was worked out by hand from the filter formula.
@pytest.mark.parametrize("local, key, mask", [
    (0x000, 0, 0x0001_0001),           # a = b = k = 0
    (0x001, 0, 0x0002_0003),           # a = 1, b = 0, k = 1
    (0x100, 0, 0x0002_0028),           # a = 0 ^ 2 ^ 1 = 3, b = 0 ^ 4 ^ 1 = 5, k = 1
    (0x400, 0, 0x0010_1040),           # a = 0 ^ 8 ^ 4 = C, b = 0 ^ 2 ^ 4 = 6, k = 4
    (0x7FF, 0, 0x0080_0040),           # a = F ^ E ^ 7 = 6, b = F ^ E ^ 7 = 6, k = F ^ F ^ 7 = 7
    (0x000, 1, 0x0100_0001),           # key bit 0 is padded bit 11, so k = 8
])
def test_filter_mask_by_hand(local, key, mask):
    assert toe_trace.filter_mask(local, key) == mask


def test_filter_counter_bits_spread_evenly():
    # 16 single bits (a = b) of 8 counters each and 120 pairs of 16 counters each
    counts = {}
    for local in range(2048):
        bits = toe_trace.filter_mask(local, 0) & 0xFFFF
        counts[bits] = counts.get(bits, 0) + 1
    sizes = sorted((bin(bits).count("1"), count) for bits, count in counts.items())
    assert sizes == [(1, 8)] * 16 + [(2, 16)] * 120


@pytest.mark.parametrize("length, percent", [(4, 3.7), (8, 16.9), (16, 49.3)])
def test_filter_false_hit_probability(length, percent):
    # A probe against a chain of entries of the 2,047 other counters, each with a random key bit, summed
    # exactly over every probing counter, against the closed form of the slice pipeline section.
    masks = [toe_trace.filter_mask(local, 0) & 0xFFFF for local in range(2048)]
    counts = {}
    for bits in masks:
        counts[bits] = counts.get(bits, 0) + 1
    total = 0.0
    for bits in masks:
        first = bits & -bits
        second = bits & ~first or first
        with_first = with_second = with_both = 0
        for other, count in counts.items():
            count -= other == bits
            with_first += count * bool(other & first)
            with_second += count * bool(other & second)
            with_both += count * bool(other & first and other & second)
        miss_first = 1 - with_first / 2047
        miss_second = 1 - with_second / 2047
        both = with_both / 2047
        total += 1 - miss_first ** length - miss_second ** length + (miss_first + miss_second - 1 + both) ** length
    key = 1 - (15 / 16) ** length
    exact = total / 2048 * key
    closed = (15 / 16 * (1 - 2 * (225 / 256) ** length + (196 / 256) ** length)
              + 1 / 16 * (1 - (225 / 256) ** length)) * key
    assert abs(exact - closed) < 0.002 and round(100 * exact, 1) == percent


# EVENTS
def test_fanout_events_by_hand():
    engine = TracingEngine()
    counter = counter_id(1, 10)
    for number in range(6):
        engine.step((POST, counter, number, 3, payload(number)))
    for _ in range(3):
        engine.step((INC, counter))
    assert lane(engine.events, 1, "0") == [(KIND_POST, 0, counter, 3, number) for number in range(5)] + [
        (KIND_POST, 3, counter, 3, 5), (KIND_PROBE, 0, counter, 1, 6), (KIND_PROBE, 0, counter, 2, 7),
        (KIND_PROBE, 0xC, counter, 3, 8)]
    assert lane(engine.events, 1, "1") == [(KIND_APPEND, 0, counter, 3, 4), (KIND_WALK, 1, counter, 1, 5),
                                           (KIND_REJECT, 3, counter, 3, 5), (KIND_WALK, 0, counter, 1, 8)]
    assert lane(engine.events, 1, "R") == [(KIND_RELEASE, 0, counter, stamp, 8) for stamp in range(5)]


def test_refill_walk_events_by_hand():
    engine = TracingEngine()
    counter, other = counter_id(3, 100), counter_id(3, 7)
    bucket = toe_model.bucket_index(counter >> 2, 3)
    thresholds = [toe_model.threshold_for_bucket(other >> 2, 1 + 512 * block, bucket) for block in range(5)]
    for number in range(2):
        engine.step((POST, counter, number, 3, payload(number)))
    for number, threshold in enumerate(thresholds):
        engine.step((POST, other, 10 + number, threshold, payload(10 + number)))
    # The other counter's keys must not cover this one's, or the probe walks in full.
    chain_bits = engine.bucket_of(counter, 3).filter
    mine = toe_trace.filter_mask(counter >> 2, 3 >> 9)
    assert chain_bits and chain_bits & mine != mine
    engine.events.clear()

    # Two way matches: the walk stops after refilling two ways and keeps the filter.
    for _ in range(3):
        engine.step((INC, counter))
    assert lane(engine.events, 3, "1") == [(KIND_WALK, 0, counter, 2, 9)] + [
        (KIND_REFILL, 0, other, threshold, 9) for threshold in thresholds[2:4]]
    assert engine.bucket_of(counter, 3).filter == chain_bits
    engine.events.clear()

    # One match of the other counter: the last chain entry moves up and the
    # filter is cleared.
    engine.step((CTR_WRITE, other, thresholds[0] - 1))
    engine.step((INC, other))
    assert lane(engine.events, 3, "1") == [(KIND_WALK, 0, other, 1, 11), (KIND_REFILL, 0, other, thresholds[4], 11)]
    assert engine.bucket_of(counter, 3).filter == 0


def test_refusal_events_by_hand():
    engine = TracingEngine()
    counter = counter_id(1, 10)
    for number in range(7):
        engine.step((POST, counter, number, 4, payload(number)))
    for tag in range(10):
        engine.step((READ, counter, tag))
    for number in range(7, 9):
        engine.step((POST, counter, number, 4, payload(number)))

    # The sixth POST walks one entry. The seventh is refused with 12 of debt,
    # which it, ten READs and the eighth POST pay. The ninth walks again.
    assert lane(engine.events, 1, "1") == [
        (KIND_APPEND, 0, counter, 4, 4), (KIND_WALK, 1, counter, 1, 5), (KIND_REJECT, 3, counter, 4, 5),
        (KIND_REJECT, 5, counter, 4, 6), (KIND_REJECT, 5, counter, 4, 17), (KIND_WALK, 1, counter, 1, 18),
        (KIND_REJECT, 3, counter, 4, 18)]
    assert lane(engine.events, 1, "0") == [(KIND_POST, status, counter, 4, number)
                                           for number, status in enumerate([0, 0, 0, 0, 0, 3, 5])] + [
        (KIND_READ, 0, counter, 0, 7 + tag) for tag in range(10)] + [
        (KIND_POST, 5, counter, 4, 17), (KIND_POST, 3, counter, 4, 18)]
    assert engine.walk_debt[1] == 12


def test_message_events_by_hand():
    engine = TracingEngine()
    engine.step((INC, 6))
    engine.step((READ, 6, 1))
    engine.step((CTR_READ, 6))
    engine.step((CTR_WRITE, 6, 0x1234))
    assert lane(engine.events, 2, "0") == [(KIND_PROBE, 0, 6, 1, 0), (KIND_READ, 0, 6, 1, 1),
                                           (KIND_READ, 1, 6, 1, 2), (KIND_WRITE, 0, 6, 0x1234, 3)]


@pytest.mark.parametrize("profile, limits", [
    ("mixed", {}), ("overflow", {}), ("overflow", {"chain_limit": 3, "fanout_limit": 2}),
    ("equal", {"fanout_limit": 14}), ("access", {}), ("hot", {"chain_limit": 1})])
def test_tracing_engine_gives_the_engine_records(profile, limits):
    settings, messages = traffic_messages(profile, 11, 20000, **limits)
    engine = Engine(**settings)
    tracing = TracingEngine(**settings)
    walks = 0
    for index, message in enumerate(messages):
        assert list(engine.step(message)) == tracing.step(message), (index, message)
        assert engine.walk_debt == tracing.walk_debt, (index, message)
        assert sum(event[1] == "0" for event in tracing.events) == 1
        walks += sum(event[2] == KIND_WALK for event in tracing.events)
        tracing.events.clear()
    assert walks or profile in ("access", "hot")


# CANCEL
def test_scrub_and_cancel_events_by_hand():
    engine = TracingEngine(chain_limit=4)
    dead, other = counter_id(1, 40), counter_id(1, 41)
    place(engine, dead, 1, 0)
    thresholds = [place(engine, other, 1, number, lowest=1 + 512 * number) for number in range(1, 5)]
    engine.events.clear()
    assert engine.step((CANCEL, dead, 3)) == [("CXL", 5, 3, 1)]
    pad(engine, 1, 15)
    assert lane(engine.events, 1, "0")[0] == (KIND_CANCEL, 0, dead, 1, 5)

    # The periodic step after the sixteenth message reclaims way 0 and moves the chain head in.
    assert lane(engine.events, 1, "0")[-1] == (KIND_RECLAIM, 0, dead, 0, 20)
    assert lane(engine.events, 1, "1") == [(KIND_WALK, 0, 1, 1, 20), (KIND_REFILL, 0, other, thresholds[3], 20)]
    assert engine.bucket_of(other, thresholds[3]).filter == 0 and not engine.scrubbing[1]

    # Two cancels fill the table, so the third waits for hold steps, which
    # carry its own sequence number.
    for number, bucket in enumerate([20, 21]):
        owner = counter_id(1, 50 + number)
        place(engine, owner, bucket, 10 + number)
        engine.step((CANCEL, owner, number))
    late = counter_id(1, 60)
    place(engine, late, 30, 20)
    engine.events.clear()
    assert engine.step((CANCEL, late, 9)) == [("CXL", 26, 9, 1)]
    assert lane(engine.events, 1, "0") == [(KIND_RECLAIM, 0, counter_id(1, 50), 0, 26), (KIND_CANCEL, 1, late, 1, 26)]
    assert engine.scrubbers[1].holds == 20 - 1 + 1


def test_chain_reclaim_events_carry_the_entries_left():
    engine = TracingEngine(chain_limit=8)
    dead, other = counter_id(2, 70), counter_id(2, 71)
    for number, owner in enumerate([other] * 4 + [dead, other, dead]):
        place(engine, owner, 0, number, lowest=1 + 512 * number)
    engine.step((CANCEL, dead, 0))
    engine.events.clear()
    pad(engine, 2, 31)
    reclaims = [event for event in lane(engine.events, 2, "0") if event[0] == KIND_RECLAIM]
    assert reclaims == [(KIND_RECLAIM, 1, dead, 1, 22), (KIND_RECLAIM, 1, dead, 0, 38)]
    assert lane(engine.events, 2, "0")[-2:] == [(KIND_READ, 0, counter_id(2, 2047), 0, 38), reclaims[-1]]
    assert not engine.scrubbing[2] and engine.scrubbers[2].bucket == 1


@pytest.mark.parametrize("profile, limits", [
    ("cancel", {}), ("cancel", {"chain_limit": 3, "fanout_limit": 2}), ("cancel", {"chain_limit": 32}),
    ("overflow", {"cancel_interval": 60}), ("mixed", {"cancel_interval": 30}),
    ("fullload", {"cancel_interval": 200, "pool_occupancy": 256})])
def test_tracing_engine_gives_the_engine_records_with_cancels(profile, limits):
    settings, messages = traffic_messages(profile, 12, 20000, **limits)
    engine = Engine(**settings)
    tracing = TracingEngine(**settings)
    reclaims = 0
    for index, message in enumerate(messages):
        assert list(engine.step(message)) == tracing.step(message), (index, message)
        assert engine.walk_debt == tracing.walk_debt, (index, message)
        assert [(scrubber.bucket, scrubber.chained is None, scrubber.cursor, scrubber.left, scrubber.revisit)
                for scrubber in engine.scrubbers] == \
               [(scrubber.bucket, scrubber.chained is None, scrubber.cursor, scrubber.left, scrubber.revisit)
                for scrubber in tracing.scrubbers], (index, message)
        assert sum(event[1] == "0" and event[2] != KIND_RECLAIM for event in tracing.events) == 1
        reclaims += sum(event[2] == KIND_RECLAIM for event in tracing.events)
        tracing.events.clear()
    assert [scrubber.bucket for scrubber in engine.scrubbers] == [scrubber.bucket for scrubber in tracing.scrubbers]
    assert reclaims == sum(scrubber.reclaims for scrubber in engine.scrubbers) > 0


# TEXT FORMAT AND COMPARE
def write_events(path, events):
    path.write_text("".join(toe_trace.format_event(event) + "\n" for event in events))
    return str(path)


EVENTS = [(1, "0", KIND_POST, 0, 5, 3, 0), (1, "1", KIND_APPEND, 0, 5, 3, 1), (1, "0", KIND_POST, 0, 5, 3, 1),
          (2, "0", KIND_PROBE, 0, 6, 1, 2), (1, "R", KIND_RELEASE, 0, 5, 0, 3), (1, "0", KIND_PROBE, 0, 5, 1, 4)]


def test_trace_compare_accepts_lanes_in_any_interleaving(tmp_path, capsys):
    expected = write_events(tmp_path / "e.trc", EVENTS)
    actual = write_events(tmp_path / "a.trc", [EVENTS[index] for index in (3, 1, 0, 4, 2, 5)])
    assert toe_trace.main(["--compare", expected, actual]) == 0
    assert "slice 1 lane 0: 3 events equal" in capsys.readouterr().out


@pytest.mark.parametrize("order", [(2, 1, 0, 3, 4, 5), (0, 1, 2, 3, 4), (0, 1, 2, 3, 4, 5, 5)])
def test_trace_compare_detects_order_and_count(tmp_path, order, capsys):
    expected = write_events(tmp_path / "e.trc", EVENTS)
    actual = write_events(tmp_path / "a.trc", [EVENTS[index] for index in order])
    assert toe_trace.main(["--compare", expected, actual]) == 1
    assert "differs" in capsys.readouterr().out


def test_trace_compare_checks_every_field(tmp_path):
    expected = write_events(tmp_path / "e.trc", EVENTS)
    for field in range(3, 7):
        changed = list(EVENTS[0])
        changed[field] += 4
        actual = write_events(tmp_path / "a.trc", [tuple(changed)] + EVENTS[1:])
        assert toe_trace.main(["--compare", expected, actual]) == 1, field


@pytest.mark.parametrize("bad", ["TRC 1 0 1 0 5 0000000000000003", "TRC 1 2 1 0 5 0000000000000003 00000000",
                                 "TRC 1 0 5 0 5 0000000000000003 00000000",
                                 "TRC 1 0 1 0 6 0000000000000003 00000000", "TRC 1 0 1 0 5 3 00000000"])
def test_trace_compare_rejects_bad_lines(tmp_path, bad):
    expected = write_events(tmp_path / "e.trc", EVENTS)
    actual = tmp_path / "a.trc"
    actual.write_text(open(expected).read() + bad + "\n")
    assert toe_trace.main(["--compare", expected, str(actual)]) == 2


def test_trace_command_line_matches_the_engine(tmp_path):
    traffic = tmp_path / "in.trf"
    subprocess.run([sys.executable, os.path.join(HERE, "traffic.py"), "--profile", "access", "--seed", "2",
                    "--messages", "3000", "-o", str(traffic)], check=True, timeout=300)
    settings, messages = traffic_messages("access", 2, 3000)
    engine = TracingEngine(**settings)
    for message in messages:
        engine.step(message)
    result = tmp_path / "out.trc"
    subprocess.run([sys.executable, os.path.join(HERE, "toe_trace.py"), str(traffic), "-o", str(result)],
                   check=True, timeout=300)
    assert result.read_text() == "".join(toe_trace.format_event(event) + "\n" for event in engine.events)
    assert engine.events


def test_compare_reads_access_replies(tmp_path):
    import compare
    expected = tmp_path / "e.out"
    actual = tmp_path / "a.out"
    expected.write_text("REG 00000004 17 00000000000000ff\nCTR 00000005 3 17 00000000000000ff\n")
    actual.write_text("REG 00000004 17 00000000000000fe\nCTR 00000005 3 17 00000000000000ff\n")
    assert compare.main([str(expected), str(actual)]) == 1
    actual.write_text("REG 00000004 17 00000000000000ff\nCTR 00000005 3 17 00000000000000ff\n")
    assert compare.main([str(expected), str(actual)]) == 0


# The tracing engine keeps the scrubber's place across walks as the engine does.
@pytest.mark.parametrize("name", ["test_walk_that_releases_the_cursor_moves_it_to_the_successor",
                                  "test_walk_that_moves_an_unvisited_entry_into_a_way_sets_revisit",
                                  "test_walk_that_removes_the_last_kept_entry_keeps_the_cursor_on_its_entry"])
def test_traced_walks_keep_the_scrubber_place(name, monkeypatch):
    import test_model
    monkeypatch.setattr(test_model, "Engine", TracingEngine)
    getattr(test_model, name)()
