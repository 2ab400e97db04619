import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import toe_model  # noqa: E402
import traffic  # noqa: E402
from toe_model import CANCEL, READ, Engine  # noqa: E402

# The cancel section's figures at chain_limit 16
WINDOW = 94351
REVISIT = 136
COUNT_WALK = 72
SPACING = 8

# Short streams keep to a smaller window.
SHORT = ["--chain-limit", "1"]


def rate_limits(chain_limit):
    """Window, revisit and count-walk lengths as the cancel section derives them."""
    return ((512 * (chain_limit + 1) + 3072 + chain_limit + 1) * 8 + 7, 8 * (chain_limit + 1),
            4 * (chain_limit + 2))


def rate_problems(messages, settings):
    """Every CANCEL that breaks the cancel rate, with the model run beside the stream.

    Returns (problems, places), places being each slice's CANCELs as
    (slice message index, revisits, count walks, counter).
    """
    engine = Engine(**settings)
    window, revisit, count_walk = rate_limits(engine.chain_limit)
    places = [[] for _ in range(4)]
    last_of_counter = {}
    problems = []

    def short(then, now):
        return now[0] - then[0] - revisit * (now[1] - then[1]) - count_walk * (now[2] - then[2]) < window

    for index, message in enumerate(messages):
        slice_index = message[1] & 3
        if message[0] == CANCEL:
            counter = message[1]
            now = (engine.counts[slice_index], engine.scrubbers[slice_index].revisits,
                   engine.count_walks[slice_index], counter)
            earlier = places[slice_index]
            if earlier and now[0] - earlier[-1][0] < SPACING:
                problems.append("message %d: CANCEL %d slice messages after the last of slice %d"
                                % (index, now[0] - earlier[-1][0], slice_index))
            if len(earlier) >= 2 and short(earlier[-2], now):
                problems.append("message %d: third CANCEL of slice %d in one window" % (index, slice_index))
            if counter in last_of_counter and short(last_of_counter[counter], now):
                problems.append("message %d: second CANCEL of counter %d in one window" % (index, counter))
            earlier.append(now)
            last_of_counter[counter] = now
        engine.step(message)
    return problems, places


def stream(*arguments):
    text = subprocess.run([sys.executable, os.path.join(HERE, "traffic.py"), *arguments, "--stream"],
                          capture_output=True, check=True, timeout=300)
    settings = {}
    messages = []
    for line in text.stdout.splitlines():
        message = toe_model.parse_traffic_line(line)
        if message is None or message[0] == "GAP":
            continue
        if message[0] == "CFG":
            settings[message[1]] = message[2]
        else:
            messages.append(message)
    return settings, messages, text.stdout.decode().splitlines()[1:], text.stderr.decode()


def reads(slice_index, count):
    return [(READ, slice_index, 0)] * count


# CHECKER
def test_checker_takes_every_limit_at_its_edge():
    settings = {"chain_limit": 16}
    first, second, third = 4, 8, 12

    # two CANCELs of slice 0 seven and eight messages apart
    assert rate_problems([(CANCEL, first, 0)] + reads(0, 7) + [(CANCEL, second, 1)], settings)[0] == []
    problems = rate_problems([(CANCEL, first, 0)] + reads(0, 6) + [(CANCEL, second, 1)], settings)[0]
    assert problems == ["message 7: CANCEL 7 slice messages after the last of slice 0"]

    # a third CANCEL a window after the first, and one message short of it
    head = [(CANCEL, first, 0)] + reads(0, 7) + [(CANCEL, second, 1)]
    assert rate_problems(head + reads(0, WINDOW - 9) + [(CANCEL, third, 2)], settings)[0] == []
    problems = rate_problems(head + reads(0, WINDOW - 10) + [(CANCEL, third, 2)], settings)[0]
    assert problems == ["message %d: third CANCEL of slice 0 in one window" % (WINDOW - 1)]

    # Another slice's messages are not in the window.
    assert rate_problems(head + reads(1, WINDOW) + [(CANCEL, third, 2)], settings)[0] != []

    # one counter twice
    assert rate_problems([(CANCEL, first, 0)] + reads(0, WINDOW - 1) + [(CANCEL, first, 1)], settings)[0] == []
    problems = rate_problems([(CANCEL, first, 0)] + reads(0, WINDOW - 2) + [(CANCEL, first, 1)], settings)[0]
    assert problems == ["message %d: second CANCEL of counter %d in one window" % (WINDOW - 1, first)]


# GENERATOR
def test_rate_window_follows_the_chain_limit():
    assert rate_limits(16) == (WINDOW, REVISIT, COUNT_WALK)
    for chain_limit in (16, 0, 1, 3, 1024):
        rate = traffic.CancelRate(chain_limit)
        assert (rate.window, rate.revisit_length, rate.walk_length) == rate_limits(chain_limit)


def test_rate_allows_a_place_only_past_every_limit():
    rate = traffic.CancelRate(16)
    first, second, third = 4, 8, 12
    assert rate.slice_allows(0, (0, 0, 0)) and rate.counter_allows(first, (0, 0, 0))
    rate.record(first, (0, 0, 0))
    assert not rate.slice_allows(0, (7, 0, 0)) and rate.slice_allows(0, (8, 0, 0))
    rate.record(second, (8, 0, 0))

    # Each revisit and count walk since the first CANCEL pushes the third one back.
    assert not rate.slice_allows(0, (WINDOW - 1, 0, 0)) and rate.slice_allows(0, (WINDOW, 0, 0))
    rate = traffic.CancelRate(16)
    rate.record(first, (0, 5, 7))
    rate.record(second, (8, 5, 7))
    late = WINDOW + 2 * REVISIT + COUNT_WALK
    assert not rate.slice_allows(0, (late - 1, 7, 8)) and rate.slice_allows(0, (late, 7, 8))
    assert not rate.counter_allows(first, (late - 1, 7, 8)) and rate.counter_allows(first, (late, 7, 8))
    assert rate.counter_allows(third, (9, 5, 7))

    # Another slice is not held back.
    assert rate.slice_allows(1, (9, 0, 0))


def test_cancel_aims_at_recent_counters_holding_commands():
    generator = traffic.Traffic("uniform", 1, cancel_rate=True)
    generator.start_cancels()
    live = generator.engine.live
    held, empty, old = 4, 8, 12
    live[held] = live[old] = 1
    generator.recent_in_slice[0].extend([empty, held])
    assert {generator.rate_target(0, (0, 0, 0)) for _ in range(20)} == {held}

    # With nothing held among the recent posts the slice waits.
    live[held] = 0
    assert generator.rate_target(0, (0, 0, 0)) is None and generator.cancel_rate.waits[0] == 1
    assert generator.rate_target(1, (0, 0, 0)) is None


def test_cancel_rate_places_cancels_at_the_rate_and_no_faster():
    common = ["--profile", "fullload", "--seed", "1", "--messages", "150000", "--pool-occupancy", "256",
              "--prefill", "hashed"] + SHORT
    settings, messages, lines, report = stream(*common, "--cancel-rate")
    window, revisit, count_walk = rate_limits(settings["chain_limit"])
    _, _, plain, _ = stream(*common)
    problems, places = rate_problems(messages, settings)
    assert problems == []

    # The profile's own lines stay as they are, and no CANCEL falls in the prefill.
    kept = [line for line in lines if not line.startswith("CANCEL")]
    assert kept == plain[:len(kept)]
    prefill = max(index for index, line in enumerate(lines)
                  if line.startswith("POST") and int(line.split()[3], 16) >= traffic.FAR_THRESHOLD)
    posted = set()
    for line in lines[prefill + 1:]:
        fields = line.split()
        if fields[0] == "POST":
            posted.add(fields[1])
        elif fields[0] == "CANCEL":
            assert fields[1] in posted
    assert not any(line.startswith("CANCEL") for line in lines[:prefill])

    # Every CANCEL removes commands, and none waits for hold steps.
    engine = Engine(**settings)
    for message in messages:
        records = engine.step(message)
        if message[0] == CANCEL:
            assert records[0][3] > 0
    assert sum(scrubber.holds for scrubber in engine.scrubbers) == 0

    # Past the first two of a slice, each CANCEL meets one of its limits exactly.
    busiest = max(places, key=len)
    assert len(busiest) >= 6 and all(len(place) >= 2 for place in places)
    for number, now in enumerate(busiest[2:], 2):
        back = busiest[number - 2]
        length = now[0] - back[0] - revisit * (now[1] - back[1]) - count_walk * (now[2] - back[2])
        assert length == window or now[0] - busiest[number - 1][0] == SPACING

    # the generator's own report
    for slice_index, place in enumerate(places):
        spacing = (place[-1][0] - place[0][0]) / (len(place) - 1)
        assert "traffic: slice %d: %d CANCELs, mean spacing %.1f slice messages" % (
            slice_index, len(place), spacing) in report


def test_checker_finds_a_cancel_placed_early():
    settings, messages, _, _ = stream("--profile", "fullload", "--seed", "1", "--messages", "100000",
                                      "--cancel-rate", *SHORT)
    places = rate_problems(messages, settings)[1]
    busiest = max(range(4), key=lambda index: len(places[index]))
    cancels = [index for index, message in enumerate(messages)
               if message[0] == CANCEL and message[1] & 3 == busiest]

    # the third CANCEL of the slice swapped with the slice's message before it
    moved = list(messages)
    third = cancels[2]
    before = max(index for index in range(third) if messages[index][1] & 3 == busiest)
    moved[before], moved[third] = moved[third], moved[before]
    problems = rate_problems(moved, settings)[0]
    assert len(problems) == 1 and "third CANCEL of slice %d" % busiest in problems[0]

    # a CANCEL of another counter of the slice right behind the first one
    doubled = list(messages)
    doubled.insert(cancels[0] + 1, (CANCEL, messages[cancels[0]][1] ^ 4, 9))
    problems = rate_problems(doubled, settings)[0]
    assert any("1 slice messages after" in problem for problem in problems)


def test_cancel_rate_and_interval_exclude_each_other():
    for extra in (["--cancel-interval", "40"], ["--profile", "cancel"]):
        arguments = ["--profile", "uniform", "--messages", "10", "--cancel-rate"] + extra
        done = subprocess.run([sys.executable, os.path.join(HERE, "traffic.py"), *arguments, "--stream"],
                              capture_output=True, timeout=60)
        assert done.returncode == 2 and done.stdout == b""
