#!/usr/bin/env python3
"""Write the directed engine cases tests/cases/eng_*.trf."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "ref"))
from toe_model import (CHAIN_LIMIT_DEFAULT, FANOUT_LIMIT_DEFAULT, Engine, bucket_index,  # noqa: E402
                       filter_mask, parse_traffic_line, threshold_for_bucket)

COUNTERS = 8192


def counter_id(slice_index, local):
    return (local << 2) | slice_index


class Case:
    def __init__(self, name, purpose, knobs=(), seq_start=0, fanout_limit=None, chain_limit=None):
        self.name = name
        self.header = ["# %s\n" % purpose, "# python3 tb/engine/cases.py\n"]
        if knobs:
            self.header.append("# tb: %s\n" % " ".join(knobs))
        self.config = ["CFG seq_start %08x\n" % seq_start]
        if fanout_limit is not None:
            self.config.append("CFG fanout_limit %d\n" % fanout_limit)
        if chain_limit is not None:
            self.config.append("CFG chain_limit %d\n" % chain_limit)
        self.lines = []
        self.values = [0] * COUNTERS
        self.posts = 0
        self.reads = 0
        self.cancels = 0
        self.messages = 0
        self.seq_start = seq_start
        self.salt = random.Random(name).getrandbits(32)

    # MESSAGES
    def inc(self, counter, times=1):
        for _ in range(times):
            self.values[counter] += 1
            self.messages += 1
            self.lines.append("INC %d\n" % counter)

    def post(self, counter, threshold):
        index = self.posts
        self.posts += 1
        self.messages += 1
        self.lines.append("POST %d %d %x %032x\n" % (counter, index & 0xFFFF, threshold,
                                                     (self.salt << 96) | index))

    def read(self, counter):
        self.messages += 1
        self.lines.append("READ %d %d\n" % (counter, self.reads & 0xFFFF))
        self.reads += 1

    def counter_read(self, counter):
        self.messages += 1
        self.lines.append("CTR_READ %d\n" % counter)

    def counter_write(self, counter, value):
        value &= (1 << 64) - 1
        self.values[counter] = value
        self.messages += 1
        self.lines.append("CTR_WRITE %d %x\n" % (counter, value))

    def cancel(self, counter):
        self.messages += 1
        self.lines.append("CANCEL %d %d\n" % (counter, self.cancels & 0xFFFF))
        self.cancels += 1

    def gap(self, cycles):
        if cycles > 0:
            self.lines.append("GAP %d\n" % cycles)

    def comment(self, text):
        self.lines.append("# %s\n" % text)

    def hold(self, cycles):
        self.lines.append("# tb rel_hold %d\n" % cycles)

    def raise_to(self, counter, threshold):
        self.inc(counter, max(0, threshold - self.values[counter]))

    def settle(self, counter):
        """READs of the counter that pay the walk debt its slice owes at this point of the case, by the
        reference model, so that the next POST that needs a count walk walks."""
        settings = {}
        for line in self.config:
            _, name, value = line.split()
            settings[name] = int(value, 16) if name == "seq_start" else int(value)
        engine = Engine(**settings)
        for line in self.lines:
            message = parse_traffic_line(line.encode())
            if message is not None and message[0] != "GAP":
                engine.step(message)
        for _ in range(engine.walk_debt[counter & 3]):
            self.read(counter)

    def next_seq(self):
        return (self.seq_start + self.messages) & 0xFFFFFFFF

    def in_bucket(self, counter, bucket, lowest=None):
        """Smallest threshold above the counter's value (or lowest) in a bucket of its slice."""
        if lowest is None:
            lowest = self.values[counter] + 1
        return threshold_for_bucket(counter >> 2, lowest, bucket)

    def write(self, folder):
        path = folder / ("%s.trf" % self.name)
        path.write_text("".join(self.header + self.config + self.lines))
        return path


# R2: FAN-OUT AND WALK LENGTH AT THE DEFAULT LIMITS
def fanout():
    case = Case("eng_r2_fanout", "R2: fan-out at the default limit of 5 released in post order, the 6th POST "
                "rejected with status 3, in ways alone and across ways and chain")
    rng = random.Random(2)
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        threshold = case.values[counter] + 3
        case.comment("five in one bucket, the sixth and seventh rejected")
        for _ in range(7):
            case.post(counter, threshold)
        case.raise_to(counter, threshold)
        case.post(counter, threshold + 600)
        case.raise_to(counter, threshold + 600)

        case.comment("two others in the bucket first, so the fan-out spans ways and chain")
        threshold = case.values[counter] + 5
        bucket = bucket_index(counter >> 2, threshold)
        other = counter_id(slice_index, (counter >> 2) ^ 0x155)
        other_threshold = case.in_bucket(other, bucket)
        case.post(other, other_threshold)
        case.post(other, other_threshold)
        for _ in range(6):
            case.post(counter, threshold)
        case.inc(counter)
        case.post(counter, threshold)
        case.raise_to(counter, threshold)
        case.raise_to(other, other_threshold)
        case.post(counter, threshold)
    return case


def burst(name, fanout_limit, chain_limit):
    """The latency budget's worst burst: a background release, then two triggers in consecutive
    messages, each releasing the fan-out limit after a walk of a full chain."""
    case = Case(name, "R2: the latency budget's worst burst at fan-out %d and chain %d: one background "
                "release, then two triggers in consecutive messages, each releasing %d commands, the last "
                "at the tail of a full chain; releases paced at one per 6 cycles (114 ns)"
                % (fanout_limit, chain_limit, fanout_limit),
                knobs=["+stall=0", "+rel_interval=6"], fanout_limit=fanout_limit, chain_limit=chain_limit)
    rng = random.Random(fanout_limit)
    for round_number in range(4):
        triggers = []
        for slice_index in (round_number % 4, (round_number + 1) % 4):
            counter = counter_id(slice_index, rng.randrange(2048))
            other = counter_id(slice_index, (counter >> 2) ^ 0x1F0)
            threshold = case.values[counter] + 2
            bucket = bucket_index(counter >> 2, threshold)
            ways = min(4, fanout_limit - 1)
            idle = counter_id(slice_index, (counter >> 2) ^ 0x7FF)
            for _ in range(ways):
                case.post(counter, threshold)
            for number in range(chain_limit - (fanout_limit - ways)):
                case.settle(idle)
                case.post(other, case.in_bucket(other, bucket, case.values[other] + 1 + 512 * number))
            for _ in range(fanout_limit - ways):
                case.settle(idle)
                case.post(counter, threshold)
            case.inc(counter)
            triggers.append(counter)
        # The POSTs beyond the fan-out limit's reach count-walk the chain, so
        # the burst waits until they are done.
        case.gap(40 * chain_limit)
        case.post(counter_id(3, 7), 0)
        for counter in triggers:
            case.inc(counter)
        case.gap(300)
    return case


def count_walks():
    case = Case("eng_r2_countwalk", "R2: POSTs beyond the fan-out limit whose key is in a full chain, each "
                "rejected after a count walk of 16 entries, followed at once by a trigger on another slice",
                knobs=["+stall=0"], chain_limit=16)
    rng = random.Random(22)
    for round_number in range(3):
        slice_index = round_number % 4
        counter = counter_id(slice_index, rng.randrange(2048))
        other = counter_id(slice_index, (counter >> 2) ^ 0x0F0)
        threshold = case.values[counter] + 2
        bucket = bucket_index(counter >> 2, threshold)
        for _ in range(4):
            case.post(counter, threshold)
        for number in range(15):
            case.post(other, case.in_bucket(other, bucket, case.values[other] + 1 + 512 * number))
        case.post(counter, threshold)
        trigger = counter_id((slice_index + 1) % 4, rng.randrange(2048))
        case.post(trigger, case.values[trigger] + 1)
        case.gap(400)
        for _ in range(8):
            case.post(counter, threshold)
        case.inc(trigger)
        case.gap(400)
        case.raise_to(counter, threshold)
    return case


def fanout_raised():
    case = Case("eng_r2_fanout_raised", "R2: raised limits (fan-out 14, chain 32): a full fan-out of 14 per "
                "trigger and two such triggers back to back, one past the limit rejected",
                fanout_limit=14, chain_limit=32)
    counter = counter_id(1, 77)
    for _ in range(3):
        base = case.values[counter]
        for _ in range(15):
            case.post(counter, base + 4)
        for _ in range(14):
            case.post(counter, base + 5)
        case.raise_to(counter, base + 5)
        case.gap(200)
    return case


def walk():
    case = Case("eng_r2_walk", "R2: walks at the default chain limit of %d: a full chain rejects with "
                "status 2, full walks release the chain's head, middle and tail, refill walks move the "
                "head into freed ways" % CHAIN_LIMIT_DEFAULT)
    rng = random.Random(3)
    stored = 4 + CHAIN_LIMIT_DEFAULT
    for slice_index in (0, 3):
        counters = [counter_id(slice_index, rng.randrange(2048)) for _ in range(5)]
        bucket = rng.randrange(512)
        entries = []
        idle = counter_id(slice_index, (counters[0] >> 2) ^ 0x7FF)
        for number in range(stored + 1):
            counter = counters[number % len(counters)]
            lowest = case.values[counter] + 1 + 512 * (number // len(counters))
            threshold = case.in_bucket(counter, bucket, lowest)
            entries.append((counter, threshold))
            # A POST whose key is in the chain walks it, and its debt would refuse the next.
            case.settle(idle)
            case.post(counter, threshold)
        case.comment("entries 0 to %d stored, entry %d rejected (chain full)" % (stored - 1, stored))
        # Raise each counter in turn, so releases come from ways and from every
        # chain position, each probe of the bucket walking the chain.
        for counter, threshold in sorted(entries[:stored], key=lambda entry: entry[1], reverse=True):
            if case.values[counter] < threshold:
                case.raise_to(counter, threshold)
        case.gap(100)
    return case


def limits_low():
    case = Case("eng_limits_low", "Limits at the bottom of their range (fan-out 1, chain 0): a second POST of a "
                "key and a fifth POST to a full bucket are rejected, and nothing is ever appended",
                fanout_limit=1, chain_limit=0)
    rng = random.Random(21)
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        other = counter_id(slice_index, rng.randrange(2048))
        threshold = case.values[counter] + 2
        case.post(counter, threshold)
        case.post(counter, threshold)
        bucket = bucket_index(counter >> 2, threshold)
        for number in range(4):
            case.post(other, case.in_bucket(other, bucket, 1 + 512 * number))
        case.raise_to(counter, threshold)
        case.post(counter, threshold)
        case.post(other, case.in_bucket(other, bucket, 1 + 512 * 5))
        case.raise_to(other, 512 * 6)
    return case


def limits_high():
    case = Case("eng_limits_high", "Limits at the top of their range (fan-out 1,028, chain 1,024): one key fills "
                "four ways and a 1,024-entry chain, the next POST is rejected after a count walk of the whole "
                "chain, and one INC releases all 1,028 in post order", fanout_limit=1028, chain_limit=1024)
    counter = counter_id(3, 999)
    other = counter_id(3, 5)
    threshold = 3
    for _ in range(1029):
        case.post(counter, threshold)
    case.comment("pool empty: an append to another bucket is rejected")
    bucket = bucket_index(counter >> 2, threshold)
    other_bucket = (bucket + 1) % 512
    for number in range(5):
        case.post(other, case.in_bucket(other, other_bucket, 1 + 512 * number))
    case.read(counter)
    case.raise_to(counter, threshold)
    case.comment("the pool is back: the fifth POST to the other bucket is appended now")
    case.post(other, case.in_bucket(other, other_bucket, 1 + 512 * 5))
    case.raise_to(other, 512 * 6)
    return case


# R4: STAMP ORDER
def stamp():
    case = Case("eng_r4_stamp", "R4: two equal-threshold POSTs 2^15 + 1 stored POSTs apart (stamps 0000 "
                "and 8001) released in post order; the stamp wrap itself is in the generated stampwrap profile")
    counter = counter_id(2, 1234)
    threshold = 32768 // 5 + 200
    case.post(counter, threshold)
    stored = 1
    while stored < 32769:
        size = min(5, 32769 - stored)
        value = case.values[counter]
        for _ in range(size):
            case.post(counter, value + 1)
        case.inc(counter)
        stored += size
    case.comment("second POST at the first one's threshold")
    case.post(counter, threshold)
    case.raise_to(counter, threshold)
    return case


# R5: SEQUENCE WRAP
def seqwrap():
    rng = random.Random(5)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    setup = 4 * 3 + 2
    case = Case("eng_r5_seqwrap", "R5: sequence numbers start just below 2^32; the INC numbered ffffffff "
                "releases on slice 0 while the other slices are idle, then traffic on every slice crosses the "
                "wrap", seq_start=(1 << 32) - setup - 1)
    for counter in counters:
        case.post(counter, 1)
        case.post(counter, 2)
        case.post(counter, 40)
    case.read(counters[1])
    case.read(counters[2])
    case.gap(60)
    assert case.next_seq() == 0xFFFFFFFF
    case.inc(counters[0])
    case.gap(60)
    for round_number in range(60):
        for counter in counters:
            draw = rng.random()
            if draw < 0.5:
                case.inc(counter)
            elif draw < 0.8:
                case.post(counter, case.values[counter] + rng.randint(1, 6))
            elif draw < 0.9:
                case.post(counter, case.values[counter])
            else:
                case.read(counter)
        if round_number % 10 == 9:
            case.gap(rng.randint(0, 20))
    for counter in counters:
        case.raise_to(counter, 40)
    return case


def seqwrap_stacked():
    rng = random.Random(55)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    setup = 4 * 6
    case = Case("eng_r5_seqwrap_stacked", "R5: release heads on all four slices with triggers on both sides of the "
                "sequence wrap, stacked while rel_ready is held low, so the merge orders ffffffxx before 000000xx",
                knobs=["+stall=0"], seq_start=(1 << 32) - setup - 12)
    for counter in counters:
        for step in range(1, 7):
            case.post(counter, step)
    case.gap(60)
    case.hold(200)
    order = [counter for _ in range(6) for counter in counters]
    rng.shuffle(order)
    for counter in order:
        case.inc(counter)
    assert case.next_seq() == 12
    case.gap(300)
    return case


# R6: FOUR WAY MATCHES INTO A NEARLY FULL RELEASE FIFO
def fourway():
    case = Case("eng_r6_fourway", "R6: four equal-threshold way matches pushed into a nearly full release "
                "FIFO while rel_ready is held low, for every fill level from 8 to 23 records ahead of them",
                knobs=["+stall=0"])
    rng = random.Random(6)
    fillers = list(range(8, 24))
    for start in range(0, len(fillers), 4):
        case.comment("fill levels %s on slices 0 to 3" % fillers[start:start + 4])
        case.hold(400)
        counters = []
        for slice_index in range(4):
            counter = counter_id(slice_index, rng.randrange(2048))
            counters.append(counter)
            value = case.values[counter]
            for _ in range(4):
                case.post(counter, value + 1)
            filler = counter_id(slice_index, (counter >> 2) ^ 0x2AA)
            for _ in range(fillers[start + slice_index]):
                case.post(filler, 0)
        for counter in counters:
            case.inc(counter)
        case.gap(700)
    return case


def walk_pause():
    case = Case("eng_r6_walkpause", "R6: chain walks whose releases find the release FIFO full while rel_ready is "
                "held low, so the walker waits on an entry and reads it again; fan-out 20, so one key fills four "
                "ways and a 16-entry chain", knobs=["+stall=0"], fanout_limit=20)
    rng = random.Random(61)
    for round_number in range(8):
        slice_index = round_number % 4
        counter = counter_id(slice_index, rng.randrange(2048))
        filler = counter_id(slice_index, (counter >> 2) ^ 0x155)
        threshold = case.values[counter] + 2
        bucket = bucket_index(counter >> 2, threshold)
        others = round_number % 3
        for number in range(others):
            case.post(filler, case.in_bucket(filler, bucket, case.values[filler] + 1 + 512 * number))
        for _ in range(20 - others):
            case.post(counter, threshold)
        case.inc(counter)
        case.gap(40)
        case.hold(120 + 30 * round_number)
        for _ in range(round_number * 2):
            case.post(filler, 0)
        case.inc(counter)
        case.gap(500)
        case.raise_to(filler, case.values[filler] + 1600)
    return case


# R12: WRITES TWO MESSAGES AHEAD
def back_to_back():
    case = Case("eng_r12_backtoback", "R12: P=POST(c,v+2), I1=INC(c), I2=INC(c) and POST(c,t), any, POST(c,t) "
                "in consecutive cycles of one slice, in ways and in the chain, with and without a bubble",
                knobs=["+stall=0"])
    rng = random.Random(12)
    for slice_index in range(4):
        counters = [counter_id(slice_index, rng.randrange(2048)) for _ in range(3)]
        counter, sibling, third = counters
        for spacing in (0, 1, 2):
            case.comment("P, I1, I2 with %d other messages between" % spacing)
            value = case.values[counter]
            case.post(counter, value + 2)
            case.inc(counter)
            for _ in range(spacing):
                case.inc(third)
            case.inc(counter)
            case.gap(10)

        for chain in (False, True):
            for any_kind in ("inc_sibling", "read", "inc_self", "post_sibling", "post_other_threshold", "none"):
                value = case.values[counter]
                threshold = value + rng.randint(3, 5)
                if chain:
                    # Fill the bucket's ways first, so both POSTs are chain appends.
                    bucket = bucket_index(counter >> 2, threshold)
                    lowest = case.values[third] + 1
                    for number in range(4):
                        case.post(third, case.in_bucket(third, bucket, lowest + 512 * number))
                case.comment("POST(c,t), %s, POST(c,t)%s" % (any_kind, " in the chain" if chain else ""))
                case.post(counter, threshold)
                if any_kind == "inc_sibling":
                    case.inc(sibling)
                elif any_kind == "read":
                    case.read(counter)
                elif any_kind == "inc_self":
                    case.inc(counter)
                elif any_kind == "post_sibling":
                    bucket = bucket_index(counter >> 2, threshold)
                    case.post(sibling, case.in_bucket(sibling, bucket))
                elif any_kind == "post_other_threshold":
                    case.post(counter, threshold + 1)
                case.post(counter, threshold)
                case.raise_to(counter, threshold + 1)
                case.gap(10)
            if chain:
                case.raise_to(third, case.values[third] + 2100)
        case.raise_to(sibling, case.values[sibling] + 600)
    return case


# R13: MERGE ORDER
def merge():
    case = Case("eng_r13_merge", "R13: release heads stacked on all slices while rel_ready is held low, "
                "triggers interleaved across slices; then one slice releasing right behind a backlog while "
                "another, idle, releases the next trigger", knobs=["+stall=0"])
    rng = random.Random(13)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    for round_number in range(6):
        case.comment("stacked heads, round %d" % round_number)
        for counter in counters:
            value = case.values[counter]
            for step in range(1, 4):
                for _ in range(rng.randint(1, 3)):
                    case.post(counter, value + step)
        case.gap(20)
        case.hold(150 + 40 * round_number)
        order = [counter for _ in range(3) for counter in counters]
        rng.shuffle(order)
        for counter in order:
            case.inc(counter)
        case.gap(400)

    busy, idle = counters[0], counters[1]
    filler = counter_id(0, (busy >> 2) ^ 0x3FF)
    for backlog in range(0, 10):
        for spacing in range(0, 3):
            case.comment("backlog %d on slice 0, spacing %d" % (backlog, spacing))
            case.post(busy, case.values[busy] + 1)
            case.post(idle, case.values[idle] + 1)
            case.gap(20)
            for _ in range(backlog):
                case.inc(filler)
            case.inc(busy)
            case.gap(spacing)
            case.inc(idle)
            case.gap(30)

    # A walk on slice 0 delays its release while slice 1 releases the next trigger.
    bucket = rng.randrange(512)
    for number in range(19):
        case.post(filler, case.in_bucket(filler, bucket, case.values[filler] + 1 + 512 * number))
    for walk_round in range(8):
        threshold = case.in_bucket(busy, bucket)
        case.post(busy, threshold)
        case.post(idle, case.values[idle] + 1)
        case.gap(20)
        case.raise_to(busy, threshold - 1)
        case.gap(20)
        case.inc(busy)
        case.gap(walk_round % 4)
        case.inc(idle)
        case.gap(40)
    return case


# RELEASE HORIZON
def full_chain(case, counter, other, threshold):
    """Four ways and a 16-entry chain in the bucket of (counter, threshold), one chain entry its own key,
    so that every further POST of that key count-walks the chain and is rejected with status 3."""
    bucket = bucket_index(counter >> 2, threshold)
    for _ in range(4):
        case.post(counter, threshold)
    for number in range(15):
        case.post(other, case.in_bucket(other, bucket, case.values[other] + 1 + 512 * number))
    case.post(counter, threshold)


def merge_walk():
    case = Case("eng_merge_countwalk", "Release horizon: a POST count-walks a 16-entry chain on one slice while "
                "another slice releases; the release must leave during the walk, within 16 cycles of its INC",
                knobs=["+stall=0", "+latency_limit=16"])
    rng = random.Random(31)
    for round_number in range(8):
        walker_slice = round_number % 4
        counter = counter_id(walker_slice, rng.randrange(2048))
        other = counter_id(walker_slice, (counter >> 2) ^ 0x0F0)
        threshold = case.values[counter] + 2
        full_chain(case, counter, other, threshold)
        trigger = counter_id((walker_slice + 1 + round_number // 4) % 4, rng.randrange(2048))
        case.post(trigger, case.values[trigger] + 1)
        case.post(trigger, case.values[trigger] + 2)
        case.gap(100)
        case.comment("one walking POST, then the trigger %d messages behind it" % (round_number % 4))
        case.post(counter, threshold)
        for _ in range(round_number % 4):
            case.read(other)
        case.inc(trigger)
        case.gap(60)
        case.comment("two walking POSTs with the trigger between them")
        case.post(counter, threshold)
        case.inc(trigger)
        case.post(counter, threshold)
        case.gap(80)
    return case


def merge_skips():
    case = Case("eng_merge_skips", "Release horizon: READs, stored and immediate POSTs on one slice around "
                "triggers of the others, with rel_ready held now and then")
    rng = random.Random(37)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    for round_number in range(300):
        busy = counters[round_number % 4]
        others = [counter for counter in counters if counter != busy]
        pattern = rng.randrange(6)
        if pattern == 0:
            case.read(busy)
            case.inc(rng.choice(others))
        elif pattern == 1:
            case.post(busy, case.values[busy] + rng.randint(3, 40))
            case.inc(rng.choice(others))
            case.read(busy)
        elif pattern == 2:
            case.post(busy, rng.randint(0, case.values[busy]))
            case.inc(rng.choice(others))
        elif pattern == 3:
            counter = rng.choice(others)
            case.post(counter, case.values[counter] + 1)
            case.post(busy, case.values[busy] + 1)
            case.inc(busy)
            case.inc(counter)
        elif pattern == 4:
            case.hold(rng.randint(5, 40))
            for _ in range(rng.randint(1, 4)):
                case.read(busy)
            case.inc(rng.choice(others))
        else:
            case.inc(busy)
            case.post(busy, case.values[busy])
            case.inc(rng.choice(others))
        case.gap(rng.randint(0, 3))
        if round_number % 50 == 49:
            for counter in counters:
                case.raise_to(counter, case.values[counter] + 41)
            case.gap(200)
    return case


def review_setup(case):
    """The first 21 messages of eng_r2_countwalk: every further POST(2296, 2) count-walks 16 entries on
    slice 0 and is rejected, and POST(3973, 1) waits on slice 1."""
    rng = random.Random(22)
    counter = counter_id(0, rng.randrange(2048))
    other = counter_id(0, (counter >> 2) ^ 0x0F0)
    full_chain(case, counter, other, case.values[counter] + 2)
    trigger = counter_id(1, rng.randrange(2048))
    case.post(trigger, case.values[trigger] + 1)
    case.gap(100)
    return counter, trigger


def merge_held_inc():
    case = Case("eng_merge_heldinc", "Release horizon: an INC held in S2 behind a count walk and three READs "
                "keeps holding it, so the later trigger on slice 1 leaves after it", knobs=["+stall=0"])
    walker, trigger = review_setup(case)
    case.post(12, 1)
    case.gap(50)
    case.post(walker, 2)
    for _ in range(3):
        case.read(4)
    case.inc(12)
    case.inc(trigger)
    case.gap(100)
    return case


def merge_settled_flag():
    case = Case("eng_merge_settled", "Release horizon: an immediate POST enters S2 in the cycle after a walk, "
                "behind a POST that was found not immediate in S2 during the walk", knobs=["+stall=0"])
    walker, trigger = review_setup(case)
    for round_number in range(4):
        case.post(walker, 2)
        for _ in range(3 - round_number % 2):
            case.read(4)
        case.post(walker, 2)
        case.post(8, 0)
        case.inc(trigger)
        case.gap(100)
        case.post(trigger, case.values[trigger] + 1)
        case.gap(20)
        # Each round needs its walk, so the next starts with no walk debt.
        case.settle(4)
        case.gap(20)
    return case


def merge_reply_full():
    case = Case("eng_merge_replyfull", "Release horizon: eight count walks on slice 0 hold the READ replies of "
                "slice 2, whose reply FIFO fills, so an INC behind them still holds slice 2's release horizon "
                "and the release on slice 1 waits for every walk (nine READs), or not (seven)",
                knobs=["+stall=0", "+latency_limit=160"])
    walker, trigger = review_setup(case)
    for reads in (9, 7):
        for _ in range(8):
            case.post(walker, 2)
        for _ in range(reads):
            case.read(6)
        case.inc(10)
        case.inc(trigger)
        case.gap(300)
        case.post(trigger, case.values[trigger] + 1)
        case.gap(20)
    return case


# WALK DEBT
FAR = 1 << 32


def quiet_chain(case, counter, threshold, length):
    """Four ways of (counter, threshold) and a chain of `length` entries whose last is that key, so that a
    further POST of it count-walks `length` entries and is rejected at the fan-out limit.

    The other entries belong to a counter of the slice whose filter bits leave the key out, and each has a
    threshold bit of its own, so that no POST of the set-up walks. Returns that counter.
    """
    local = counter >> 2
    bucket = bucket_index(local, threshold)
    mine = filter_mask(local, threshold >> 9)
    for step in range(1, 2048):
        other = counter_id(counter & 3, (local + 37 * step) % 2048)
        if filter_mask(other >> 2, 0) & 0xFFFF & mine != mine & 0xFFFF:
            break
    thresholds = [case.in_bucket(other, bucket, FAR + (block << 9)) for block in range(length - 1)]
    for _ in range(4):
        case.post(counter, threshold)
    for other_threshold in thresholds:
        case.post(other, other_threshold)
    case.post(counter, threshold)
    return other


def pay(case, counter, messages, idle):
    """Messages of the counter's slice that pay one unit of walk debt each, of every kind in turn."""
    for number in range(messages):
        kind = number % 7
        if kind == 0:
            case.read(counter)
        elif kind == 1:
            case.counter_read(counter)
        elif kind == 2:
            case.counter_write(idle, case.values[idle] + 3)
        elif kind == 3:
            case.inc(idle)
        elif kind == 4:
            case.post(idle, 0)
        elif kind == 5:
            case.post(idle, case.values[idle] + 2000)
        else:
            case.read(idle)


def refused_to_the_last(case, counter, threshold, debt, idle):
    """With `debt` owed, a POST that needs a walk is refused, messages pay down to one unit, the POST that
    pays it is refused too and the next one walks."""
    case.post(counter, threshold)
    pay(case, counter, debt - 2, idle)
    case.post(counter, threshold)
    case.post(counter, threshold)


def walk_refusal():
    case = Case("eng_walk_refusal", "Walk debt: on every slice a count walk of 1, 6, 11 or 16 entries leaves "
                "4 (V + 2) of debt, the next walking POST is refused with status 5 until every unit is paid by "
                "READs, counter accesses, INCs and POSTs of the slice, and the POST that pays the last unit is "
                "refused too; then refusals after an INC full walk and after a refill walk")
    rng = random.Random(71)
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        idle = counter_id(slice_index, (counter >> 2) ^ 0x7FF)
        neighbour = counter_id((slice_index + 1) % 4, rng.randrange(2048))
        threshold = case.values[counter] + 3
        length = 1 + 5 * slice_index
        debt = 4 * (length + 2)
        quiet_chain(case, counter, threshold, length)
        case.gap(10)

        case.comment("a count walk of %d, then a POST behind it refused" % length)
        case.post(counter, threshold)
        case.post(counter, threshold)
        case.comment("%d messages pay down to one, another slice's between them" % (debt - 2))
        pay(case, counter, debt - 2, idle)
        case.inc(neighbour)
        case.comment("refused at one, then a walk behind it")
        case.post(counter, threshold)
        case.post(counter, threshold)

        case.comment("down to one, a bubble, refused, then a walk")
        for _ in range(debt - 1):
            case.read(idle)
        case.gap(5)
        case.post(counter, threshold)
        case.post(counter, threshold)

        case.comment("paid off in a READ right ahead of the walk")
        for _ in range(debt - 1):
            case.read(counter)
        case.gap(3)
        case.read(counter)
        case.post(counter, threshold)
        case.gap(20)

        case.comment("a full walk of an INC, then a POST refused")
        for _ in range(debt):
            case.read(idle)
        full = counter_id(slice_index, (counter >> 2) ^ 0x155)
        full_threshold = case.values[full] + 1
        quiet_chain(case, full, full_threshold, 4)
        case.inc(full)
        refused_to_the_last(case, counter, threshold, 4 * (4 + 2), idle)
        case.gap(10)

        case.comment("a refill walk of two, then a POST refused")
        for _ in range(200):
            case.read(idle)
        # The refilled counter's filter bits are left out by the idle counter's, so its INC does not walk in full.
        refill = counter_id(slice_index, (counter >> 2) ^ 0x2AA)
        while filter_mask(idle >> 2, 0) & filter_mask(refill >> 2, 0) & 0xFFFF == filter_mask(refill >> 2, 0) & 0xFFFF:
            refill += 4
        refill_threshold = case.values[refill] + 1
        bucket = bucket_index(refill >> 2, refill_threshold)
        case.post(refill, refill_threshold)
        case.post(refill, refill_threshold)
        for block in range(5):
            case.post(idle, case.in_bucket(idle, bucket, FAR + (block << 9)))
        case.inc(refill)
        refused_to_the_last(case, counter, threshold, 4 * (2 + 2), idle)
        case.gap(20)
    return case


def walk_handles():
    case = Case("eng_walk_handles", "Walk debt: bursts of 24 POSTs of one key that needs a count walk on every "
                "slice, of which the first walks and the rest are refused with status 5, each handle returned "
                "through df, with a store of 256 handles", knobs=["+handles=256"])
    rng = random.Random(72)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    for counter in counters:
        quiet_chain(case, counter, case.values[counter] + 2, 1 + 5 * (counter & 3))
    for round_number in range(8):
        for counter in counters:
            for _ in range(24):
                case.post(counter, case.values[counter] + 2)
        for _ in range(80):
            for counter in counters:
                case.read(counter)
        case.gap(rng.randint(0, 40))
    return case


def walk_saturate():
    case = Case("eng_walk_saturate", "Walk debt saturates at 8,191: 116 full walks of 16 entries by INCs, each "
                "after a CTR_WRITE, then 8,190 READs leave one unit, so one POST is refused and the next walks")
    counter = counter_id(2, 5)
    walker = counter_id(2, 6)
    for _ in range(5):
        case.post(walker, 2)
    bucket = bucket_index(counter >> 2, FAR)
    for block in range(20):
        case.post(counter, case.in_bucket(counter, bucket, FAR + (block << 9)))
    probe = case.in_bucket(counter, bucket, 1 << 20)
    for _ in range(116):
        case.counter_write(counter, probe - 1)
        case.inc(counter)
    case.gap(50)
    for number in range(8190):
        case.read(counter_id(2, number % 2048))
    case.post(walker, 2)
    case.post(walker, 2)
    return case


def walk_reset():
    case = Case("eng_walk_reset", "Walk debt after an engine reset: a POST walks at the start of the file, then "
                "walks leave about 300 units of debt on slice 1 and the engine is reset while it is owed, so in "
                "the replay the first POST must walk again", knobs=["+reset_at=900", "+stall=0"])
    counter = counter_id(1, 300)
    walker = counter_id(1, 301)
    for _ in range(5):
        case.post(walker, 2)
    case.post(walker, 2)
    bucket = bucket_index(counter >> 2, FAR)
    for block in range(20):
        case.post(counter, case.in_bucket(counter, bucket, FAR + (block << 9)))
    probe = case.in_bucket(counter, bucket, 1 << 20)
    for _ in range(4):
        case.counter_write(counter, probe - 1)
        case.inc(counter)
    case.post(walker, 2)
    case.gap(3000)
    case.post(walker, 2)
    return case


def walk_reply_full():
    case = Case("eng_walk_replyfull", "Walk debt against the release horizon review's T4 pattern: eight POSTs "
                "that need a count walk of %d entries on slice 0, of which only the first walks, READs on slice 2 "
                "and a trigger on slice 1, whose release must leave within one walk (%d cycles) and the engine's "
                "fixed path of 12 cycles" % (CHAIN_LIMIT_DEFAULT, CHAIN_LIMIT_DEFAULT + 2),
                knobs=["+stall=0", "+latency_limit=%d" % (12 + CHAIN_LIMIT_DEFAULT + 2)])
    walker = counter_id(0, 574)
    trigger = counter_id(1, 993)
    quiet_chain(case, walker, 2, CHAIN_LIMIT_DEFAULT)
    case.post(trigger, case.values[trigger] + 1)
    case.gap(100)
    for reads in (9, 7, 20, 40):
        for _ in range(8):
            case.post(walker, 2)
        for _ in range(reads):
            case.read(6)
        case.inc(10)
        case.inc(trigger)
        case.gap(300)
        case.post(trigger, case.values[trigger] + 1)
        case.comment("pay the walk's debt before the next round")
        for _ in range(4 * (CHAIN_LIMIT_DEFAULT + 2)):
            case.read(walker)
        case.gap(100)
    return case


# OVERFLOW POOL EXHAUSTION
def pool():
    case = Case("eng_pool_exhaust", "Overflow pool exhaustion: 64 full chains take all 1,024 entries of slice 1, "
                "an append to another bucket is rejected with status 2, and entries freed by releases and "
                "refills are taken again")
    counter = counter_id(1, 300)
    other = counter_id(1, 1001)
    buckets = [number * 8 for number in range(64)]
    for bucket in buckets:
        for block in range(20):
            case.post(counter, case.in_bucket(counter, bucket, 1 + 512 * block))
    case.comment("pool empty: the fifth POST to a bucket outside the 64 is rejected")
    for bucket in (3, 5):
        for block in range(6):
            case.post(other, case.in_bucket(other, bucket, 1 + 512 * block))
    case.comment("release blocks 0 to 4, freeing ways and, by refills, chain entries")
    case.raise_to(counter, 512 * 5)
    for bucket in (3, 5, 11):
        for block in range(6, 9):
            case.post(other, case.in_bucket(other, bucket, 1 + 512 * block))
    case.raise_to(other, 512 * 10)
    case.raise_to(counter, 512 * 20 + 1)
    return case


# IMMEDIATE RELEASES
def immediate():
    case = Case("eng_immediate", "Immediate releases: POSTs at or below the value, right behind the INC that "
                "reaches them, on both lanes, with stamps taken but not advanced")
    rng = random.Random(7)
    counters = [counter_id(rng.randrange(4), rng.randrange(2048)) for _ in range(12)]
    for _ in range(400):
        counter = rng.choice(counters)
        value = case.values[counter]
        draw = rng.random()
        if draw < 0.3:
            case.inc(counter)
            case.post(counter, value + 1)
        elif draw < 0.45:
            case.post(counter, value + 1)
            case.inc(counter)
            case.post(counter, value + 1)
        elif draw < 0.6:
            case.post(counter, 0)
        elif draw < 0.75:
            case.post(counter, rng.randint(0, value))
        elif draw < 0.9:
            case.post(counter, value + 2)
            case.post(counter, value)
            case.inc(counter)
            case.inc(counter)
        else:
            case.gap(rng.randint(1, 5))
    return case


# READS AGAINST INCS
def reads():
    case = Case("eng_reads", "READ ordering: READs of a counter in the cycles right after its INCs, on the "
                "same lane pair and the next, across all slices, and of counters never incremented")
    rng = random.Random(8)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    for _ in range(250):
        counter = rng.choice(counters)
        pattern = rng.randrange(6)
        if pattern == 0:
            case.inc(counter)
            case.read(counter)
        elif pattern == 1:
            case.read(counter)
            case.inc(counter)
            case.read(counter)
        elif pattern == 2:
            case.inc(counter)
            case.inc(counter)
            case.inc(counter)
            case.read(counter)
            case.read(counter)
        elif pattern == 3:
            case.inc(counter)
            for _ in range(rng.randint(0, 4)):
                case.inc(rng.choice(counters))
            case.read(counter)
        elif pattern == 4:
            case.post(counter, case.values[counter] + 1)
            case.read(counter)
            case.inc(counter)
            case.read(counter)
        else:
            case.read(counter_id(rng.randrange(4), rng.randrange(2048)))
            case.gap(rng.randint(0, 3))
    return case


# HOT COUNTER
def hot():
    case = Case("eng_hot", "Hot-counter bursts: long runs of INCs of one counter on both lanes, with POSTs "
                "one to three ahead slipped in, and two hot counters on one slice")
    rng = random.Random(9)
    first = counter_id(2, 55)
    second = counter_id(2, 1900)
    for burst in range(6):
        hot_counter = first if burst % 2 == 0 else second
        value = case.values[hot_counter]
        for _ in range(rng.randint(3, 10)):
            case.post(hot_counter, value + rng.randint(1, 300))
        for _ in range(300):
            case.inc(hot_counter)
            if rng.random() < 0.1:
                case.post(hot_counter, case.values[hot_counter] + rng.randint(1, 3))
            if rng.random() < 0.05:
                case.inc(first if hot_counter == second else second)
        case.read(hot_counter)
    return case


# REGISTER COUNTER ACCESSES
def access_backtoback():
    case = Case("eng_access_backtoback", "CTR_WRITE between INCs of the same counter in consecutive cycles, on "
                "lane 0 and on lane 1, with 0 to 5 other messages between, so that the written value is "
                "forwarded from every later stage; commands wait one and two above the written value, and one "
                "at the value a lost write would reach", knobs=["+stall=0"])
    rng = random.Random(31)
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        other = counter_id(slice_index, (counter >> 2) ^ 0x2D5)
        for layout in range(5):
            for spacing in range(6):
                old = case.values[counter]
                written = old + rng.choice((-3, 7, 40, 600)) if old > 3 else old + 40
                case.comment("layout %d, spacing %d, %d written over %d" % (layout, spacing, written, old))
                case.post(counter, written + 1)
                case.post(counter, written + 2)
                case.post(counter, old + 2)
                case.gap(1)
                if layout == 0:
                    case.inc(counter)
                    case.counter_write(counter, written)
                    case.inc(counter)
                    case.inc(counter)
                elif layout == 1:
                    case.inc(counter)
                    case.inc(counter)
                    case.counter_write(counter, written)
                    case.inc(counter)
                elif layout == 2:
                    case.inc(counter)
                    case.counter_write(counter, written)
                    for _ in range(spacing):
                        case.inc(other)
                    case.inc(counter)
                    case.counter_read(counter)
                elif layout == 3:
                    case.inc(counter)
                    for _ in range(spacing):
                        case.inc(other)
                    case.counter_write(counter, written)
                    case.inc(counter)
                    case.inc(counter)
                else:
                    case.inc(counter)
                    case.counter_write(counter, written + 5)
                    case.counter_write(counter, written)
                    case.inc(counter)
                    case.read(counter)
                case.gap(12)
                case.raise_to(counter, max(written, old) + 3)
    return case


def access_reads():
    case = Case("eng_access_reads", "CTR_READ between INCs of its counter on consecutive cycles and lanes, "
                "beside READs of the same counter, on every slice and of counters never incremented")
    rng = random.Random(32)
    counters = [counter_id(slice_index, rng.randrange(2048)) for slice_index in range(4)]
    for round_number in range(200):
        counter = rng.choice(counters)
        pattern = rng.randrange(5)
        if round_number % 7 == 0:
            case.gap(1)
        if pattern == 0:
            case.inc(counter)
            case.counter_read(counter)
            case.inc(counter)
            case.counter_read(counter)
        elif pattern == 1:
            case.counter_read(counter)
            case.inc(counter)
            case.read(counter)
        elif pattern == 2:
            case.inc(counter)
            for _ in range(rng.randint(0, 4)):
                case.inc(rng.choice(counters))
            case.counter_read(counter)
        elif pattern == 3:
            case.post(counter, case.values[counter] + 1)
            case.counter_read(counter)
            case.inc(counter)
            case.counter_read(counter)
        else:
            case.counter_read(counter_id(rng.randrange(4), rng.randrange(2048)))
    return case


def access_thresholds():
    case = Case("eng_access_thresholds", "CTR_WRITE below pending thresholds, so later INCs release them, and "
                "above them, so they stay pending and a POST at the same threshold is released at once; a "
                "write back below releases the stranded ones; a write at a threshold releases nothing; values "
                "near 2^64 wrap to zero")
    rng = random.Random(33)
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        for round_number in range(6):
            value = case.values[counter]
            low, high = value + 3, value + 8
            for _ in range(2):
                case.post(counter, low)
            case.post(counter, high)
            case.comment("below: INCs reach both thresholds")
            case.counter_write(counter, max(0, value - rng.randint(0, 4)))
            case.raise_to(counter, high)
            low, high = high + 4, high + 9
            case.post(counter, low)
            case.post(counter, high)
            case.comment("above: nothing released, later POSTs at those thresholds are immediate")
            case.counter_write(counter, high + 20)
            case.inc(counter)
            case.post(counter, low)
            case.post(counter, high)
            case.comment("at the threshold, then back below")
            case.counter_write(counter, low)
            case.inc(counter)
            case.counter_write(counter, low - 2 - round_number % 2)
            case.raise_to(counter, high)
            case.counter_read(counter)
        case.comment("wrap at 2^64")
        top = (1 << 64) - 2
        case.post(counter, top + 1)
        case.counter_write(counter, top)
        case.post(counter, top)
        case.inc(counter)
        case.inc(counter)
        case.post(counter, 1)
        case.inc(counter)
        case.counter_read(counter)
    return case


# TRACE EVENTS
def trace_overflow():
    case = Case("eng_trace_overflow", "Trace-heavy overflow work at fan-out 4 and chain 6: four way matches "
                "refilled from the chain, full walks on a filter hit with and without a match, refill walks "
                "that stop early and that empty the chain, count walks, and rejects with status 2 and 3",
                fanout_limit=4, chain_limit=6)
    rng = random.Random(34)
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        others = [counter_id(slice_index, rng.randrange(2048)) for _ in range(6)]
        for round_number in range(4):
            threshold = case.values[counter] + 3 + round_number
            bucket = bucket_index(counter >> 2, threshold)
            case.comment("four ways of one key, a fifth rejected with status 3 without a walk")
            for _ in range(5):
                case.post(counter, threshold)
            chain = 2 + 2 * round_number % 5
            for number in range(chain):
                other = others[number % len(others)]
                case.post(other, case.in_bucket(other, bucket, case.values[other] + 1 + 512 * (number // 6)))
            case.comment("chain full: status 2")
            for number in range(7 - chain):
                other = others[number % len(others)]
                case.post(other, case.in_bucket(other, bucket, case.values[other] + 1 + 512 * (3 + number)))
            # A probe by a counter whose key is not in the chain walks it when
            # the filter happens to hit.
            stranger = counter_id(slice_index, (counter >> 2) ^ 0x7FF)
            case.post(stranger, case.in_bucket(stranger, bucket))
            case.comment("four way matches, refilled from the chain head")
            case.raise_to(counter, threshold)
            case.gap(5)
            case.raise_to(stranger, case.in_bucket(stranger, bucket))
            for other in others[:3]:
                case.raise_to(other, case.in_bucket(other, bucket))
                case.gap(3)
        case.comment("count walk: three ways and a chained entry of one key, then a POST past the limit")
        threshold = case.values[counter] + 5
        bucket = bucket_index(counter >> 2, threshold)
        case.post(others[0], case.in_bucket(others[0], bucket))
        for _ in range(4):
            case.post(counter, threshold)
        case.post(counter, threshold)
        case.raise_to(others[0], case.in_bucket(others[0], bucket))
        case.raise_to(counter, threshold)
        case.gap(20)
    return case


# CANCEL
def slice_messages(case, slice_index):
    """Messages of one slice so far, which pace its scrub steps."""
    count = 0
    for line in case.lines:
        fields = line.split()
        if fields and fields[0] in ("INC", "POST", "READ", "CTR_READ", "CTR_WRITE", "CANCEL"):
            count += int(fields[1]) & 3 == slice_index
    return count


def pad_to(case, slice_index, count, reader):
    """READs of a counter of the slice until the slice has taken `count` messages."""
    missing = count - slice_messages(case, slice_index)
    assert missing >= 0, "slice %d is already past message %d" % (slice_index, count)
    for _ in range(missing):
        case.read(reader)


def quiet_threshold(case, counter, bucket, bits, lowest):
    """Smallest threshold of the counter in the bucket, from `lowest` on, whose three filter bits are not all
    among `bits`, so that neither its POST nor its INC walks a chain holding only those bits."""
    while True:
        threshold = case.in_bucket(counter, bucket, lowest)
        mask = filter_mask(counter >> 2, threshold >> 9)
        if mask & bits != mask:
            return threshold, mask
        lowest = threshold + 1


def quiet_thresholds(case, entries, bucket, lowest, bits=0):
    """Thresholds in the bucket for a chain of the counters in `entries`, each one left out by the filter
    bits of those before it, so that no POST of the chain walks. Returns them and the chain's bits."""
    thresholds = []
    for counter in entries:
        threshold, mask = quiet_threshold(case, counter, bucket, bits, lowest)
        bits |= mask
        thresholds.append(threshold)
    return thresholds, bits


def fill_ways(case, counter, bucket):
    """Four POSTs of one counter, far above its value, in the four ways of a bucket."""
    for block in range(4):
        case.post(counter, case.in_bucket(counter, bucket, FAR + ((48 + block) << 9)))


class Pending:
    """The order contract for one counter at a time, kept by hand beside a case: stored thresholds, what
    each INC releases and what a CANCEL removes."""

    def __init__(self, case):
        self.case = case
        self.stored = {}

    def post(self, counter, threshold):
        if threshold > self.case.values[counter]:
            self.stored.setdefault(counter, []).append(threshold)
        self.case.post(counter, threshold)

    def inc(self, counter, times=1):
        released = 0
        for _ in range(times):
            self.case.inc(counter)
            value = self.case.values[counter]
            kept = [threshold for threshold in self.stored.get(counter, []) if threshold != value]
            released += len(self.stored.get(counter, [])) - len(kept)
            self.stored[counter] = kept
        return released

    def cancel(self, counter):
        removed = len(self.stored.get(counter, []))
        self.stored[counter] = []
        self.case.cancel(counter)
        return removed


def cancel_c1():
    case = Case("eng_cancel_c1", "C1: POST(X), CANCEL(X) and three INC(X) back to back, with 0 to 2 messages "
                "between, so that the CANCEL counts the POST stored two stages ahead of it (removed 1) and the "
                "third INC releases nothing; INC(Y) releasing, then CANCEL(Y), so that the count is taken after "
                "the release, by way and by full walk (removed 0 or 1); at most two CANCELs that remove "
                "anything per slice, so none waits for hold steps", knobs=["+stall=0"])
    rng = random.Random(101)
    plan = [(0, "post", 0), (0, "post", 1), (1, "post", 2), (1, "post_inc", 0),
            (2, "release_only", 0), (2, "release_only", 1), (2, "release_only", 2), (2, "release_one", 0),
            (2, "release_one", 1), (3, "release_one", 2), (3, "release_walk", 0)]
    for number, (slice_index, pattern, spacing) in enumerate(plan):
        counter = counter_id(slice_index, rng.randrange(2048))
        other = counter_id(slice_index, (counter >> 2) ^ 0x7FF)
        value = case.values[counter]
        if number % 2:
            case.read(counter_id(0, 5))
        if pattern == "post":
            case.comment("POST(X, %d), %d INCs of another counter, CANCEL(X): removed 1; INC(X) x3: no release"
                         % (value + 3, spacing))
            case.post(counter, value + 3)
            case.inc(other, spacing)
            case.cancel(counter)
            case.inc(counter, 3)
            case.gap(6)
            case.comment("POST(X, %d) after the CANCEL is stored and released by the next INC" % (value + 4))
            case.post(counter, value + 4)
            case.inc(counter)
        elif pattern == "post_inc":
            case.comment("POST(X, %d), INC(X), CANCEL(X): removed 1; INC(X) x2: no release" % (value + 3))
            case.post(counter, value + 3)
            case.inc(counter)
            case.cancel(counter)
            case.inc(counter, 2)
        elif pattern == "release_only":
            case.comment("POST(Y, %d), INC(Y) releasing it, %d INCs of another counter, CANCEL(Y): removed 0"
                         % (value + 1, spacing))
            case.post(counter, value + 1)
            case.gap(6)
            case.inc(counter)
            case.inc(other, spacing)
            case.cancel(counter)
        elif pattern == "release_one":
            case.comment("POST(Y, %d), POST(Y, %d), INC(Y) releasing the first, %d INCs of another counter, "
                         "CANCEL(Y): removed 1; INC(Y): no release" % (value + 1, value + 2, spacing))
            case.post(counter, value + 1)
            case.post(counter, value + 2)
            case.gap(6)
            case.inc(counter)
            case.inc(other, spacing)
            case.cancel(counter)
            case.inc(counter)
        else:
            case.comment("five POST(Y, %d) in the ways and the chain, POST(Y, %d); INC(Y) releases five, the last "
                         "by a full walk, CANCEL(Y) right behind it: removed 1; INC(Y): no release"
                         % (value + 1, value + 2))
            for _ in range(5):
                case.post(counter, value + 1)
            case.post(counter, value + 2)
            case.gap(6)
            case.inc(counter)
            case.cancel(counter)
            case.inc(counter)
        case.gap(10)
    return case


def cancel_c2():
    case = Case("eng_cancel_c2", "C2: CANCEL of a counter holding all four ways of every bucket of slice 1 "
                "(removed 2,048), then the slice's hot counter at 25 M INC/s with a POST of its own now and then; "
                "the scrubber reclaims one way per step, 2,048 in all, and the second 2,048 POSTs of the counter "
                "find their handles in a store of 2,100 only if every reclaimed handle came back",
                knobs=["+handles=2100"])
    counter = counter_id(1, 100)
    hot = counter_id(1, 1101)
    for bucket in range(512):
        for block in range(4):
            case.post(counter, case.in_bucket(counter, bucket, FAR + (block << 9)))
    case.gap(200)
    case.comment("removed 2,048; no hold")
    case.cancel(counter)
    # Slice 1 has taken 2,049 messages, so step k follows message 2,048 + 8k.
    # Every bucket takes five steps (four reclaims, then the move on), so the
    # last reclaim is step 5 x 512 - 1 = 2,559 and empties the dead table.
    # A hot POST is released by a full walk of one entry, whose 12 messages of
    # debt skip at most two periodic steps, so the hot traffic runs 2,000
    # messages past 22,520 for the 80 or so walks.
    case.comment("the hot counter at one INC every other cycle; step k follows message 2,048 + 8k of the slice "
                 "when no step is skipped, and the last of 2,048 reclaims is then step 2,559, after message "
                 "22,520")
    taken = 2049
    number = 0
    while taken < 22520 + 2000:
        if number % 256 == 128:
            case.post(hot, case.values[hot] + 2)
            taken += 1
        case.inc(hot)
        case.gap(1)
        taken += 1
        number += 1
    assert slice_messages(case, 1) == taken
    case.gap(500)
    case.comment("2,048 POSTs again, each in a way freed by a reclaim, status 0")
    for bucket in range(512):
        for block in range(4):
            case.post(counter, case.in_bucket(counter, bucket, FAR + ((8 + block) << 9)))
    return case


def cancel_c3():
    limit = 12 + CHAIN_LIMIT_DEFAULT + 2 + 1
    case = Case("eng_cancel_c3", "C3: eight buckets of slice 2, each with three live ways of another counter, "
                "one way of the hot counter H and a chain of 16 dead entries of a cancelled X (removed 128); "
                "eight INCs of H at 25 M/s each release H's way and refill it with the dead chain head, a walk "
                "of one entry (3 cycles in S6), so every release leaves within %d cycles of its INC, the "
                "engine's 12, one walk at the chain limit and one scrub step slot" % limit,
                knobs=["+stall=0", "+latency_limit=%d" % limit])
    hot = counter_id(2, 299)
    owner = counter_id(2, 1500)
    hot_bits = filter_mask(hot >> 2, 0) & 0xFFFF
    local = 600
    while hot_bits & filter_mask(local, 0) & 0xFFFF == hot_bits:
        local += 1
    cancelled = counter_id(2, local)
    for value in range(1, 9):
        bucket = bucket_index(hot >> 2, value)
        assert bucket == 299 + value
        for block in range(3):
            case.post(owner, case.in_bucket(owner, bucket, FAR + (block << 9)))
        case.post(hot, value)
        bits = 0
        for block in range(16):
            threshold = case.in_bucket(cancelled, bucket, FAR + ((16 + block) << 9))
            mask = filter_mask(cancelled >> 2, threshold >> 9)
            assert mask & bits != mask
            bits |= mask
            case.post(cancelled, threshold)
        assert filter_mask(hot >> 2, 0) & bits != filter_mask(hot >> 2, 0)
    case.gap(50)
    case.comment("removed 128; the scrubber starts at bucket 0 and takes one step before the INCs end, far from "
                 "buckets 300 to 307")
    case.cancel(cancelled)
    case.gap(50)
    case.comment("each INC releases one command of H (stamps 0 to 7) and gives one REFILL of a dead entry of X")
    for _ in range(8):
        case.inc(hot)
        case.gap(1)
    case.gap(50)
    return case


def cancel_c4(name, idle):
    case = Case(name, "C4: a chain of slice 1 at the limit of 8 with one entry of X, CANCEL(X) (removed 1), then "
                "POST(Z) in that bucket at slice messages 15, 64, 65 and 66 (statuses 2, 2, 0, 5), because the "
                "stream-paced scrubber reclaims X's entry in the step after message 64, and INC(Z) releases the "
                "one stored; the same stream as %s, %s" % (
                    "eng_cancel_c4_idle" if not idle else "eng_cancel_c4_dense",
                    "here with long idle spells, which must change nothing" if idle else "here back to back"),
                chain_limit=8)
    owner = counter_id(1, 40)
    cancelled = counter_id(1, 41)
    poster = counter_id(1, 42)
    reader = counter_id(1, 43)
    bucket = 2

    def spell(cycles):
        if idle:
            case.gap(cycles)

    chain = [owner] * 3 + [cancelled] + [owner] * 4
    thresholds, bits = quiet_thresholds(case, chain, bucket, FAR)
    target, _ = quiet_threshold(case, poster, bucket, bits, 1 << 20)
    case.counter_write(poster, target - 1)
    fill_ways(case, owner, bucket)
    for counter, threshold in zip(chain, thresholds):
        case.post(counter, threshold)
    assert slice_messages(case, 1) == 13
    spell(400)
    # Step 1 after message 16 moves to bucket 1, step 2 after 24 to bucket 2,
    # step 3 after 32 starts its chain phase, steps 4 to 6 keep entries 0 to 2
    # and step 7, after message 64, reclaims X's entry 3 and empties the table.
    case.comment("message 14: CANCEL(X), removed 1")
    case.cancel(cancelled)
    spell(500)
    case.comment("message 15: POST(Z), status 2, the chain is at its limit with X's dead entry")
    case.post(poster, target)
    spell(300)
    for number in range(48):
        case.read(reader)
        if number % 6 == 5:
            spell(37)
    spell(800)
    assert slice_messages(case, 1) == 63
    case.comment("message 64: POST(Z), status 2; the step that follows it reclaims X's entry")
    case.post(poster, target)
    spell(800)
    # Each chain step charges 4 of walk debt, so the one after message 64
    # leaves 3 when message 66 needs a count walk.
    case.comment("message 65: POST(Z), appended, status 0; message 66: POST(Z), refused with status 5")
    case.post(poster, target)
    case.post(poster, target)
    spell(200)
    case.comment("message 67: INC(Z) releases the POST of message 65")
    case.inc(poster)
    case.gap(20)
    return case


def cancel_c5():
    case = Case("eng_cancel_c5", "C5: repeated CANCELs of one counter on slice 3 and CANCELs of five counters on "
                "slice 2 faster than the scrubber reclaims, so CANCELs wait for hold steps (detail bit 0 of "
                "their trace record), also with nothing to remove; a release on slice 0 triggered right behind "
                "the hold of 512 steps waits for it; on slice 1, with chain limit 0, the ways that a hold "
                "reclaims take the next POST, which finds them full without the hold", knobs=["+stall=0"],
                chain_limit=0)
    repeated = counter_id(3, 500)
    reader = counter_id(3, 501)
    probe = counter_id(0, 77)
    threshold = case.in_bucket(repeated, 5, 1)
    case.post(probe, 1)
    case.gap(20)

    case.comment("ONE COUNTER, SLICE 3")
    case.comment("3: CANCEL(A), removed 2, no hold; the scrubber starts at bucket 0")
    case.post(repeated, threshold)
    case.post(repeated, threshold)
    case.cancel(repeated)
    case.comment("4: POST(A) in way 2; 5: CANCEL(A) holds for 7 steps (buckets 0 to 4, then the two dead ways "
                 "of bucket 5), removed 1")
    case.post(repeated, threshold)
    case.cancel(repeated)
    case.comment("6: CANCEL(A) with nothing to remove holds for 1 step, which reclaims way 2, removed 0")
    case.cancel(repeated)
    case.comment("7, 8: READs; the step after 8 moves to bucket 6 and stops the scrubber")
    case.read(reader)
    case.read(reader)
    case.gap(20)
    case.comment("9: POST(A) in way 0; 10: CANCEL(A), removed 1, no hold; 11: POST(A) in way 1; 12: CANCEL(A) "
                 "holds for 512 steps (buckets 6 to 511 and 0 to 4, then way 0), removed 1")
    case.post(repeated, threshold)
    case.cancel(repeated)
    case.post(repeated, threshold)
    case.cancel(repeated)
    case.comment("INC on slice 0 right behind the held CANCEL: its release waits for the hold")
    case.inc(probe)
    case.comment("13 to 16: READs; the step after 16 reclaims way 1 and stops the scrubber")
    for _ in range(4):
        case.read(reader)
    case.gap(20)
    case.comment("17: POST(A) in way 0; 18: CANCEL(A), removed 1, no hold; 19: POST(A) in way 1; 20: CANCEL(A) "
                 "holds for 1 step, which reclaims way 0, removed 1")
    case.post(repeated, threshold)
    case.cancel(repeated)
    case.post(repeated, threshold)
    case.cancel(repeated)
    case.comment("21 to 24: READs; the step after 24 reclaims way 1 and stops the scrubber")
    for _ in range(4):
        case.read(reader)
    assert slice_messages(case, 3) == 24
    case.gap(20)

    case.comment("FIVE COUNTERS, SLICE 2")
    counters = [counter_id(2, 600 + number) for number in range(5)]
    idle = counter_id(2, 650)
    reader = counter_id(2, 651)
    case.comment("1 to 5: one POST of each counter, in buckets 3 to 7")
    for number, counter in enumerate(counters):
        case.post(counter, case.in_bucket(counter, 3 + number, 1))
    case.comment("6, 7: CANCEL of the first two, removed 1 each, no hold; the table is full")
    for counter in counters[:2]:
        case.cancel(counter)
    case.comment("8: the third holds for 4 steps (buckets 0 to 2, then the way of bucket 3), removed 1; the "
                 "periodic step after it moves to bucket 4")
    case.cancel(counters[2])
    case.comment("9: the fourth holds for 1 step (the way of bucket 4), removed 1")
    case.cancel(counters[3])
    case.comment("10: the fifth holds for 2 steps (bucket 4, then the way of bucket 5), removed 1")
    case.cancel(counters[4])
    case.comment("11: CANCEL of a counter with no commands holds for 2 steps (bucket 5, then the way of bucket "
                 "6), removed 0")
    case.cancel(idle)
    case.comment("12 to 24: READs; the step after 16 moves to bucket 7, the step after 24 reclaims its way and "
                 "stops the scrubber")
    pad_to(case, 2, 24, reader)
    case.gap(20)

    case.comment("FULL WAYS, SLICE 1")
    counter = counter_id(1, 700)
    threshold = case.in_bucket(counter, 2, 1)
    case.counter_write(counter, threshold - 1)
    case.comment("2 to 5: four POSTs fill the ways of bucket 2; 6: CANCEL, removed 4")
    for _ in range(4):
        case.post(counter, threshold)
    case.cancel(counter)
    case.comment("7 to 10: POSTs with status 2, the dead ways are not free and the chain limit is 0; the step "
                 "after 8 moves to bucket 1")
    for _ in range(4):
        case.post(counter, threshold)
    case.comment("11: CANCEL with nothing to remove holds for 5 steps (bucket 1, then the four dead ways of "
                 "bucket 2), removed 0; 12: POST stored in way 0, status 0; 13: INC releases it")
    case.cancel(counter)
    case.post(counter, threshold)
    case.inc(counter)
    assert slice_messages(case, 1) == 13
    case.gap(20)
    return case


def cancel_neighbours():
    case = Case("eng_cancel_neighbours", "CANCEL of a hot counter taking one INC every other cycle, with INCs "
                "and POSTs of that counter one message either side, on either lane, and a trigger of it just "
                "before; releases triggered before the CANCEL leave, removed commands never do, and POSTs "
                "after it are stored and released; two CANCELs per slice, so none holds", knobs=["+stall=0"])
    ledger = Pending(case)
    rng = random.Random(103)
    for number in range(8):
        slice_index = number % 4
        pattern = number % 3
        counter = counter_id(slice_index, rng.randrange(2048))
        case.comment("pattern %d" % pattern)
        value = case.values[counter]
        ledger.post(counter, value + 8)
        ledger.post(counter, value + 8)
        ledger.post(counter, value + 30)
        case.gap(10)
        for _ in range(5):
            ledger.inc(counter)
            case.gap(1)
        value = case.values[counter]
        if pattern == 0:
            ledger.post(counter, value + 1)
            ledger.post(counter, value + 1)
            case.gap(4)
            released = ledger.inc(counter)
            removed = ledger.cancel(counter)
            ledger.inc(counter)
            case.comment("above: INC(H) releasing %d, CANCEL(H) removing %d, INC(H), back to back"
                         % (released, removed))
        elif pattern == 1:
            ledger.post(counter, value + 3)
            removed = ledger.cancel(counter)
            ledger.post(counter, value + 3)
            case.comment("above: POST(H, v+3), CANCEL(H) removing %d, POST(H, v+3) stored, back to back"
                         % removed)
        else:
            ledger.post(counter, value + 1)
            case.gap(4)
            released = ledger.inc(counter)
            ledger.post(counter, value + 4)
            removed = ledger.cancel(counter)
            ledger.inc(counter)
            ledger.post(counter, value + 4)
            case.comment("above: INC(H) releasing %d, POST(H, v+4), CANCEL(H) removing %d, INC(H), POST(H, v+4) stored, "
                         "back to back" % (released, removed))
        for _ in range(40):
            ledger.inc(counter)
            case.gap(1)
        case.comment("left pending: %d, released at their INCs above" % len(ledger.stored[counter]))
        case.gap(20)
    return case


def cancel_chain():
    case = Case("eng_cancel_chain", "CANCEL of a counter right behind POSTs that append to a chain (removed "
                "3), right behind an INC that walks that bucket's chain for another threshold (removed 2), both "
                "on slice 1, and on slice 2 one message behind an INC whose filter hits without a match (removed 2); "
                "dead entries are walked but never released, and a POST after the CANCEL is", knobs=["+stall=0"])
    owners = [counter_id(1, 1200), counter_id(1, 1201), counter_id(2, 1202)]
    cancelled = [counter_id(1, 1300), counter_id(1, 1301), counter_id(2, 1302)]
    reader = counter_id(2, 1400)

    case.comment("appends, then the CANCEL right behind them")
    counter = cancelled[0]
    bucket = 100
    fill_ways(case, owners[0], bucket)
    first, bits = quiet_threshold(case, counter, bucket, 0, 1000)
    second, mask = quiet_threshold(case, counter, bucket, bits, first + 1)
    case.gap(10)
    case.post(counter, first)
    case.post(counter, first)
    case.post(counter, second)
    case.comment("removed 3")
    case.cancel(counter)
    case.comment("POST of the first threshold again, appended; the INC to it walks four entries and releases one")
    case.post(counter, first)
    case.counter_write(counter, first - 1)
    case.inc(counter)
    case.gap(10)

    case.comment("an INC that walks the chain, releasing one, and the CANCEL right behind it")
    counter = cancelled[1]
    bucket = 200
    fill_ways(case, owners[1], bucket)
    first, bits = quiet_threshold(case, counter, bucket, 0, 1000)
    second, _ = quiet_threshold(case, counter, bucket, bits, first + 1)
    case.post(counter, first)
    case.post(counter, second)
    case.post(counter, second)
    case.counter_write(counter, first - 1)
    case.gap(10)
    case.inc(counter)
    case.comment("removed 2")
    case.cancel(counter)
    case.counter_write(counter, second - 1)
    case.comment("a walk of the two dead entries, no release")
    case.inc(counter)
    case.gap(10)

    case.comment("an INC whose filter hits with no entry of its key walks the chain, and the CANCEL one message "
                 "behind it")
    counter = cancelled[2]
    bucket = 300
    fill_ways(case, owners[2], bucket)
    stored = case.in_bucket(counter, bucket, FAR)
    mask = filter_mask(counter >> 2, stored >> 9)
    probe = case.in_bucket(counter, bucket, 1)
    while filter_mask(counter >> 2, probe >> 9) != mask:
        probe = case.in_bucket(counter, bucket, probe + 1)
    case.post(counter, stored)
    case.post(counter, stored)
    case.counter_write(counter, probe - 1)
    case.gap(10)
    case.inc(counter)
    case.read(reader)
    case.comment("removed 2")
    case.cancel(counter)
    case.counter_write(counter, stored - 1)
    case.inc(counter)
    case.gap(20)
    return case


def cancel_repost():
    case = Case("eng_cancel_repost", "POSTs with a removed command's threshold right after the CANCEL: the "
                "fan-out limit counts live commands only, so five more are stored beside the dead ones and the "
                "sixth is refused (status 5) or rejected (status 3) by its count walk, and the INC releases "
                "those five and none of the dead; and a re-POST that takes the last free way")
    counter = counter_id(0, 1717)
    reader = counter_id(0, 1718)
    threshold = case.in_bucket(counter, 400, 1)
    case.counter_write(counter, threshold - 1)
    case.comment("five stored (four ways, one chain entry), the sixth rejected with status 3 after a count walk "
                 "of one entry, which leaves 12 of walk debt, paid by 12 READs")
    for _ in range(6):
        case.post(counter, threshold)
    for _ in range(12):
        case.read(reader)
    case.comment("removed 5")
    case.cancel(counter)
    case.comment("four POSTs appended (the chain's dead entry keeps the filter hit, n + L below 5), the fifth "
                 "count-walks five entries, finds four live and is appended too: status 0 for all five, 28 of "
                 "debt")
    for _ in range(5):
        case.post(counter, threshold)
    case.comment("27 READs leave 1 unit, so the sixth POST is refused (status 5) and the seventh walks six "
                 "entries and is rejected (status 3)")
    for _ in range(27):
        case.read(reader)
    case.post(counter, threshold)
    case.post(counter, threshold)
    case.comment("INC: no live way matches, a full walk of six entries releases the five POSTs after the CANCEL")
    case.inc(counter)
    case.gap(20)

    counter = counter_id(3, 1717)
    threshold = case.in_bucket(counter, 450, 1)
    case.counter_write(counter, threshold - 1)
    case.comment("three in ways 0 to 2, CANCEL removes 3, a POST right behind takes way 3, the next goes to the "
                 "chain, and the INC releases both")
    for _ in range(3):
        case.post(counter, threshold)
    case.cancel(counter)
    case.post(counter, threshold)
    case.post(counter, threshold)
    case.gap(4)
    case.inc(counter)
    case.gap(20)
    return case


def cancel_exhaust():
    case = Case("eng_cancel_exhaust", "CANCELs under overflow pool exhaustion on slice 1: 64 buckets of four ways "
                "and 16 chain entries of C take every pool entry, a POST to another bucket's chain is rejected "
                "with status 2 before and after CANCEL(C) (removed 1,280), and each scrub step, reclaiming a way "
                "and refilling it from the dead chain head, frees exactly one pool entry for the next POST; then "
                "CANCEL of the other counter (removed 6) with the pool empty again")
    counter = counter_id(1, 300)
    other = counter_id(1, 1001)
    reader = counter_id(1, 1002)
    for number in range(64):
        bucket = number * 8
        fill_ways(case, counter, bucket)
        bits = 0
        for block in range(16):
            threshold = case.in_bucket(counter, bucket, FAR + (block << 9))
            mask = filter_mask(counter >> 2, threshold >> 9)
            assert mask & bits != mask
            bits |= mask
            case.post(counter, threshold)
    bucket = 3
    fill_ways(case, other, bucket)
    bits = 0

    def other_post():
        nonlocal bits
        threshold, mask = quiet_threshold(case, other, bucket, bits, FAR)
        bits |= mask
        case.post(other, threshold)

    case.comment("1,285: pool empty, status 2")
    other_post()
    case.comment("1,286: CANCEL(C), removed 1,280")
    case.cancel(counter)
    case.comment("1,287 and 1,288: status 2; the step after 1,288 reclaims way 0 of bucket 0 and refills it from "
                 "the chain, which frees one pool entry")
    other_post()
    other_post()
    case.comment("1,289: appended, status 0; 1,290: status 2")
    other_post()
    other_post()
    pad_to(case, 1, 1296, reader)
    case.comment("1,297: appended after the step that followed 1,296, status 0")
    other_post()
    case.comment("1,298: CANCEL of the other counter, removed 6 (four ways, two chain entries)")
    case.cancel(other)
    case.comment("1,299: status 2, pool empty; the step after 1,304 frees one entry, so 1,305 is appended")
    other_post()
    pad_to(case, 1, 1304, reader)
    other_post()
    assert slice_messages(case, 1) == 1305
    case.gap(20)
    return case


def cancel_empty():
    case = Case("eng_cancel_empty", "CANCELs that remove nothing (removed 0 each, no hold, no reclaim): the first "
                "message after reset, counters never posted, counters whose commands were all released, released "
                "at post or rejected, twice in a row and two in one cycle, on every slice")
    rng = random.Random(104)
    case.cancel(counter_id(0, 9))
    for slice_index in range(4):
        counter = counter_id(slice_index, rng.randrange(2048))
        other = counter_id(slice_index, (counter >> 2) ^ 0x555)
        case.comment("never posted, twice, and two in one cycle")
        case.cancel(other)
        case.cancel(other)
        case.cancel(counter)
        case.gap(3)
        case.comment("five stored and a sixth rejected (status 3), all released, then CANCEL")
        value = case.values[counter]
        for _ in range(6):
            case.post(counter, value + 2)
        case.inc(counter, 2)
        case.cancel(counter)
        case.comment("released at post, then CANCEL")
        case.post(counter, case.values[counter])
        case.cancel(counter)
        case.comment("a READ, then CANCEL")
        case.read(counter)
        case.cancel(counter)
        case.gap(10)
    for slice_index in range(4):
        for _ in range(8):
            case.read(counter_id(slice_index, 1))
    return case


def cancel_reset():
    case = Case("eng_cancel_reset", "CANCEL across an engine reset: the file starts with a CANCEL (removed 0), so "
                "the replay after the reset does too; at the reset (cycle 700, in the long gap) slice 1 holds a "
                "dead entry, its scrubber is in a chain phase and its message count is 43, and the replay must "
                "give the statuses, releases and reclaims of a fresh start", knobs=["+reset_at=700", "+stall=0"],
                chain_limit=8)
    owner = counter_id(1, 40)
    cancelled = counter_id(1, 41)
    poster = counter_id(1, 42)
    reader = counter_id(1, 43)
    bucket = 2
    case.comment("1: CANCEL removing nothing")
    case.cancel(reader)
    chain = [owner] * 5 + [cancelled] + [owner] * 2
    thresholds, bits = quiet_thresholds(case, chain, bucket, FAR)
    target, _ = quiet_threshold(case, poster, bucket, bits, 1 << 20)
    case.counter_write(poster, target - 1)
    fill_ways(case, owner, bucket)
    for counter, threshold in zip(chain, thresholds):
        case.post(counter, threshold)
    # The first CANCEL starts the scrubber, and the step after message 8
    # moves it to bucket 1 and stops it. From CANCEL(X) on, the step after 16
    # moves to bucket 2, the step after 24 starts its chain phase, those after
    # 32 to 64 keep entries 0 to 4 and the one after 72 reclaims X's entry 5.
    case.comment("15: CANCEL(X), removed 1; 16: POST(Z), status 2")
    case.cancel(cancelled)
    case.post(poster, target)
    pad_to(case, 1, 43, reader)
    case.gap(1500)
    case.comment("72: POST(Z), status 2; 73: POST(Z), status 0; 74: INC(Z) releases it")
    pad_to(case, 1, 71, reader)
    case.post(poster, target)
    case.post(poster, target)
    case.inc(poster)
    case.gap(20)
    return case


# SCRUB STEPS AGAINST WALK DEBT
# In these cases the dead counter X fills the four ways of buckets 0 up, so
# an acting row step reclaims one way (four steps a bucket, then a step that
# moves on) and charges no debt. Every step follows a message of the slice
# whose count is a multiple of 8. D is the walk debt and Dc the count walk's
# own debt after that message.
def dead_chain(case, owner, dead, bucket, entries):
    """Four live ways of the owner and a chain of `entries` commands of the dead counter behind them."""
    fill_ways(case, owner, bucket)
    thresholds, _ = quiet_thresholds(case, [dead] * entries, bucket, FAR)
    for threshold in thresholds:
        case.post(dead, threshold)


def refill_chain(case, counter, slice_index, bucket):
    """Two ways of the counter's key, two ways and a chain of three of an owner whose filter bits leave
    the key out, so that the INC to the key releases two ways and refills them in a walk of two."""
    mine = filter_mask(counter >> 2, 0) & 0xFFFF
    local = 1500
    while filter_mask(local, 0) & mine == mine:
        local += 1
    owner = counter_id(slice_index, local)
    threshold = case.in_bucket(counter, bucket)
    case.post(counter, threshold)
    case.post(counter, threshold)
    for block in range(5):
        case.post(owner, case.in_bucket(owner, bucket, FAR + (block << 9)))
    return threshold


def walk_inc(case, counter, threshold):
    case.counter_write(counter, threshold - 1)
    case.inc(counter)


def skip_scene(case, slice_index, walkers):
    """X in the ways of buckets 0 to 7 and a quiet chain for each (local counter, bucket, length) of
    `walkers`. Returns X, the reader and each walker's counter and threshold."""
    dead = counter_id(slice_index, 100)
    reader = counter_id(slice_index, 2047)
    for bucket in range(8):
        fill_ways(case, dead, bucket)
    keys = []
    for local, bucket, length in walkers:
        counter = counter_id(slice_index, local)
        threshold = case.in_bucket(counter, bucket)
        other = quiet_chain(case, counter, threshold, length)
        assert other not in (dead, reader)
        keys.append((counter, threshold))
    return dead, reader, keys


def skip_count_paid(case, slice_index, length, cancel_at, walk_at, end, text):
    dead, reader, [(walker, threshold)] = skip_scene(case, slice_index, [(574, 300, length)])
    pad_to(case, slice_index, cancel_at - 1, reader)
    case.comment("slice %d: CANCEL(X), removed 32; %s" % (slice_index, text))
    case.cancel(dead)
    pad_to(case, slice_index, walk_at - 1, reader)
    case.comment("slice %d: count walk of %d, status 3, D = Dc = %d" % (slice_index, length, 4 * (length + 2)))
    case.post(walker, threshold)
    pad_to(case, slice_index, end, reader)
    case.gap(20)


def skip_count():
    case = Case("eng_cancel_skip_count", "Periodic scrub steps skipped while the slice owes a count walk's own "
                "debt and acting again once it is paid, with X's dead ways in reach of every step: slice 0, a "
                "walk of 16 at message 80, the steps after 64 and 72 reclaim, 80 to 144 are skipped (Dc = 72 to "
                "8), 152 (Dc = 0) reclaims; slice 1, a walk of 5 at 61, 64 to 88 skipped, the last at Dc = 1, "
                "96 reclaims; slice 2, a walk of 16 at 44 and a CANCEL at 64 whose hold steps reclaim X's two "
                "chain entries and charge 8 to D but not to Dc, so 48 to 112 are skipped and 120 (D = 4, Dc = 0) "
                "reclaims; slice 3, a walk of 16 paid off at 135, then a CANCEL at 161 whose hold charges 12, "
                "and the step after 168 (D = 4, Dc = 0) reclaims")
    skip_count_paid(case, 0, 16, 59, 80, 176, "steps after 64 and 72 reclaim bucket 0 ways 0 and 1")
    case.comment("slice 0: steps after 80 to 144 skipped; 152 and 160 reclaim ways 2 and 3, 168 moves on, "
                 "176 reclaims bucket 1 way 0")
    skip_count_paid(case, 1, 5, 43, 61, 112, "steps after 48 and 56 reclaim bucket 0 ways 0 and 1")
    case.comment("slice 1: steps after 64, 72, 80 and 88 skipped (Dc = 25, 17, 9, 1); 96 and 104 reclaim ways 2 "
                 "and 3, 112 moves on")

    # Slice 2: X in a chain behind live ways, Y in the ways of buckets 1 and 2
    dead, other_dead = counter_id(2, 100), counter_id(2, 101)
    walker, reader = counter_id(2, 574), counter_id(2, 2047)
    dead_chain(case, counter_id(2, 1500), dead, 0, 2)
    fill_ways(case, other_dead, 1)
    fill_ways(case, other_dead, 2)
    threshold = case.in_bucket(walker, 300)
    quiet_chain(case, walker, threshold, 16)
    pad_to(case, 2, 40, reader)
    case.comment("slice 2: 41 CANCEL(X), removed 2; 43 CANCEL(Y), removed 8; 44 count walk of 16, D = Dc = 72")
    case.cancel(dead)
    case.read(reader)
    case.cancel(other_dead)
    case.post(walker, threshold)
    pad_to(case, 2, 63, reader)
    case.comment("slice 2: 64 CANCEL(X) holds for three steps (the chain phase, then X's two entries reclaimed, "
                 "+8 to D), removed 0; D = 53 + 8 - 1 = 60, Dc = 52; steps after 48 to 112 skipped, 120 to 144 "
                 "reclaim Y's bucket 1 ways 0 to 3, 152 moves on")
    case.cancel(dead)
    pad_to(case, 2, 152, reader)
    case.gap(20)

    # Slice 3: X in buckets 0 and 1 and a chain of bucket 2, Y in bucket 3
    dead, other_dead = counter_id(3, 100), counter_id(3, 101)
    walker, reader = counter_id(3, 574), counter_id(3, 2047)
    fill_ways(case, dead, 0)
    fill_ways(case, dead, 1)
    dead_chain(case, counter_id(3, 1500), dead, 2, 3)
    fill_ways(case, other_dead, 3)
    threshold = case.in_bucket(walker, 300)
    quiet_chain(case, walker, threshold, 16)
    pad_to(case, 3, 40, reader)
    case.comment("slice 3: 41 CANCEL(X), removed 11; 43 CANCEL(Y), removed 4; steps after 48 and 56 reclaim "
                 "bucket 0 ways 0 and 1")
    case.cancel(dead)
    case.read(reader)
    case.cancel(other_dead)
    pad_to(case, 3, 62, reader)
    case.comment("slice 3: 63 count walk of 16, D = Dc = 72; steps after 64 to 128 skipped; 136 and 144 reclaim "
                 "ways 2 and 3, 152 moves on, 160 reclaims bucket 1 way 0; D = Dc = 0 from message 135")
    case.post(walker, threshold)
    pad_to(case, 3, 160, reader)
    case.comment("slice 3: 161 CANCEL(X) holds for eight steps (bucket 1 ways 1 to 3, the move, the chain "
                 "phase and three chain reclaims, +12 to D), removed 0, D = 11; the step after 168 (D = 4) "
                 "reclaims Y's bucket 3 way 0, 176 and 184 ways 1 and 2")
    case.cancel(dead)
    pad_to(case, 3, 184, reader)
    case.gap(20)
    return case


def skip_inc():
    case = Case("eng_cancel_skip_inc", "Periodic scrub steps act while the slice owes only INC walks' debt, so "
                "X's dead ways are reclaimed inside it: slice 0, an INC full walk of 16 at message 80 (D = 72), "
                "steps after 64 to 160 act; slice 1, an INC refill walk of two at 63 (D = 16), steps after 64 "
                "(D = 15) and 72 (D = 7) reclaim; slice 2, INC full walks of 16 at 63 and 65 (D = 151) while "
                "three row steps reclaim and refill from a live chain (+8 to D each), and every step after 64 to "
                "160 acts, because a step's charge is no count walk's debt")
    dead, reader, [(walker, threshold)] = skip_scene(case, 0, [(575, 300, 16)])
    pad_to(case, 0, 58, reader)
    case.comment("slice 0: 59 CANCEL(X), removed 32")
    case.cancel(dead)
    pad_to(case, 0, 78, reader)
    case.comment("slice 0: 80 INC full walk of 16 releasing five, D = 72; steps after 64 to 88 reclaim bucket 0, "
                 "96 moves on, 104 to 128 reclaim bucket 1, 136 moves on, 144 (D = 8) to 160 reclaim bucket 2 "
                 "ways 0 to 2")
    walk_inc(case, walker, threshold)
    pad_to(case, 0, 160, reader)
    case.gap(20)

    dead, reader, _ = skip_scene(case, 1, [])
    refill = counter_id(1, 576)
    threshold = refill_chain(case, refill, 1, 300)
    pad_to(case, 1, 42, reader)
    case.comment("slice 1: 43 CANCEL(X), removed 32")
    case.cancel(dead)
    pad_to(case, 1, 61, reader)
    case.comment("slice 1: 63 INC releasing two ways, a refill walk of two, D = 16; steps after 48 to 72 reclaim "
                 "bucket 0, 80 moves on, 88 and 96 reclaim bucket 1 ways 0 and 1")
    walk_inc(case, refill, threshold)
    pad_to(case, 1, 96, reader)
    case.gap(20)

    # Slice 2: bucket 0 has X's four ways and a live chain of three
    dead, reader = counter_id(2, 100), counter_id(2, 2047)
    walkers = [counter_id(2, 575), counter_id(2, 577)]
    fill_ways(case, dead, 0)
    owner = counter_id(2, 1500)
    for block in range(3):
        case.post(owner, case.in_bucket(owner, 0, FAR + (block << 9)))
    for bucket in range(1, 4):
        fill_ways(case, dead, bucket)
    thresholds = []
    for walker, bucket in zip(walkers, (300, 310)):
        thresholds.append(case.in_bucket(walker, bucket))
        quiet_chain(case, walker, thresholds[-1], 16)
    pad_to(case, 2, 60, reader)
    case.comment("slice 2: 61 CANCEL(X), removed 16; 63 INC full walk of 16, D = 72")
    case.cancel(dead)
    walk_inc(case, walkers[0], thresholds[0])
    case.comment("slice 2: the step after 64 reclaims way 0 and refills it (D = 71 + 8); 65 INC full walk of 16, "
                 "D = 151; 72 and 80 reclaim and refill, 88 reclaims way 3, 96 moves on, 104 to 128 reclaim "
                 "bucket 1, 136 moves on, 144 to 160 reclaim bucket 2")
    walk_inc(case, walkers[1], thresholds[1])
    pad_to(case, 2, 160, reader)
    case.gap(20)
    return case


def skip_mixed():
    case = Case("eng_cancel_skip_mixed", "INC walks while a count walk's own debt is owed: they pay it like any "
                "message and neither end nor lengthen the skip, and once it is paid the steps act under the INC "
                "walks' debt: slice 0, a count walk of 16 at message 88 (Dc = 72), an INC full walk of 8 at 108, "
                "steps after 88 to 152 skipped, 160 (Dc = 0, D = 41) reclaims; slice 1, a count walk of 5 at 68 "
                "(Dc = 28), an INC full walk of 4 at 75, 72 to 88 skipped, and an INC refill walk at 96 pays the "
                "last unit, so the step right behind it reclaims; slice 2, a count walk at 70 and an INC full "
                "walk of 4 at 73, 72 to 136 skipped, 144 to 160 act (D = 23 to 7), a second count walk at 168 "
                "skips 168 to 232 and 240 acts")
    dead, reader, [(walker, threshold), (inc, inc_threshold)] = skip_scene(
        case, 0, [(574, 300, 16), (578, 310, 8)])
    pad_to(case, 0, 66, reader)
    case.comment("slice 0: 67 CANCEL(X), removed 32; steps after 72 and 80 reclaim bucket 0 ways 0 and 1")
    case.cancel(dead)
    pad_to(case, 0, 87, reader)
    case.comment("slice 0: 88 count walk of 16, D = Dc = 72")
    case.post(walker, threshold)
    pad_to(case, 0, 106, reader)
    case.comment("slice 0: 108 INC full walk of 8, D = 53 + 40, Dc = 52; steps after 88 to 152 skipped (Dc = 72 "
                 "to 8); 160 (Dc = 0, D = 41) and 168 reclaim ways 2 and 3, 176 moves on, 184 reclaims bucket 1 "
                 "way 0")
    walk_inc(case, inc, inc_threshold)
    pad_to(case, 0, 184, reader)
    case.gap(20)

    dead, reader, [(walker, threshold), (inc, inc_threshold)] = skip_scene(
        case, 1, [(574, 300, 5), (578, 310, 4)])
    refill = counter_id(1, 576)
    refill_threshold = refill_chain(case, refill, 1, 320)
    pad_to(case, 1, 58, reader)
    case.comment("slice 1: 59 CANCEL(X), removed 32; the step after 64 reclaims bucket 0 way 0")
    case.cancel(dead)
    pad_to(case, 1, 67, reader)
    case.comment("slice 1: 68 count walk of 5, D = Dc = 28; 75 INC full walk of 4, D = 22 + 24, Dc = 21; steps "
                 "after 72, 80 and 88 skipped (Dc = 24, 16, 8)")
    case.post(walker, threshold)
    pad_to(case, 1, 73, reader)
    walk_inc(case, inc, inc_threshold)
    pad_to(case, 1, 94, reader)
    case.comment("slice 1: 96 INC refill walk of two pays Dc's last unit, D = 26 + 16; the step right behind it "
                 "and 104 and 112 reclaim ways 1 to 3, 120 moves on, 128 reclaims bucket 1 way 0")
    walk_inc(case, refill, refill_threshold)
    pad_to(case, 1, 128, reader)
    case.gap(20)

    dead, reader, [(walker, threshold), (inc, inc_threshold)] = skip_scene(
        case, 2, [(574, 300, 16), (578, 310, 4)])
    pad_to(case, 2, 60, reader)
    case.comment("slice 2: 61 CANCEL(X), removed 32; the step after 64 reclaims bucket 0 way 0")
    case.cancel(dead)
    pad_to(case, 2, 69, reader)
    case.comment("slice 2: 70 count walk of 16, D = Dc = 72; 73 INC full walk of 4, D = 70 + 24, Dc = 69")
    case.post(walker, threshold)
    case.counter_write(inc, inc_threshold - 1)
    case.read(reader)
    case.inc(inc)
    pad_to(case, 2, 167, reader)
    case.comment("slice 2: steps after 72 to 136 skipped (Dc = 70 to 6); 144 to 160 reclaim ways 1 to 3 (Dc = 0, "
                 "D = 23 to 7); D = 0 from message 167; 168 count walk of 16, D = Dc = 72; steps after 168 to 232 "
                 "skipped, 240 moves on, 248 reclaims bucket 1 way 0")
    case.post(walker, threshold)
    pad_to(case, 2, 248, reader)
    case.gap(20)
    return case


def cancel_reply_full():
    case = Case("eng_cancel_replyfull", "K9: CANCELs reach S6 while the slice's reply FIFO is full, behind 40 READs "
                "with rpl_ready low in 90% of cycles: on every slice CANCEL(X) removing 3, CANCEL of a counter "
                "never posted (removed 0), CANCEL(X) again after hold steps that reclaim X's 3 (removed 0), then "
                "a POST of X released by its INC; at the end a CANCEL on each slice back to back (removed 2 "
                "each); every CANCELLED reply arrives once, in sequence order, with its count",
                knobs=["+stall=90"])
    for slice_index in range(4):
        counter = counter_id(slice_index, 200)
        reader = counter_id(slice_index, 2047)
        for bucket in range(3):
            case.post(counter, case.in_bucket(counter, bucket, FAR))
        case.gap(10)
        case.comment("slice %d: 40 READs, then CANCEL(X), removed 3" % slice_index)
        for _ in range(40):
            case.read(reader)
        case.cancel(counter)
        for _ in range(4):
            case.read(reader)
        case.comment("slice %d: CANCEL of a counter never posted, removed 0, and CANCEL(X) again, held until "
                     "X's three entries are reclaimed, removed 0" % slice_index)
        case.cancel(counter_id(slice_index, 201))
        case.cancel(counter)
        for _ in range(20):
            case.read(reader)
        case.comment("slice %d: POST(X) stored and released by the second INC" % slice_index)
        case.post(counter, case.values[counter] + 2)
        case.inc(counter, 2)
        case.read(counter)
    case.comment("40 READs on every slice, then one CANCEL per slice back to back, removed 2 each")
    counters = [counter_id(slice_index, 300) for slice_index in range(4)]
    for counter in counters:
        case.post(counter, FAR)
        case.post(counter, FAR + 1)
    for _ in range(40):
        for slice_index in range(4):
            case.read(counter_id(slice_index, 2047))
    for counter in counters:
        case.cancel(counter)
    for slice_index in range(4):
        case.read(counter_id(slice_index, 2047))
    return case


# K13: CANCEL RATE WINDOW
# Every bucket holds a full chain when the scrubber reaches it, because each
# chain is released just behind it and another is filled 64 buckets ahead,
# which the pool of 1,024 entries allows. X and Y sit in the last bucket's
# ways, so the dead table empties only at the end of the pass.
def cancel_window(chain_limit):
    """Messages of a slice from the first of two CANCELs to the first place that a third one may take."""
    return (512 * (chain_limit + 1) + 3072 + chain_limit + 1) * 8 + 7


class Shadow:
    """The reference model kept in step with a case, so that a case can place a message by the scrubber."""

    def __init__(self, case):
        settings = {}
        for line in case.config:
            _, name, value = line.split()
            settings[name] = int(value, 16) if name == "seq_start" else int(value)
        self.engine = Engine(**settings)
        self.case = case
        self.done = 0

    def update(self):
        for line in self.case.lines[self.done:]:
            message = parse_traffic_line(line.encode())
            if message is not None and message[0] != "GAP":
                self.engine.step(message)
        self.done = len(self.case.lines)
        return self.engine


def turnover_chain(case, bucket):
    """Messages that fill the bucket's chain with one counter, none of whose POSTs walks."""
    counter = counter_id(0, 16 + bucket)
    thresholds, _ = quiet_thresholds(case, [counter] * CHAIN_LIMIT_DEFAULT, bucket, FAR)
    return counter, thresholds


def window_case(name, purpose, place, held):
    """CANCEL(X), CANCEL(Y) eight messages later and CANCEL(Z) `place` messages after CANCEL(X) on slice 0,
    under chain turnover. `held` is whether the model holds CANCEL(Z)."""
    case = Case(name, purpose)
    shadow = Shadow(case)
    parking, reader = counter_id(0, 2047), counter_id(0, 2000)
    cancelled = [counter_id(0, 1), counter_id(0, 2)]
    third = counter_id(0, 3)
    last = 511
    ahead = 1024 // CHAIN_LIMIT_DEFAULT

    case.comment("parking commands in every way, X and Y in ways 2 and 3 of bucket 511")
    for bucket in range(last):
        fill_ways(case, parking, bucket)
    for block in range(2):
        case.post(parking, case.in_bucket(parking, last, FAR + ((48 + block) << 9)))
    for counter in cancelled:
        case.post(counter, case.in_bucket(counter, last, FAR))

    case.comment("full chains in buckets 0 to %d" % (ahead - 1))
    chains = {}
    for bucket in range(ahead):
        counter, thresholds = turnover_chain(case, bucket)
        for threshold in thresholds:
            case.post(counter, threshold)
        chains[bucket] = (counter, thresholds)
    engine = shadow.update()
    for bucket in range(ahead):
        assert len(engine.buckets[bucket].chain) == CHAIN_LIMIT_DEFAULT, bucket
    base = engine.counts[0]
    scrubber = engine.scrubbers[0]
    revisits, walks = scrubber.revisits, engine.count_walks[0]

    case.comment("0: CANCEL(X), removed 1; 8: CANCEL(Y), removed 1")
    case.cancel(cancelled[0])
    for _ in range(7):
        case.read(reader)
    case.cancel(cancelled[1])

    # Turnover, one message a loop so that CANCEL(Z) takes its exact place
    queue = []
    behind = 0
    emptied = None
    while True:
        engine = shadow.update()
        count = engine.counts[0] - base
        if emptied is None and not engine.scrubbing[0]:
            emptied = count
            case.comment("%d: the dead table is empty" % count)
        lengthening = (8 * (CHAIN_LIMIT_DEFAULT + 1) * (scrubber.revisits - revisits)
                       + 4 * (CHAIN_LIMIT_DEFAULT + 2) * (engine.count_walks[0] - walks))
        if count >= place + lengthening:
            break
        if not queue and behind < scrubber.bucket and behind in chains:
            counter, thresholds = chains.pop(behind)
            for threshold in thresholds:
                queue.append((case.counter_write, counter, threshold - 1))
                queue.append((case.inc, counter))
            if behind + ahead < last:
                counter, thresholds = turnover_chain(case, behind + ahead)
                queue.extend((case.post, counter, threshold) for threshold in thresholds)
                chains[behind + ahead] = (counter, thresholds)
            behind += 1
        if queue:
            send, *fields = queue.pop(0)
            send(*fields)
        else:
            case.read(reader)

    case.comment("%d: CANCEL(Z), removed 0, after %d revisits and %d count walks" % (
        count, scrubber.revisits - revisits, engine.count_walks[0] - walks))
    case.cancel(third)
    engine = shadow.update()
    assert (scrubber.holds > 0) == held, "CANCEL(Z) after %d hold steps" % scrubber.holds
    case.comment("%d hold steps" % scrubber.holds)
    case.gap(20)
    return case, count, emptied, scrubber.holds


def cancel_window_turnover():
    window = cancel_window(CHAIN_LIMIT_DEFAULT)
    case, place, emptied, _ = window_case(
        "eng_cancel_window_turnover", "K13: chain turnover just behind the scrubber, so that every bucket costs "
        "chain_limit + 1 steps, with CANCEL(X) and CANCEL(Y) eight messages apart and CANCEL(Z) at the first "
        "place that the cancel rate allows, %d messages of slice 0 after CANCEL(X); the dead table empties "
        "before it and no CANCEL waits for hold steps" % window, window, False)
    assert place >= window and emptied < place
    return case


def cancel_window_old():
    case, _, _, _ = window_case(
        "eng_cancel_window_old", "K13: the turnover of eng_cancel_window_turnover with CANCEL(Z) at message "
        "28,824 after CANCEL(X), which the window of 3,584 + chain_limit + 1 steps a pass allowed; the dead "
        "table still holds X and Y there, so CANCEL(Z) waits for hold steps", 28824, True)
    return case


CANCEL_CASES = [cancel_c1, cancel_c2, cancel_c3, lambda: cancel_c4("eng_cancel_c4_dense", False),
                lambda: cancel_c4("eng_cancel_c4_idle", True), cancel_c5, cancel_neighbours, cancel_chain,
                cancel_repost, cancel_exhaust, cancel_empty, cancel_reset, skip_count, skip_inc, skip_mixed,
                cancel_reply_full, cancel_window_turnover, cancel_window_old]


CASES = [seqwrap_stacked, walk_pause, fanout, lambda: burst("eng_r2_burst", FANOUT_LIMIT_DEFAULT, CHAIN_LIMIT_DEFAULT), lambda: burst("eng_r2_burst_raised", 14, 32),
         count_walks, merge_walk, merge_skips, merge_held_inc, merge_settled_flag, merge_reply_full, fanout_raised, walk, limits_low, limits_high, stamp, seqwrap, fourway, back_to_back, merge, pool, immediate, reads, hot,
         access_backtoback, access_reads, access_thresholds, trace_overflow, walk_refusal, walk_handles, walk_saturate,
         walk_reset, walk_reply_full]


def main():
    parser = argparse.ArgumentParser(description="Write the directed engine cases")
    parser.add_argument("--folder", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES + CANCEL_CASES:
        path = make().write(folder)
        print("%s %d bytes" % (path, path.stat().st_size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
